module pws_engine_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pws_pkg::*;

  localparam real PERIOD_NS = 1.2048;

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk      = 1'b1;
      axi_aclk = ~axi_aclk;
      #(PERIOD_NS / 2.0);
      clk      = 1'b0;
    end
  end

  // ENGINE PORTS
  // Inputs are known from the start, so any unknown output comes from the
  // engine's own state.
  logic                    rst_n = 1'b0;
  logic                    axi_aresetn = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [TOP_CHAINS-1:0]   scan_in = '0;
  logic [TOP_CHAINS-1:0]   scan_out;
  logic                    upd0_valid = 1'b0;
  logic                    upd0_ready;
  logic                    upd0_op = 1'b0;
  logic [ADDR_W-1:0]       upd0_addr = '0;
  logic [WORD_W-1:0]       upd0_operand = '0;
  logic                    upd1_valid = 1'b0;
  logic                    upd1_ready;
  logic                    upd1_op = 1'b0;
  logic [ADDR_W-1:0]       upd1_addr = '0;
  logic [WORD_W-1:0]       upd1_operand = '0;
  logic                    arm_valid = 1'b0;
  logic                    arm_ready;
  logic [ADDR_W-1:0]       arm_addr = '0;
  logic [1:0]              arm_cond = '0;
  logic [WORD_W-1:0]       arm_operand = '0;
  logic [INDEX_W-1:0]      arm_index = '0;
  logic                    ntf_valid;
  logic                    ntf_ready = 1'b1;
  logic [INDEX_W-1:0]      ntf_index;
  logic [1:0]              ntf_status;
  logic [NTF_VALUE_W-1:0]  ntf_value;
  logic                    snp_valid = 1'b0;
  logic                    snp_ready;
  logic [ADDR_W-1:0]       snp_addr = '0;
  logic [SNP_ID_W-1:0]     snp_id = '0;
  logic                    snp_rsp_valid;
  logic                    snp_rsp_ready = 1'b1;
  logic [SNP_ID_W-1:0]     snp_rsp_id;
  logic                    snp_rsp_hit;
  logic                    snp_rsp_armed;
  logic                    snp_rsp_filling;
  logic                    rfq_valid;
  logic                    rfq_ready = 1'b1;
  logic [RFD_ID_W-1:0]     rfq_id;
  logic [ADDR_W-1:0]       rfq_addr;
  logic                    rfd_valid = 1'b0;
  logic                    rfd_ready;
  logic [RFD_ID_W-1:0]     rfd_id = '0;
  logic [WORD_W-1:0]       rfd_data = '0;
  logic                    s_axi_awvalid = 1'b0;
  logic                    s_axi_awready;
  logic [11:0]             s_axi_awaddr = '0;
  logic                    s_axi_wvalid = 1'b0;
  logic                    s_axi_wready;
  logic [31:0]             s_axi_wdata = '0;
  logic [3:0]              s_axi_wstrb = '0;
  logic                    s_axi_bvalid;
  logic                    s_axi_bready = 1'b1;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_arvalid = 1'b0;
  logic                    s_axi_arready;
  logic [11:0]             s_axi_araddr = '0;
  logic                    s_axi_rvalid;
  logic                    s_axi_rready = 1'b1;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;

  pws_engine dut (.*);

  // CONTROL OUTPUT CHECK
  logic [TOP_CHAINS+12:0] control;
  bit     checking;
  int     errors;
  longint cycle;

  assign control = {scan_out, upd0_ready, upd1_ready, arm_ready, ntf_valid, snp_ready, snp_rsp_valid,
                    rfq_valid, rfd_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};

  always @(negedge clk) begin
    cycle++;
    if (checking && $isunknown(control)) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %0.3f ns cycle %0d port control: expected no unknown control output, got %s", $realtime,
                 cycle, unknown_names());
      end
    end
  end

  function automatic string unknown_names();
    string names;
    names = "";
    for (int chain = 0; chain < TOP_CHAINS; chain++) begin
      if ($isunknown(scan_out[chain])) names = {names, $sformatf(" scan_out[%0d]", chain)};
    end
    if ($isunknown(upd0_ready))    names = {names, " upd0_ready"};
    if ($isunknown(upd1_ready))    names = {names, " upd1_ready"};
    if ($isunknown(arm_ready))     names = {names, " arm_ready"};
    if ($isunknown(ntf_valid))     names = {names, " ntf_valid"};
    if ($isunknown(snp_ready))     names = {names, " snp_ready"};
    if ($isunknown(snp_rsp_valid)) names = {names, " snp_rsp_valid"};
    if ($isunknown(rfq_valid))     names = {names, " rfq_valid"};
    if ($isunknown(rfd_ready))     names = {names, " rfd_ready"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready))  names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid))  names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid))  names = {names, " s_axi_rvalid"};
    return names;
  endfunction

  // STIMULUS
  task automatic edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(int limit);
    for (int waited = 0; waited < limit && upd0_ready !== 1'b1; waited++) edges(1);
  endtask

  // An arm, its refill, an update that fires it, a snoop and a register
  // read, each through its handshake, so that the paths behind them are
  // known too.
  task automatic short_traffic();
    @(posedge clk);
    arm_valid   <= 1'b1;
    arm_addr    <= 45'h0123_4567;
    arm_cond    <= 2'd1;
    arm_operand <= 64'd5;
    arm_index   <= 16'd7;
    for (int waited = 0; waited < 20 && !(arm_valid && arm_ready === 1'b1); waited++) @(posedge clk);
    arm_valid <= 1'b0;
    for (int waited = 0; waited < 200 && rfq_valid !== 1'b1; waited++) @(posedge clk);
    rfd_valid <= 1'b1;
    rfd_id    <= rfq_id;
    rfd_data  <= 64'd3;
    @(posedge clk);
    for (int waited = 0; waited < 20 && rfd_ready !== 1'b1; waited++) @(posedge clk);
    rfd_valid <= 1'b0;
    edges(20);
    upd0_valid   <= 1'b1;
    upd0_op      <= 1'b1;
    upd0_addr    <= 45'h0123_4567;
    upd0_operand <= 64'd2;
    @(posedge clk);
    for (int waited = 0; waited < 20 && upd0_ready !== 1'b1; waited++) @(posedge clk);
    upd0_valid <= 1'b0;
    edges(20);
    snp_valid <= 1'b1;
    snp_addr  <= 45'h0123_4567;
    snp_id    <= 12'h5;
    @(posedge clk);
    for (int waited = 0; waited < 20 && snp_ready !== 1'b1; waited++) @(posedge clk);
    snp_valid <= 1'b0;
    @(posedge axi_aclk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= 12'h008;
    @(posedge axi_aclk);
    for (int waited = 0; waited < 20 && s_axi_arready !== 1'b1; waited++) @(posedge axi_aclk);
    s_axi_arvalid <= 1'b0;
    edges(100);
  endtask

  initial begin
    edges(10);
    axi_aresetn = 1'b1;
    edges(4);
    rst_n = 1'b1;
    edges(4);
    checking = 1'b1;
    wait_ready(300);
    edges(20);
    short_traffic();

    // a core reset alone, after traffic
    @(negedge clk);
    rst_n = 1'b0;
    edges(8);
    rst_n = 1'b1;
    wait_ready(300);
    edges(50);

    if (errors > 0) begin
      $display("BENCH FAIL: %0d cycles with an unknown control output", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
