module pws_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pws_pkg::*;
  import pws_bench_pkg::*;

  // CLOCKS
  // axi_aclk rises with every other rising edge of clk.
  real  period_ns = 1.2048;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0 - 0.5)) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk      = 1'b1;
      axi_aclk = ~axi_aclk;
      #(high_ns);
      clk      = 1'b0;
    end
  end

  // ENGINE PORTS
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
  logic                    ntf_ready = 1'b0;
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
  logic                    rfq_ready = 1'b0;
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
  logic                    s_axi_bready = 1'b0;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_arvalid = 1'b0;
  logic                    s_axi_arready;
  logic [11:0]             s_axi_araddr = '0;
  logic                    s_axi_rvalid;
  logic                    s_axi_rready = 1'b0;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;

  pws_engine dut (.*);

  // BENCH
  pws_bench     bench;
  core_sample_t sample;
  core_drive_t  drive;

  initial begin
    real period;
    period = 1.2048;
    void'($value$plusargs("period_ns=%f", period));
    bench = new(period);
    bench.run();
  end

  // Every port is sampled and driven at the rising edge of clk, the AXI
  // ports at those edges where axi_aclk rises too.
  always @(posedge clk) begin
    sample.rst_n           = rst_n;
    sample.axi_aclk        = axi_aclk;
    sample.upd0_valid      = upd0_valid;
    sample.upd0_ready      = upd0_ready;
    sample.upd1_valid      = upd1_valid;
    sample.upd1_ready      = upd1_ready;
    sample.arm_valid       = arm_valid;
    sample.arm_ready       = arm_ready;
    sample.snp_valid       = snp_valid;
    sample.snp_ready       = snp_ready;
    sample.snp_id          = snp_id;
    sample.rfd_valid       = rfd_valid;
    sample.rfd_ready       = rfd_ready;
    sample.ntf_valid       = ntf_valid;
    sample.ntf_ready       = ntf_ready;
    sample.ntf_index       = ntf_index;
    sample.ntf_status      = ntf_status;
    sample.ntf_value       = ntf_value;
    sample.rfq_valid       = rfq_valid;
    sample.rfq_ready       = rfq_ready;
    sample.rfq_id          = rfq_id;
    sample.rfq_addr        = rfq_addr;
    sample.snp_rsp_valid   = snp_rsp_valid;
    sample.snp_rsp_ready   = snp_rsp_ready;
    sample.snp_rsp_id      = snp_rsp_id;
    sample.snp_rsp_hit     = snp_rsp_hit;
    sample.snp_rsp_armed   = snp_rsp_armed;
    sample.snp_rsp_filling = snp_rsp_filling;
    sample.axi_aresetn     = axi_aresetn;
    sample.s_axi_arvalid   = s_axi_arvalid;
    sample.axi.awready     = s_axi_awready;
    sample.axi.wready      = s_axi_wready;
    sample.axi.bvalid      = s_axi_bvalid;
    sample.axi.bresp       = s_axi_bresp;
    sample.axi.arready     = s_axi_arready;
    sample.axi.rvalid      = s_axi_rvalid;
    sample.axi.rdata       = s_axi_rdata;
    sample.axi.rresp       = s_axi_rresp;

    bench.edge_step(sample, drive);

    upd0_valid    <= drive.upd0_valid;
    upd0_op       <= drive.upd0_op;
    upd0_addr     <= drive.upd0_addr;
    upd0_operand  <= drive.upd0_operand;
    upd1_valid    <= drive.upd1_valid;
    upd1_op       <= drive.upd1_op;
    upd1_addr     <= drive.upd1_addr;
    upd1_operand  <= drive.upd1_operand;
    arm_valid     <= drive.arm_valid;
    arm_addr      <= drive.arm_addr;
    arm_cond      <= drive.arm_cond;
    arm_operand   <= drive.arm_operand;
    arm_index     <= drive.arm_index;
    snp_valid     <= drive.snp_valid;
    snp_addr      <= drive.snp_addr;
    snp_id        <= drive.snp_id;
    rfd_valid     <= drive.rfd_valid;
    rfd_id        <= drive.rfd_id;
    rfd_data      <= drive.rfd_data;
    rfq_ready     <= drive.rfq_ready;
    ntf_ready     <= drive.ntf_ready;
    snp_rsp_ready <= drive.snp_rsp_ready;

    if (axi_aclk) begin
      s_axi_awvalid <= drive.awvalid;
      s_axi_awaddr  <= drive.awaddr;
      s_axi_wvalid  <= drive.wvalid;
      s_axi_wdata   <= drive.wdata;
      s_axi_wstrb   <= drive.wstrb;
      s_axi_bready  <= drive.bready;
      s_axi_arvalid <= drive.arvalid;
      s_axi_araddr  <= drive.araddr;
      s_axi_rready  <= drive.rready;
    end
  end

  // Resets are asynchronous and change between edges. test_mode changes
  // there too, while clk is low, so that no gated clock can glitch.
  always @(negedge clk) begin
    rst_n       = bench.rst_n_level;
    axi_aresetn = bench.axi_aresetn_level;
    test_mode   = bench.test_mode_level;
    -> core_fall;
  end

endmodule
