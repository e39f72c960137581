// One eighth of the signal cache: 1,024 words in four ways of 256 sets.
module pws_slice
  import pws_pkg::*;
#(
  parameter int REFILL_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,          // synchronous, from the column
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // REQUESTS: UPDATES AND ARMS
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [1:0]              req_kind,
  input  logic [ADDR_W-1:0]       req_addr,
  input  logic [WORD_W-1:0]       req_operand,
  input  logic [1:0]              req_cond,
  input  logic [INDEX_W-1:0]      req_index,

  // SNOOPS
  input  logic                    snp_valid,
  input  logic [ADDR_W-1:0]       snp_addr,
  input  logic [SNP_ID_W-1:0]     snp_id,
  output logic                    snp_rsp_valid,
  output logic [SNP_ID_W-1:0]     snp_rsp_id,
  output logic                    snp_rsp_hit,
  output logic                    snp_rsp_armed,
  output logic                    snp_rsp_filling,

  // REFILL REQUESTS
  output logic                    rfq_valid,
  input  logic                    rfq_ready,
  output logic [ENTRY_W-1:0]      rfq_entry,
  output logic [ADDR_W-1:0]       rfq_addr,

  // REFILL DATA
  input  logic                    rfd_valid,
  output logic                    rfd_ready,
  input  logic [ENTRY_W-1:0]      rfd_entry,
  input  logic [WORD_W-1:0]       rfd_data,

  // NOTIFICATIONS
  output logic                    ntf_valid,
  input  logic                    ntf_ready,
  output logic [INDEX_W-1:0]      ntf_index,
  output logic [1:0]              ntf_status,
  output logic [NTF_VALUE_W-1:0]  ntf_value,

  // CONFIGURATION AND EVENTS
  input  logic [1:0]              cfg_retry_limit,
  output logic                    stat_update_hit,
  output logic                    stat_update_miss,
  output logic                    stat_merge,
  output logic                    stat_fire,
  output logic                    stat_set_full,
  output logic                    stat_retry,
  output logic                    stat_refill,
  output logic                    stat_snoop_hit,
  output logic                    idle
);

endmodule
