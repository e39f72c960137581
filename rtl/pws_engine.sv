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

endmodule
