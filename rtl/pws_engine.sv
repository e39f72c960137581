// Put-with-signal and remote-wait engine: eight slices and their distribution logic.
module pws_engine
  import pws_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                    clk,
  input  logic                    axi_aclk,
  input  logic                    rst_n,
  input  logic                    axi_aresetn,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out,

  // WEST: UPDATE PORTS
  input  logic                    upd0_valid,
  output logic                    upd0_ready,
  input  logic                    upd0_op,        // 0 SET, 1 ADD
  input  logic [ADDR_W-1:0]       upd0_addr,
  input  logic [WORD_W-1:0]       upd0_operand,
  input  logic                    upd1_valid,
  output logic                    upd1_ready,
  input  logic                    upd1_op,
  input  logic [ADDR_W-1:0]       upd1_addr,
  input  logic [WORD_W-1:0]       upd1_operand,

  // EAST: WAIT-ARM
  input  logic                    arm_valid,
  output logic                    arm_ready,
  input  logic [ADDR_W-1:0]       arm_addr,
  input  logic [1:0]              arm_cond,
  input  logic [WORD_W-1:0]       arm_operand,
  input  logic [INDEX_W-1:0]      arm_index,

  // EAST: NOTIFICATIONS
  output logic                    ntf_valid,
  input  logic                    ntf_ready,
  output logic [INDEX_W-1:0]      ntf_index,
  output logic [1:0]              ntf_status,
  output logic [NTF_VALUE_W-1:0]  ntf_value,

  // EAST: SNOOPS
  input  logic                    snp_valid,
  output logic                    snp_ready,
  input  logic [ADDR_W-1:0]       snp_addr,
  input  logic [SNP_ID_W-1:0]     snp_id,
  output logic                    snp_rsp_valid,
  input  logic                    snp_rsp_ready,
  output logic [SNP_ID_W-1:0]     snp_rsp_id,
  output logic                    snp_rsp_hit,
  output logic                    snp_rsp_armed,
  output logic                    snp_rsp_filling,

  // EAST: REFILL REQUESTS AND DATA
  output logic                    rfq_valid,
  input  logic                    rfq_ready,
  output logic [RFD_ID_W-1:0]     rfq_id,
  output logic [ADDR_W-1:0]       rfq_addr,
  input  logic                    rfd_valid,
  output logic                    rfd_ready,
  input  logic [RFD_ID_W-1:0]     rfd_id,
  input  logic [WORD_W-1:0]       rfd_data,

  // NORTH: AXI4-LITE, axi_clk
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  input  logic [11:0]             s_axi_araddr,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp
);

  // QUEUE SIZE
  // Each slice has 2**QUEUE_LOG2 update entries in its column, all of them
  // credits of the west strip, and one place each for an arm and a refill
  // word, whose data waits in the east port registers.
  localparam int QUEUE_LOG2 = 3;

  // CLOCKS AND RESETS
  logic                          reset_pending;
  logic                          core_reset;
  logic                          ready_lead;
  logic                          ready_early;
  logic                          core_ready;
  logic                          axi_reset;

  // BROADCAST ALONG THE SPINE
  logic [NUM_SLICES-1:0]         upd0_target;
  logic                          upd0_bcast_op;
  logic [ADDR_W-1:0]             upd0_bcast_addr;
  logic [WORD_W-1:0]             upd0_bcast_operand;
  logic [NUM_SLICES-1:0]         upd1_target;
  logic                          upd1_bcast_op;
  logic [ADDR_W-1:0]             upd1_bcast_addr;
  logic [WORD_W-1:0]             upd1_bcast_operand;
  logic [NUM_SLICES-1:0]         arm_target;
  logic [ADDR_W-1:0]             arm_bcast_addr;
  logic [1:0]                    arm_bcast_cond;
  logic [WORD_W-1:0]             arm_bcast_operand;
  logic [INDEX_W-1:0]            arm_bcast_index;
  logic [NUM_SLICES-1:0]         rfd_target;
  logic [ENTRY_W-1:0]            rfd_bcast_entry;
  logic [WORD_W-1:0]             rfd_bcast_data;
  logic [NUM_SLICES-1:0]         snp_wake;
  logic [NUM_SLICES-1:0]         snp_target;
  logic [ADDR_W-1:0]             snp_bcast_addr;
  logic [SNP_ID_W-1:0]           snp_bcast_id;

  // CREDIT RETURNS, STATUS AND EVENTS BY SLICE
  logic [NUM_SLICES-1:0]         upd_return;
  logic [NUM_SLICES-1:0]         arm_return;
  logic [NUM_SLICES-1:0]         rfd_return;
  logic [NUM_SLICES-1:0]         idle;
  logic [NUM_SLICES-1:0][6:0]    events;
  logic [1:0]                    update_accepted;
  logic                          arm_accepted;
  logic                          snp_accepted;

  // COLUMN OUTPUTS
  logic [3:0][1:0]               column_upd_return;
  logic [3:0][1:0]               column_arm_return;
  logic [3:0][1:0]               column_rfd_return;
  logic [3:0][1:0]               column_idle;
  logic [3:0][1:0][6:0]          column_events;
  logic [3:0]                    column_rsp_valid;
  logic [3:0][SNP_ID_W+2:0]      column_rsp_data;

  // CHAINS, COLUMN C FEEDS LINK C
  logic [3:0]                    ntf_link_valid;
  logic [3:0]                    ntf_link_ready;
  logic [3:0][63:0]              ntf_link_data;
  logic [3:0]                    rfq_link_valid;
  logic [3:0]                    rfq_link_ready;
  logic [3:0][51:0]              rfq_link_data;

  // CONTROL REGISTERS
  logic                          csr_request;
  logic                          csr_request_write;
  logic [9:0]                    csr_request_word;
  logic [31:0]                   csr_request_wdata;
  logic [3:0]                    csr_request_wstrb;
  logic                          csr_done;
  logic [31:0]                   csr_read_data;
  logic                          cfg_gate_enable;
  logic [1:0]                    cfg_retry_limit;

  // SLICE PORTS BY COLUMN AND ROW
  logic [3:0][1:0]               slice_clk;
  logic [3:0][1:0]               slice_rst_n;
  logic [3:0][1:0]               slice_req_valid;
  logic [3:0][1:0]               slice_req_ready;
  logic [3:0][1:0][1:0]          slice_req_kind;
  logic [3:0][1:0][ADDR_W-1:0]   slice_req_addr;
  logic [3:0][1:0][WORD_W-1:0]   slice_req_operand;
  logic [3:0][1:0][1:0]          slice_req_cond;
  logic [3:0][1:0][INDEX_W-1:0]  slice_req_index;
  logic [3:0][1:0]               slice_snp_valid;
  logic [3:0][ADDR_W-1:0]        slice_snp_addr;
  logic [3:0][SNP_ID_W-1:0]      slice_snp_id;
  logic [3:0][1:0]               slice_snp_rsp_valid;
  logic [3:0][1:0][SNP_ID_W-1:0] slice_snp_rsp_id;
  logic [3:0][1:0]               slice_snp_rsp_hit;
  logic [3:0][1:0]               slice_snp_rsp_armed;
  logic [3:0][1:0]               slice_snp_rsp_filling;
  logic [3:0][1:0]               slice_rfq_valid;
  logic [3:0][1:0]               slice_rfq_ready;
  logic [3:0][1:0][ENTRY_W-1:0]  slice_rfq_entry;
  logic [3:0][1:0][ADDR_W-1:0]   slice_rfq_addr;
  logic [3:0][1:0]               slice_rfd_valid;
  logic [3:0][1:0]               slice_rfd_ready;
  logic [3:0][1:0][ENTRY_W-1:0]  slice_rfd_entry;
  logic [3:0][1:0][WORD_W-1:0]   slice_rfd_data;
  logic [3:0][1:0]               slice_ntf_valid;
  logic [3:0][1:0]               slice_ntf_ready;
  logic [3:0][1:0][INDEX_W-1:0]  slice_ntf_index;
  logic [3:0][1:0][1:0]          slice_ntf_status;
  logic [3:0][1:0][NTF_VALUE_W-1:0] slice_ntf_value;
  logic [3:0][1:0][6:0]          slice_events;
  logic [3:0][1:0]               slice_idle;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  eng_clkrst u_clkrst (
    .clk           (clk),
    .axi_aclk      (axi_aclk),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .slice_idle    (idle),
    .reset_pending (reset_pending),
    .core_reset    (core_reset),
    .ready_lead    (ready_lead),
    .ready_early   (ready_early),
    .core_ready    (core_ready),
    .axi_reset     (axi_reset)
  );

  // WEST STRIP
  eng_update_dist #(
    .CREDITS (1 << QUEUE_LOG2)
  ) u_update_dist (
    .clk            (clk),
    .core_reset     (core_reset),
    .reset_pending  (reset_pending),
    .ready_early    (ready_early),
    .upd0_valid     (upd0_valid),
    .upd0_ready     (upd0_ready),
    .upd0_op        (upd0_op),
    .upd0_addr      (upd0_addr),
    .upd0_operand   (upd0_operand),
    .upd1_valid     (upd1_valid),
    .upd1_ready     (upd1_ready),
    .upd1_op        (upd1_op),
    .upd1_addr      (upd1_addr),
    .upd1_operand   (upd1_operand),
    .credit_return  (upd_return),
    .port0_target   (upd0_target),
    .port0_op       (upd0_bcast_op),
    .port0_addr     (upd0_bcast_addr),
    .port0_operand  (upd0_bcast_operand),
    .port1_target   (upd1_target),
    .port1_op       (upd1_bcast_op),
    .port1_addr     (upd1_bcast_addr),
    .port1_operand  (upd1_bcast_operand),
    .accepted       (update_accepted)
  );

  // EAST STRIP
  eng_host_if u_host_if (
    .clk               (clk),
    .core_reset        (core_reset),
    .reset_pending     (reset_pending),
    .full_reset        (reset_pending & axi_reset),
    .ready_early       (ready_early),
    .arm_valid         (arm_valid),
    .arm_ready         (arm_ready),
    .arm_addr          (arm_addr),
    .arm_cond          (arm_cond),
    .arm_operand       (arm_operand),
    .arm_index         (arm_index),
    .ntf_valid         (ntf_valid),
    .ntf_ready         (ntf_ready),
    .ntf_index         (ntf_index),
    .ntf_status        (ntf_status),
    .ntf_value         (ntf_value),
    .snp_valid         (snp_valid),
    .snp_ready         (snp_ready),
    .snp_addr          (snp_addr),
    .snp_id            (snp_id),
    .snp_rsp_valid     (snp_rsp_valid),
    .snp_rsp_ready     (snp_rsp_ready),
    .snp_rsp_id        (snp_rsp_id),
    .snp_rsp_hit       (snp_rsp_hit),
    .snp_rsp_armed     (snp_rsp_armed),
    .snp_rsp_filling   (snp_rsp_filling),
    .rfq_valid         (rfq_valid),
    .rfq_ready         (rfq_ready),
    .rfq_id            (rfq_id),
    .rfq_addr          (rfq_addr),
    .rfd_valid         (rfd_valid),
    .rfd_ready         (rfd_ready),
    .rfd_id            (rfd_id),
    .rfd_data          (rfd_data),
    .port_arm_target   (arm_target),
    .port_arm_addr     (arm_bcast_addr),
    .port_arm_cond     (arm_bcast_cond),
    .port_arm_operand  (arm_bcast_operand),
    .port_arm_index    (arm_bcast_index),
    .port_rfd_target   (rfd_target),
    .port_rfd_entry    (rfd_bcast_entry),
    .port_rfd_data     (rfd_bcast_data),
    .snp_wake          (snp_wake),
    .bcast_snp_target  (snp_target),
    .bcast_snp_addr    (snp_bcast_addr),
    .bcast_snp_id      (snp_bcast_id),
    .arm_return        (arm_return),
    .rfd_return        (rfd_return),
    .ntf_chain_valid   (ntf_link_valid[3]),
    .ntf_chain_ready   (ntf_link_ready[3]),
    .ntf_chain_data    (ntf_link_data[3]),
    .rfq_chain_valid   (rfq_link_valid[3]),
    .rfq_chain_ready   (rfq_link_ready[3]),
    .rfq_chain_data    (rfq_link_data[3]),
    .column_rsp_valid  (column_rsp_valid),
    .column_rsp_data   (column_rsp_data),
    .arm_accepted      (arm_accepted),
    .snp_accepted      (snp_accepted)
  );

  // CONTROL REGISTERS
  eng_axi u_axi (
    .axi_aclk      (axi_aclk),
    .axi_reset     (axi_reset),
    .ready_lead    (ready_lead),
    .core_ready    (core_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .request       (csr_request),
    .request_write (csr_request_write),
    .request_word  (csr_request_word),
    .request_wdata (csr_request_wdata),
    .request_wstrb (csr_request_wstrb),
    .done          (csr_done),
    .read_data     (csr_read_data)
  );

  eng_csr u_csr (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_ready      (core_ready),
    .request         (csr_request),
    .request_write   (csr_request_write),
    .request_word    (csr_request_word),
    .request_wdata   (csr_request_wdata),
    .request_wstrb   (csr_request_wstrb),
    .done            (csr_done),
    .read_data       (csr_read_data),
    .slice_idle      (idle),
    .slice_events    (events),
    .update_accepted (update_accepted),
    .arm_accepted    (arm_accepted),
    .snp_accepted    (snp_accepted),
    .cfg_gate_enable (cfg_gate_enable),
    .cfg_retry_limit (cfg_retry_limit)
  );

  // SLICE NUMBERING
  // Column c holds slice c in row 0 (upper) and slice c + 4 in row 1 (lower).
  for (genvar column = 0; column < 4; column++) begin : gen_slice_map
    for (genvar row = 0; row < 2; row++) begin : gen_row
      assign upd_return[column + 4 * row] = column_upd_return[column][row];
      assign arm_return[column + 4 * row] = column_arm_return[column][row];
      assign rfd_return[column + 4 * row] = column_rfd_return[column][row];
      assign idle[column + 4 * row]       = column_idle[column][row];
      assign events[column + 4 * row]     = column_events[column][row];
    end
  end

  // COLUMNS
  eng_column #(
    .COLUMN     (0),
    .DEPTH_LOG2 (QUEUE_LOG2)
  ) u_column_0 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .core_reset            (core_reset),
    .core_ready            (core_ready),
    .cfg_gate_enable       (cfg_gate_enable),
    .upd0_target           (upd0_target),
    .upd0_op               (upd0_bcast_op),
    .upd0_addr             (upd0_bcast_addr),
    .upd0_operand          (upd0_bcast_operand),
    .upd1_target           (upd1_target),
    .upd1_op               (upd1_bcast_op),
    .upd1_addr             (upd1_bcast_addr),
    .upd1_operand          (upd1_bcast_operand),
    .arm_target            (arm_target),
    .arm_addr              (arm_bcast_addr),
    .arm_cond              (arm_bcast_cond),
    .arm_operand           (arm_bcast_operand),
    .arm_index             (arm_bcast_index),
    .rfd_target            (rfd_target),
    .rfd_entry             (rfd_bcast_entry),
    .rfd_data              (rfd_bcast_data),
    .snp_wake              (snp_wake),
    .snp_target            (snp_target),
    .snp_addr              (snp_bcast_addr),
    .snp_id                (snp_bcast_id),
    .upd_return            (column_upd_return[0]),
    .arm_return            (column_arm_return[0]),
    .rfd_return            (column_rfd_return[0]),
    .ntf_up_valid          (1'b0),
    .ntf_up_ready          (),
    .ntf_up_data           ('0),
    .ntf_down_valid        (ntf_link_valid[0]),
    .ntf_down_ready        (ntf_link_ready[0]),
    .ntf_down_data         (ntf_link_data[0]),
    .rfq_up_valid          (1'b0),
    .rfq_up_ready          (),
    .rfq_up_data           ('0),
    .rfq_down_valid        (rfq_link_valid[0]),
    .rfq_down_ready        (rfq_link_ready[0]),
    .rfq_down_data         (rfq_link_data[0]),
    .rsp_valid             (column_rsp_valid[0]),
    .rsp_data              (column_rsp_data[0]),
    .idle                  (column_idle[0]),
    .events                (column_events[0]),
    .slice_clk             (slice_clk[0]),
    .slice_rst_n           (slice_rst_n[0]),
    .slice_req_valid       (slice_req_valid[0]),
    .slice_req_ready       (slice_req_ready[0]),
    .slice_req_kind        (slice_req_kind[0]),
    .slice_req_addr        (slice_req_addr[0]),
    .slice_req_operand     (slice_req_operand[0]),
    .slice_req_cond        (slice_req_cond[0]),
    .slice_req_index       (slice_req_index[0]),
    .slice_snp_valid       (slice_snp_valid[0]),
    .slice_snp_addr        (slice_snp_addr[0]),
    .slice_snp_id          (slice_snp_id[0]),
    .slice_snp_rsp_valid   (slice_snp_rsp_valid[0]),
    .slice_snp_rsp_id      (slice_snp_rsp_id[0]),
    .slice_snp_rsp_hit     (slice_snp_rsp_hit[0]),
    .slice_snp_rsp_armed   (slice_snp_rsp_armed[0]),
    .slice_snp_rsp_filling (slice_snp_rsp_filling[0]),
    .slice_rfq_valid       (slice_rfq_valid[0]),
    .slice_rfq_ready       (slice_rfq_ready[0]),
    .slice_rfq_entry       (slice_rfq_entry[0]),
    .slice_rfq_addr        (slice_rfq_addr[0]),
    .slice_rfd_valid       (slice_rfd_valid[0]),
    .slice_rfd_ready       (slice_rfd_ready[0]),
    .slice_rfd_entry       (slice_rfd_entry[0]),
    .slice_rfd_data        (slice_rfd_data[0]),
    .slice_ntf_valid       (slice_ntf_valid[0]),
    .slice_ntf_ready       (slice_ntf_ready[0]),
    .slice_ntf_index       (slice_ntf_index[0]),
    .slice_ntf_status      (slice_ntf_status[0]),
    .slice_ntf_value       (slice_ntf_value[0]),
    .slice_events          (slice_events[0]),
    .slice_idle            (slice_idle[0])
  );

  eng_column #(
    .COLUMN     (1),
    .DEPTH_LOG2 (QUEUE_LOG2)
  ) u_column_1 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .core_reset            (core_reset),
    .core_ready            (core_ready),
    .cfg_gate_enable       (cfg_gate_enable),
    .upd0_target           (upd0_target),
    .upd0_op               (upd0_bcast_op),
    .upd0_addr             (upd0_bcast_addr),
    .upd0_operand          (upd0_bcast_operand),
    .upd1_target           (upd1_target),
    .upd1_op               (upd1_bcast_op),
    .upd1_addr             (upd1_bcast_addr),
    .upd1_operand          (upd1_bcast_operand),
    .arm_target            (arm_target),
    .arm_addr              (arm_bcast_addr),
    .arm_cond              (arm_bcast_cond),
    .arm_operand           (arm_bcast_operand),
    .arm_index             (arm_bcast_index),
    .rfd_target            (rfd_target),
    .rfd_entry             (rfd_bcast_entry),
    .rfd_data              (rfd_bcast_data),
    .snp_wake              (snp_wake),
    .snp_target            (snp_target),
    .snp_addr              (snp_bcast_addr),
    .snp_id                (snp_bcast_id),
    .upd_return            (column_upd_return[1]),
    .arm_return            (column_arm_return[1]),
    .rfd_return            (column_rfd_return[1]),
    .ntf_up_valid          (ntf_link_valid[0]),
    .ntf_up_ready          (ntf_link_ready[0]),
    .ntf_up_data           (ntf_link_data[0]),
    .ntf_down_valid        (ntf_link_valid[1]),
    .ntf_down_ready        (ntf_link_ready[1]),
    .ntf_down_data         (ntf_link_data[1]),
    .rfq_up_valid          (rfq_link_valid[0]),
    .rfq_up_ready          (rfq_link_ready[0]),
    .rfq_up_data           (rfq_link_data[0]),
    .rfq_down_valid        (rfq_link_valid[1]),
    .rfq_down_ready        (rfq_link_ready[1]),
    .rfq_down_data         (rfq_link_data[1]),
    .rsp_valid             (column_rsp_valid[1]),
    .rsp_data              (column_rsp_data[1]),
    .idle                  (column_idle[1]),
    .events                (column_events[1]),
    .slice_clk             (slice_clk[1]),
    .slice_rst_n           (slice_rst_n[1]),
    .slice_req_valid       (slice_req_valid[1]),
    .slice_req_ready       (slice_req_ready[1]),
    .slice_req_kind        (slice_req_kind[1]),
    .slice_req_addr        (slice_req_addr[1]),
    .slice_req_operand     (slice_req_operand[1]),
    .slice_req_cond        (slice_req_cond[1]),
    .slice_req_index       (slice_req_index[1]),
    .slice_snp_valid       (slice_snp_valid[1]),
    .slice_snp_addr        (slice_snp_addr[1]),
    .slice_snp_id          (slice_snp_id[1]),
    .slice_snp_rsp_valid   (slice_snp_rsp_valid[1]),
    .slice_snp_rsp_id      (slice_snp_rsp_id[1]),
    .slice_snp_rsp_hit     (slice_snp_rsp_hit[1]),
    .slice_snp_rsp_armed   (slice_snp_rsp_armed[1]),
    .slice_snp_rsp_filling (slice_snp_rsp_filling[1]),
    .slice_rfq_valid       (slice_rfq_valid[1]),
    .slice_rfq_ready       (slice_rfq_ready[1]),
    .slice_rfq_entry       (slice_rfq_entry[1]),
    .slice_rfq_addr        (slice_rfq_addr[1]),
    .slice_rfd_valid       (slice_rfd_valid[1]),
    .slice_rfd_ready       (slice_rfd_ready[1]),
    .slice_rfd_entry       (slice_rfd_entry[1]),
    .slice_rfd_data        (slice_rfd_data[1]),
    .slice_ntf_valid       (slice_ntf_valid[1]),
    .slice_ntf_ready       (slice_ntf_ready[1]),
    .slice_ntf_index       (slice_ntf_index[1]),
    .slice_ntf_status      (slice_ntf_status[1]),
    .slice_ntf_value       (slice_ntf_value[1]),
    .slice_events          (slice_events[1]),
    .slice_idle            (slice_idle[1])
  );

  eng_column #(
    .COLUMN     (2),
    .DEPTH_LOG2 (QUEUE_LOG2)
  ) u_column_2 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .core_reset            (core_reset),
    .core_ready            (core_ready),
    .cfg_gate_enable       (cfg_gate_enable),
    .upd0_target           (upd0_target),
    .upd0_op               (upd0_bcast_op),
    .upd0_addr             (upd0_bcast_addr),
    .upd0_operand          (upd0_bcast_operand),
    .upd1_target           (upd1_target),
    .upd1_op               (upd1_bcast_op),
    .upd1_addr             (upd1_bcast_addr),
    .upd1_operand          (upd1_bcast_operand),
    .arm_target            (arm_target),
    .arm_addr              (arm_bcast_addr),
    .arm_cond              (arm_bcast_cond),
    .arm_operand           (arm_bcast_operand),
    .arm_index             (arm_bcast_index),
    .rfd_target            (rfd_target),
    .rfd_entry             (rfd_bcast_entry),
    .rfd_data              (rfd_bcast_data),
    .snp_wake              (snp_wake),
    .snp_target            (snp_target),
    .snp_addr              (snp_bcast_addr),
    .snp_id                (snp_bcast_id),
    .upd_return            (column_upd_return[2]),
    .arm_return            (column_arm_return[2]),
    .rfd_return            (column_rfd_return[2]),
    .ntf_up_valid          (ntf_link_valid[1]),
    .ntf_up_ready          (ntf_link_ready[1]),
    .ntf_up_data           (ntf_link_data[1]),
    .ntf_down_valid        (ntf_link_valid[2]),
    .ntf_down_ready        (ntf_link_ready[2]),
    .ntf_down_data         (ntf_link_data[2]),
    .rfq_up_valid          (rfq_link_valid[1]),
    .rfq_up_ready          (rfq_link_ready[1]),
    .rfq_up_data           (rfq_link_data[1]),
    .rfq_down_valid        (rfq_link_valid[2]),
    .rfq_down_ready        (rfq_link_ready[2]),
    .rfq_down_data         (rfq_link_data[2]),
    .rsp_valid             (column_rsp_valid[2]),
    .rsp_data              (column_rsp_data[2]),
    .idle                  (column_idle[2]),
    .events                (column_events[2]),
    .slice_clk             (slice_clk[2]),
    .slice_rst_n           (slice_rst_n[2]),
    .slice_req_valid       (slice_req_valid[2]),
    .slice_req_ready       (slice_req_ready[2]),
    .slice_req_kind        (slice_req_kind[2]),
    .slice_req_addr        (slice_req_addr[2]),
    .slice_req_operand     (slice_req_operand[2]),
    .slice_req_cond        (slice_req_cond[2]),
    .slice_req_index       (slice_req_index[2]),
    .slice_snp_valid       (slice_snp_valid[2]),
    .slice_snp_addr        (slice_snp_addr[2]),
    .slice_snp_id          (slice_snp_id[2]),
    .slice_snp_rsp_valid   (slice_snp_rsp_valid[2]),
    .slice_snp_rsp_id      (slice_snp_rsp_id[2]),
    .slice_snp_rsp_hit     (slice_snp_rsp_hit[2]),
    .slice_snp_rsp_armed   (slice_snp_rsp_armed[2]),
    .slice_snp_rsp_filling (slice_snp_rsp_filling[2]),
    .slice_rfq_valid       (slice_rfq_valid[2]),
    .slice_rfq_ready       (slice_rfq_ready[2]),
    .slice_rfq_entry       (slice_rfq_entry[2]),
    .slice_rfq_addr        (slice_rfq_addr[2]),
    .slice_rfd_valid       (slice_rfd_valid[2]),
    .slice_rfd_ready       (slice_rfd_ready[2]),
    .slice_rfd_entry       (slice_rfd_entry[2]),
    .slice_rfd_data        (slice_rfd_data[2]),
    .slice_ntf_valid       (slice_ntf_valid[2]),
    .slice_ntf_ready       (slice_ntf_ready[2]),
    .slice_ntf_index       (slice_ntf_index[2]),
    .slice_ntf_status      (slice_ntf_status[2]),
    .slice_ntf_value       (slice_ntf_value[2]),
    .slice_events          (slice_events[2]),
    .slice_idle            (slice_idle[2])
  );

  eng_column #(
    .COLUMN     (3),
    .DEPTH_LOG2 (QUEUE_LOG2)
  ) u_column_3 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .core_reset            (core_reset),
    .core_ready            (core_ready),
    .cfg_gate_enable       (cfg_gate_enable),
    .upd0_target           (upd0_target),
    .upd0_op               (upd0_bcast_op),
    .upd0_addr             (upd0_bcast_addr),
    .upd0_operand          (upd0_bcast_operand),
    .upd1_target           (upd1_target),
    .upd1_op               (upd1_bcast_op),
    .upd1_addr             (upd1_bcast_addr),
    .upd1_operand          (upd1_bcast_operand),
    .arm_target            (arm_target),
    .arm_addr              (arm_bcast_addr),
    .arm_cond              (arm_bcast_cond),
    .arm_operand           (arm_bcast_operand),
    .arm_index             (arm_bcast_index),
    .rfd_target            (rfd_target),
    .rfd_entry             (rfd_bcast_entry),
    .rfd_data              (rfd_bcast_data),
    .snp_wake              (snp_wake),
    .snp_target            (snp_target),
    .snp_addr              (snp_bcast_addr),
    .snp_id                (snp_bcast_id),
    .upd_return            (column_upd_return[3]),
    .arm_return            (column_arm_return[3]),
    .rfd_return            (column_rfd_return[3]),
    .ntf_up_valid          (ntf_link_valid[2]),
    .ntf_up_ready          (ntf_link_ready[2]),
    .ntf_up_data           (ntf_link_data[2]),
    .ntf_down_valid        (ntf_link_valid[3]),
    .ntf_down_ready        (ntf_link_ready[3]),
    .ntf_down_data         (ntf_link_data[3]),
    .rfq_up_valid          (rfq_link_valid[2]),
    .rfq_up_ready          (rfq_link_ready[2]),
    .rfq_up_data           (rfq_link_data[2]),
    .rfq_down_valid        (rfq_link_valid[3]),
    .rfq_down_ready        (rfq_link_ready[3]),
    .rfq_down_data         (rfq_link_data[3]),
    .rsp_valid             (column_rsp_valid[3]),
    .rsp_data              (column_rsp_data[3]),
    .idle                  (column_idle[3]),
    .events                (column_events[3]),
    .slice_clk             (slice_clk[3]),
    .slice_rst_n           (slice_rst_n[3]),
    .slice_req_valid       (slice_req_valid[3]),
    .slice_req_ready       (slice_req_ready[3]),
    .slice_req_kind        (slice_req_kind[3]),
    .slice_req_addr        (slice_req_addr[3]),
    .slice_req_operand     (slice_req_operand[3]),
    .slice_req_cond        (slice_req_cond[3]),
    .slice_req_index       (slice_req_index[3]),
    .slice_snp_valid       (slice_snp_valid[3]),
    .slice_snp_addr        (slice_snp_addr[3]),
    .slice_snp_id          (slice_snp_id[3]),
    .slice_snp_rsp_valid   (slice_snp_rsp_valid[3]),
    .slice_snp_rsp_id      (slice_snp_rsp_id[3]),
    .slice_snp_rsp_hit     (slice_snp_rsp_hit[3]),
    .slice_snp_rsp_armed   (slice_snp_rsp_armed[3]),
    .slice_snp_rsp_filling (slice_snp_rsp_filling[3]),
    .slice_rfq_valid       (slice_rfq_valid[3]),
    .slice_rfq_ready       (slice_rfq_ready[3]),
    .slice_rfq_entry       (slice_rfq_entry[3]),
    .slice_rfq_addr        (slice_rfq_addr[3]),
    .slice_rfd_valid       (slice_rfd_valid[3]),
    .slice_rfd_ready       (slice_rfd_ready[3]),
    .slice_rfd_entry       (slice_rfd_entry[3]),
    .slice_rfd_data        (slice_rfd_data[3]),
    .slice_ntf_valid       (slice_ntf_valid[3]),
    .slice_ntf_ready       (slice_ntf_ready[3]),
    .slice_ntf_index       (slice_ntf_index[3]),
    .slice_ntf_status      (slice_ntf_status[3]),
    .slice_ntf_value       (slice_ntf_value[3]),
    .slice_events          (slice_events[3]),
    .slice_idle            (slice_idle[3])
  );

  // SLICES
  pws_slice u_slice_0 (
    .clk              (slice_clk[0][0]),
    .rst_n            (slice_rst_n[0][0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),
    .req_valid        (slice_req_valid[0][0]),
    .req_ready        (slice_req_ready[0][0]),
    .req_kind         (slice_req_kind[0][0]),
    .req_addr         (slice_req_addr[0][0]),
    .req_operand      (slice_req_operand[0][0]),
    .req_cond         (slice_req_cond[0][0]),
    .req_index        (slice_req_index[0][0]),
    .snp_valid        (slice_snp_valid[0][0]),
    .snp_addr         (slice_snp_addr[0]),
    .snp_id           (slice_snp_id[0]),
    .snp_rsp_valid    (slice_snp_rsp_valid[0][0]),
    .snp_rsp_id       (slice_snp_rsp_id[0][0]),
    .snp_rsp_hit      (slice_snp_rsp_hit[0][0]),
    .snp_rsp_armed    (slice_snp_rsp_armed[0][0]),
    .snp_rsp_filling  (slice_snp_rsp_filling[0][0]),
    .rfq_valid        (slice_rfq_valid[0][0]),
    .rfq_ready        (slice_rfq_ready[0][0]),
    .rfq_entry        (slice_rfq_entry[0][0]),
    .rfq_addr         (slice_rfq_addr[0][0]),
    .rfd_valid        (slice_rfd_valid[0][0]),
    .rfd_ready        (slice_rfd_ready[0][0]),
    .rfd_entry        (slice_rfd_entry[0][0]),
    .rfd_data         (slice_rfd_data[0][0]),
    .ntf_valid        (slice_ntf_valid[0][0]),
    .ntf_ready        (slice_ntf_ready[0][0]),
    .ntf_index        (slice_ntf_index[0][0]),
    .ntf_status       (slice_ntf_status[0][0]),
    .ntf_value        (slice_ntf_value[0][0]),
    .cfg_retry_limit  (cfg_retry_limit),
    .stat_update_hit  (slice_events[0][0][0]),
    .stat_update_miss (),
    .stat_merge       (slice_events[0][0][1]),
    .stat_fire        (slice_events[0][0][2]),
    .stat_set_full    (slice_events[0][0][3]),
    .stat_retry       (slice_events[0][0][4]),
    .stat_refill      (slice_events[0][0][5]),
    .stat_snoop_hit   (slice_events[0][0][6]),
    .idle             (slice_idle[0][0])
  );

  pws_slice u_slice_1 (
    .clk              (slice_clk[1][0]),
    .rst_n            (slice_rst_n[1][0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),
    .req_valid        (slice_req_valid[1][0]),
    .req_ready        (slice_req_ready[1][0]),
    .req_kind         (slice_req_kind[1][0]),
    .req_addr         (slice_req_addr[1][0]),
    .req_operand      (slice_req_operand[1][0]),
    .req_cond         (slice_req_cond[1][0]),
    .req_index        (slice_req_index[1][0]),
    .snp_valid        (slice_snp_valid[1][0]),
    .snp_addr         (slice_snp_addr[1]),
    .snp_id           (slice_snp_id[1]),
    .snp_rsp_valid    (slice_snp_rsp_valid[1][0]),
    .snp_rsp_id       (slice_snp_rsp_id[1][0]),
    .snp_rsp_hit      (slice_snp_rsp_hit[1][0]),
    .snp_rsp_armed    (slice_snp_rsp_armed[1][0]),
    .snp_rsp_filling  (slice_snp_rsp_filling[1][0]),
    .rfq_valid        (slice_rfq_valid[1][0]),
    .rfq_ready        (slice_rfq_ready[1][0]),
    .rfq_entry        (slice_rfq_entry[1][0]),
    .rfq_addr         (slice_rfq_addr[1][0]),
    .rfd_valid        (slice_rfd_valid[1][0]),
    .rfd_ready        (slice_rfd_ready[1][0]),
    .rfd_entry        (slice_rfd_entry[1][0]),
    .rfd_data         (slice_rfd_data[1][0]),
    .ntf_valid        (slice_ntf_valid[1][0]),
    .ntf_ready        (slice_ntf_ready[1][0]),
    .ntf_index        (slice_ntf_index[1][0]),
    .ntf_status       (slice_ntf_status[1][0]),
    .ntf_value        (slice_ntf_value[1][0]),
    .cfg_retry_limit  (cfg_retry_limit),
    .stat_update_hit  (slice_events[1][0][0]),
    .stat_update_miss (),
    .stat_merge       (slice_events[1][0][1]),
    .stat_fire        (slice_events[1][0][2]),
    .stat_set_full    (slice_events[1][0][3]),
    .stat_retry       (slice_events[1][0][4]),
    .stat_refill      (slice_events[1][0][5]),
    .stat_snoop_hit   (slice_events[1][0][6]),
    .idle             (slice_idle[1][0])
  );

  pws_slice u_slice_2 (
    .clk              (slice_clk[2][0]),
    .rst_n            (slice_rst_n[2][0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),
    .req_valid        (slice_req_valid[2][0]),
    .req_ready        (slice_req_ready[2][0]),
    .req_kind         (slice_req_kind[2][0]),
    .req_addr         (slice_req_addr[2][0]),
    .req_operand      (slice_req_operand[2][0]),
    .req_cond         (slice_req_cond[2][0]),
    .req_index        (slice_req_index[2][0]),
    .snp_valid        (slice_snp_valid[2][0]),
    .snp_addr         (slice_snp_addr[2]),
    .snp_id           (slice_snp_id[2]),
    .snp_rsp_valid    (slice_snp_rsp_valid[2][0]),
    .snp_rsp_id       (slice_snp_rsp_id[2][0]),
    .snp_rsp_hit      (slice_snp_rsp_hit[2][0]),
    .snp_rsp_armed    (slice_snp_rsp_armed[2][0]),
    .snp_rsp_filling  (slice_snp_rsp_filling[2][0]),
    .rfq_valid        (slice_rfq_valid[2][0]),
    .rfq_ready        (slice_rfq_ready[2][0]),
    .rfq_entry        (slice_rfq_entry[2][0]),
    .rfq_addr         (slice_rfq_addr[2][0]),
    .rfd_valid        (slice_rfd_valid[2][0]),
    .rfd_ready        (slice_rfd_ready[2][0]),
    .rfd_entry        (slice_rfd_entry[2][0]),
    .rfd_data         (slice_rfd_data[2][0]),
    .ntf_valid        (slice_ntf_valid[2][0]),
    .ntf_ready        (slice_ntf_ready[2][0]),
    .ntf_index        (slice_ntf_index[2][0]),
    .ntf_status       (slice_ntf_status[2][0]),
    .ntf_value        (slice_ntf_value[2][0]),
    .cfg_retry_limit  (cfg_retry_limit),
    .stat_update_hit  (slice_events[2][0][0]),
    .stat_update_miss (),
    .stat_merge       (slice_events[2][0][1]),
    .stat_fire        (slice_events[2][0][2]),
    .stat_set_full    (slice_events[2][0][3]),
    .stat_retry       (slice_events[2][0][4]),
    .stat_refill      (slice_events[2][0][5]),
    .stat_snoop_hit   (slice_events[2][0][6]),
    .idle             (slice_idle[2][0])
  );

  pws_slice u_slice_3 (
    .clk              (slice_clk[3][0]),
    .rst_n            (slice_rst_n[3][0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),
    .req_valid        (slice_req_valid[3][0]),
    .req_ready        (slice_req_ready[3][0]),
    .req_kind         (slice_req_kind[3][0]),
    .req_addr         (slice_req_addr[3][0]),
    .req_operand      (slice_req_operand[3][0]),
    .req_cond         (slice_req_cond[3][0]),
    .req_index        (slice_req_index[3][0]),
    .snp_valid        (slice_snp_valid[3][0]),
    .snp_addr         (slice_snp_addr[3]),
    .snp_id           (slice_snp_id[3]),
    .snp_rsp_valid    (slice_snp_rsp_valid[3][0]),
    .snp_rsp_id       (slice_snp_rsp_id[3][0]),
    .snp_rsp_hit      (slice_snp_rsp_hit[3][0]),
    .snp_rsp_armed    (slice_snp_rsp_armed[3][0]),
    .snp_rsp_filling  (slice_snp_rsp_filling[3][0]),
    .rfq_valid        (slice_rfq_valid[3][0]),
    .rfq_ready        (slice_rfq_ready[3][0]),
    .rfq_entry        (slice_rfq_entry[3][0]),
    .rfq_addr         (slice_rfq_addr[3][0]),
    .rfd_valid        (slice_rfd_valid[3][0]),
    .rfd_ready        (slice_rfd_ready[3][0]),
    .rfd_entry        (slice_rfd_entry[3][0]),
    .rfd_data         (slice_rfd_data[3][0]),
    .ntf_valid        (slice_ntf_valid[3][0]),
    .ntf_ready        (slice_ntf_ready[3][0]),
    .ntf_index        (slice_ntf_index[3][0]),
    .ntf_status       (slice_ntf_status[3][0]),
    .ntf_value        (slice_ntf_value[3][0]),
    .cfg_retry_limit  (cfg_retry_limit),
    .stat_update_hit  (slice_events[3][0][0]),
    .stat_update_miss (),
    .stat_merge       (slice_events[3][0][1]),
    .stat_fire        (slice_events[3][0][2]),
    .stat_set_full    (slice_events[3][0][3]),
    .stat_retry       (slice_events[3][0][4]),
    .stat_refill      (slice_events[3][0][5]),
    .stat_snoop_hit   (slice_events[3][0][6]),
    .idle             (slice_idle[3][0])
  );

  pws_slice u_slice_4 (
    .clk              (slice_clk[0][1]),
    .rst_n            (slice_rst_n[0][1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),
    .req_valid        (slice_req_valid[0][1]),
    .req_ready        (slice_req_ready[0][1]),
    .req_kind         (slice_req_kind[0][1]),
    .req_addr         (slice_req_addr[0][1]),
    .req_operand      (slice_req_operand[0][1]),
    .req_cond         (slice_req_cond[0][1]),
    .req_index        (slice_req_index[0][1]),
    .snp_valid        (slice_snp_valid[0][1]),
    .snp_addr         (slice_snp_addr[0]),
    .snp_id           (slice_snp_id[0]),
    .snp_rsp_valid    (slice_snp_rsp_valid[0][1]),
    .snp_rsp_id       (slice_snp_rsp_id[0][1]),
    .snp_rsp_hit      (slice_snp_rsp_hit[0][1]),
    .snp_rsp_armed    (slice_snp_rsp_armed[0][1]),
    .snp_rsp_filling  (slice_snp_rsp_filling[0][1]),
    .rfq_valid        (slice_rfq_valid[0][1]),
    .rfq_ready        (slice_rfq_ready[0][1]),
    .rfq_entry        (slice_rfq_entry[0][1]),
    .rfq_addr         (slice_rfq_addr[0][1]),
    .rfd_valid        (slice_rfd_valid[0][1]),
    .rfd_ready        (slice_rfd_ready[0][1]),
    .rfd_entry        (slice_rfd_entry[0][1]),
    .rfd_data         (slice_rfd_data[0][1]),
    .ntf_valid        (slice_ntf_valid[0][1]),
    .ntf_ready        (slice_ntf_ready[0][1]),
    .ntf_index        (slice_ntf_index[0][1]),
    .ntf_status       (slice_ntf_status[0][1]),
    .ntf_value        (slice_ntf_value[0][1]),
    .cfg_retry_limit  (cfg_retry_limit),
    .stat_update_hit  (slice_events[0][1][0]),
    .stat_update_miss (),
    .stat_merge       (slice_events[0][1][1]),
    .stat_fire        (slice_events[0][1][2]),
    .stat_set_full    (slice_events[0][1][3]),
    .stat_retry       (slice_events[0][1][4]),
    .stat_refill      (slice_events[0][1][5]),
    .stat_snoop_hit   (slice_events[0][1][6]),
    .idle             (slice_idle[0][1])
  );

  pws_slice u_slice_5 (
    .clk              (slice_clk[1][1]),
    .rst_n            (slice_rst_n[1][1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),
    .req_valid        (slice_req_valid[1][1]),
    .req_ready        (slice_req_ready[1][1]),
    .req_kind         (slice_req_kind[1][1]),
    .req_addr         (slice_req_addr[1][1]),
    .req_operand      (slice_req_operand[1][1]),
    .req_cond         (slice_req_cond[1][1]),
    .req_index        (slice_req_index[1][1]),
    .snp_valid        (slice_snp_valid[1][1]),
    .snp_addr         (slice_snp_addr[1]),
    .snp_id           (slice_snp_id[1]),
    .snp_rsp_valid    (slice_snp_rsp_valid[1][1]),
    .snp_rsp_id       (slice_snp_rsp_id[1][1]),
    .snp_rsp_hit      (slice_snp_rsp_hit[1][1]),
    .snp_rsp_armed    (slice_snp_rsp_armed[1][1]),
    .snp_rsp_filling  (slice_snp_rsp_filling[1][1]),
    .rfq_valid        (slice_rfq_valid[1][1]),
    .rfq_ready        (slice_rfq_ready[1][1]),
    .rfq_entry        (slice_rfq_entry[1][1]),
    .rfq_addr         (slice_rfq_addr[1][1]),
    .rfd_valid        (slice_rfd_valid[1][1]),
    .rfd_ready        (slice_rfd_ready[1][1]),
    .rfd_entry        (slice_rfd_entry[1][1]),
    .rfd_data         (slice_rfd_data[1][1]),
    .ntf_valid        (slice_ntf_valid[1][1]),
    .ntf_ready        (slice_ntf_ready[1][1]),
    .ntf_index        (slice_ntf_index[1][1]),
    .ntf_status       (slice_ntf_status[1][1]),
    .ntf_value        (slice_ntf_value[1][1]),
    .cfg_retry_limit  (cfg_retry_limit),
    .stat_update_hit  (slice_events[1][1][0]),
    .stat_update_miss (),
    .stat_merge       (slice_events[1][1][1]),
    .stat_fire        (slice_events[1][1][2]),
    .stat_set_full    (slice_events[1][1][3]),
    .stat_retry       (slice_events[1][1][4]),
    .stat_refill      (slice_events[1][1][5]),
    .stat_snoop_hit   (slice_events[1][1][6]),
    .idle             (slice_idle[1][1])
  );

  pws_slice u_slice_6 (
    .clk              (slice_clk[2][1]),
    .rst_n            (slice_rst_n[2][1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),
    .req_valid        (slice_req_valid[2][1]),
    .req_ready        (slice_req_ready[2][1]),
    .req_kind         (slice_req_kind[2][1]),
    .req_addr         (slice_req_addr[2][1]),
    .req_operand      (slice_req_operand[2][1]),
    .req_cond         (slice_req_cond[2][1]),
    .req_index        (slice_req_index[2][1]),
    .snp_valid        (slice_snp_valid[2][1]),
    .snp_addr         (slice_snp_addr[2]),
    .snp_id           (slice_snp_id[2]),
    .snp_rsp_valid    (slice_snp_rsp_valid[2][1]),
    .snp_rsp_id       (slice_snp_rsp_id[2][1]),
    .snp_rsp_hit      (slice_snp_rsp_hit[2][1]),
    .snp_rsp_armed    (slice_snp_rsp_armed[2][1]),
    .snp_rsp_filling  (slice_snp_rsp_filling[2][1]),
    .rfq_valid        (slice_rfq_valid[2][1]),
    .rfq_ready        (slice_rfq_ready[2][1]),
    .rfq_entry        (slice_rfq_entry[2][1]),
    .rfq_addr         (slice_rfq_addr[2][1]),
    .rfd_valid        (slice_rfd_valid[2][1]),
    .rfd_ready        (slice_rfd_ready[2][1]),
    .rfd_entry        (slice_rfd_entry[2][1]),
    .rfd_data         (slice_rfd_data[2][1]),
    .ntf_valid        (slice_ntf_valid[2][1]),
    .ntf_ready        (slice_ntf_ready[2][1]),
    .ntf_index        (slice_ntf_index[2][1]),
    .ntf_status       (slice_ntf_status[2][1]),
    .ntf_value        (slice_ntf_value[2][1]),
    .cfg_retry_limit  (cfg_retry_limit),
    .stat_update_hit  (slice_events[2][1][0]),
    .stat_update_miss (),
    .stat_merge       (slice_events[2][1][1]),
    .stat_fire        (slice_events[2][1][2]),
    .stat_set_full    (slice_events[2][1][3]),
    .stat_retry       (slice_events[2][1][4]),
    .stat_refill      (slice_events[2][1][5]),
    .stat_snoop_hit   (slice_events[2][1][6]),
    .idle             (slice_idle[2][1])
  );

  pws_slice u_slice_7 (
    .clk              (slice_clk[3][1]),
    .rst_n            (slice_rst_n[3][1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),
    .req_valid        (slice_req_valid[3][1]),
    .req_ready        (slice_req_ready[3][1]),
    .req_kind         (slice_req_kind[3][1]),
    .req_addr         (slice_req_addr[3][1]),
    .req_operand      (slice_req_operand[3][1]),
    .req_cond         (slice_req_cond[3][1]),
    .req_index        (slice_req_index[3][1]),
    .snp_valid        (slice_snp_valid[3][1]),
    .snp_addr         (slice_snp_addr[3]),
    .snp_id           (slice_snp_id[3]),
    .snp_rsp_valid    (slice_snp_rsp_valid[3][1]),
    .snp_rsp_id       (slice_snp_rsp_id[3][1]),
    .snp_rsp_hit      (slice_snp_rsp_hit[3][1]),
    .snp_rsp_armed    (slice_snp_rsp_armed[3][1]),
    .snp_rsp_filling  (slice_snp_rsp_filling[3][1]),
    .rfq_valid        (slice_rfq_valid[3][1]),
    .rfq_ready        (slice_rfq_ready[3][1]),
    .rfq_entry        (slice_rfq_entry[3][1]),
    .rfq_addr         (slice_rfq_addr[3][1]),
    .rfd_valid        (slice_rfd_valid[3][1]),
    .rfd_ready        (slice_rfd_ready[3][1]),
    .rfd_entry        (slice_rfd_entry[3][1]),
    .rfd_data         (slice_rfd_data[3][1]),
    .ntf_valid        (slice_ntf_valid[3][1]),
    .ntf_ready        (slice_ntf_ready[3][1]),
    .ntf_index        (slice_ntf_index[3][1]),
    .ntf_status       (slice_ntf_status[3][1]),
    .ntf_value        (slice_ntf_value[3][1]),
    .cfg_retry_limit  (cfg_retry_limit),
    .stat_update_hit  (slice_events[3][1][0]),
    .stat_update_miss (),
    .stat_merge       (slice_events[3][1][1]),
    .stat_fire        (slice_events[3][1][2]),
    .stat_set_full    (slice_events[3][1][3]),
    .stat_retry       (slice_events[3][1][4]),
    .stat_refill      (slice_events[3][1][5]),
    .stat_snoop_hit   (slice_events[3][1][6]),
    .idle             (slice_idle[3][1])
  );

endmodule
