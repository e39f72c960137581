// Column logic between an upper and a lower slice: queues, clock gates and chain stages.
module eng_column
  import pws_pkg::*;
#(
  parameter int COLUMN     = 0,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic                        core_reset,
  input  logic                        core_ready,
  input  logic                        cfg_gate_enable,

  // WEST PORT REGISTERS
  input  logic [NUM_SLICES-1:0]       upd0_target,
  input  logic                        upd0_op,
  input  logic [ADDR_W-1:0]           upd0_addr,
  input  logic [WORD_W-1:0]           upd0_operand,
  input  logic [NUM_SLICES-1:0]       upd1_target,
  input  logic                        upd1_op,
  input  logic [ADDR_W-1:0]           upd1_addr,
  input  logic [WORD_W-1:0]           upd1_operand,

  // EAST PORT AND BROADCAST REGISTERS
  input  logic [NUM_SLICES-1:0]       arm_target,
  input  logic [ADDR_W-1:0]           arm_addr,
  input  logic [1:0]                  arm_cond,
  input  logic [WORD_W-1:0]           arm_operand,
  input  logic [INDEX_W-1:0]          arm_index,
  input  logic [NUM_SLICES-1:0]       rfd_target,
  input  logic [ENTRY_W-1:0]          rfd_entry,
  input  logic [WORD_W-1:0]           rfd_data,
  input  logic [NUM_SLICES-1:0]       snp_wake,          // one cycle ahead of snp_target
  input  logic [NUM_SLICES-1:0]       snp_target,
  input  logic [ADDR_W-1:0]           snp_addr,
  input  logic [SNP_ID_W-1:0]         snp_id,

  // CREDIT RETURNS BY ROW
  output logic [1:0]                  upd_return,
  output logic [1:0]                  arm_return,
  output logic [1:0]                  rfd_return,

  // NOTIFICATION CHAIN
  input  logic                        ntf_up_valid,
  output logic                        ntf_up_ready,
  input  logic [63:0]                 ntf_up_data,
  output logic                        ntf_down_valid,
  input  logic                        ntf_down_ready,
  output logic [63:0]                 ntf_down_data,

  // REFILL REQUEST CHAIN
  input  logic                        rfq_up_valid,
  output logic                        rfq_up_ready,
  input  logic [51:0]                 rfq_up_data,       // column, row, entry, address
  output logic                        rfq_down_valid,
  input  logic                        rfq_down_ready,
  output logic [51:0]                 rfq_down_data,

  // SNOOP RESPONSE
  output logic                        rsp_valid,
  output logic [SNP_ID_W+2:0]         rsp_data,          // id, hit, armed, filling

  // STATUS AND EVENTS
  output logic [1:0]                  idle,
  output logic [1:0][6:0]             events,

  // SLICES, ROW 0 UPPER AND ROW 1 LOWER
  output logic [1:0]                  slice_clk,
  output logic [1:0]                  slice_rst_n,
  output logic [1:0]                  slice_req_valid,
  input  logic [1:0]                  slice_req_ready,
  output logic [1:0][1:0]             slice_req_kind,
  output logic [1:0][ADDR_W-1:0]      slice_req_addr,
  output logic [1:0][WORD_W-1:0]      slice_req_operand,
  output logic [1:0][1:0]             slice_req_cond,
  output logic [1:0][INDEX_W-1:0]     slice_req_index,
  output logic [1:0]                  slice_snp_valid,
  output logic [ADDR_W-1:0]           slice_snp_addr,
  output logic [SNP_ID_W-1:0]         slice_snp_id,
  input  logic [1:0]                  slice_snp_rsp_valid,
  input  logic [1:0][SNP_ID_W-1:0]    slice_snp_rsp_id,
  input  logic [1:0]                  slice_snp_rsp_hit,
  input  logic [1:0]                  slice_snp_rsp_armed,
  input  logic [1:0]                  slice_snp_rsp_filling,
  input  logic [1:0]                  slice_rfq_valid,
  output logic [1:0]                  slice_rfq_ready,
  input  logic [1:0][ENTRY_W-1:0]     slice_rfq_entry,
  input  logic [1:0][ADDR_W-1:0]      slice_rfq_addr,
  output logic [1:0]                  slice_rfd_valid,
  input  logic [1:0]                  slice_rfd_ready,
  output logic [1:0][ENTRY_W-1:0]     slice_rfd_entry,
  output logic [1:0][WORD_W-1:0]      slice_rfd_data,
  input  logic [1:0]                  slice_ntf_valid,
  output logic [1:0]                  slice_ntf_ready,
  input  logic [1:0][INDEX_W-1:0]     slice_ntf_index,
  input  logic [1:0][1:0]             slice_ntf_status,
  input  logic [1:0][NTF_VALUE_W-1:0] slice_ntf_value,
  input  logic [1:0][6:0]             slice_events,      // stat pulses, snoop_hit down to update_hit
  input  logic [1:0]                  slice_idle
);

  localparam int UPPER = COLUMN;
  localparam int LOWER = COLUMN + 4;

  logic       test_enable;
  logic [1:0] gate_enable;
  logic [1:0] edge_seen;                                 // the slice clock had an edge at the start of this cycle
  logic [1:0] incoming;
  logic [1:0] presented;
  logic [1:0] wake;
  logic [1:0] linger_count [2];
  logic [1:0] rsp_take;

  logic                upd0_clk;
  logic                upd1_clk;
  logic                arm_clk;
  logic                rfd_clk;
  logic                snp_clk;

  logic [1:0]          col_upd0_write;
  logic                col_upd0_op;
  logic [ADDR_W-1:0]   col_upd0_addr;
  logic [WORD_W-1:0]   col_upd0_operand;
  logic [1:0]          col_upd1_write;
  logic                col_upd1_op;
  logic [ADDR_W-1:0]   col_upd1_addr;
  logic [WORD_W-1:0]   col_upd1_operand;
  logic [1:0]          col_arm_write;
  logic [ADDR_W-1:0]   col_arm_addr;
  logic [1:0]          col_arm_cond;
  logic [WORD_W-1:0]   col_arm_operand;
  logic [INDEX_W-1:0]  col_arm_index;
  logic [1:0]          col_rfd_write;
  logic [ENTRY_W-1:0]  col_rfd_entry;
  logic [WORD_W-1:0]   col_rfd_data;
  logic [1:0]          col_snp_wake;
  logic [1:0]          col_snp_valid;
  logic [ADDR_W-1:0]   col_snp_addr;
  logic [SNP_ID_W-1:0] col_snp_id;

  assign test_enable = scan_en | test_mode;

  // BROADCAST REGISTERS
  // Each column takes one copy of every broadcast bus into registers of its
  // own, so that a bus crosses the spine as one wire a bit. Every column adds
  // the same cycle, which keeps the streams in port order at every column.
  // The data registers of a stream are clocked only in cycles that bring this
  // column a transfer, which keeps them out of the idle power.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      col_upd0_write <= '0;
      col_upd1_write <= '0;
      col_arm_write  <= '0;
      col_rfd_write  <= '0;
      col_snp_wake   <= '0;
      col_snp_valid  <= '0;
    end else begin
      col_upd0_write <= {upd0_target[LOWER], upd0_target[UPPER]};
      col_upd1_write <= {upd1_target[LOWER], upd1_target[UPPER]};
      col_arm_write  <= {arm_target[LOWER], arm_target[UPPER]};
      col_rfd_write  <= {rfd_target[LOWER], rfd_target[UPPER]};
      col_snp_wake   <= {snp_wake[LOWER], snp_wake[UPPER]};
      col_snp_valid  <= {snp_target[LOWER], snp_target[UPPER]};
    end
  end

  clock_gate u_upd0_gate (
    .clk         (clk),
    .enable      (upd0_target[UPPER] | upd0_target[LOWER]),
    .test_enable (test_enable),
    .gated_clk   (upd0_clk)
  );

  clock_gate u_upd1_gate (
    .clk         (clk),
    .enable      (upd1_target[UPPER] | upd1_target[LOWER]),
    .test_enable (test_enable),
    .gated_clk   (upd1_clk)
  );

  clock_gate u_arm_gate (
    .clk         (clk),
    .enable      (arm_target[UPPER] | arm_target[LOWER]),
    .test_enable (test_enable),
    .gated_clk   (arm_clk)
  );

  clock_gate u_rfd_gate (
    .clk         (clk),
    .enable      (rfd_target[UPPER] | rfd_target[LOWER]),
    .test_enable (test_enable),
    .gated_clk   (rfd_clk)
  );

  clock_gate u_snp_gate (
    .clk         (clk),
    .enable      (snp_target[UPPER] | snp_target[LOWER]),
    .test_enable (test_enable),
    .gated_clk   (snp_clk)
  );

  always_ff @(posedge upd0_clk) begin
    col_upd0_op      <= upd0_op;
    col_upd0_addr    <= upd0_addr;
    col_upd0_operand <= upd0_operand;
  end

  always_ff @(posedge upd1_clk) begin
    col_upd1_op      <= upd1_op;
    col_upd1_addr    <= upd1_addr;
    col_upd1_operand <= upd1_operand;
  end

  always_ff @(posedge arm_clk) begin
    col_arm_addr    <= arm_addr;
    col_arm_cond    <= arm_cond;
    col_arm_operand <= arm_operand;
    col_arm_index   <= arm_index;
  end

  always_ff @(posedge rfd_clk) begin
    col_rfd_entry <= rfd_entry;
    col_rfd_data  <= rfd_data;
  end

  always_ff @(posedge snp_clk) begin
    col_snp_addr <= snp_addr;
    col_snp_id   <= snp_id;
  end

  // BROADCAST SELECTION
  assign incoming        = col_upd0_write | col_upd1_write | col_arm_write | col_rfd_write;
  assign wake            = col_snp_wake;
  assign slice_snp_valid = col_snp_valid;
  assign slice_snp_addr  = col_snp_addr;
  assign slice_snp_id    = col_snp_id;

  // REQUEST QUEUES
  for (genvar row = 0; row < 2; row++) begin : gen_queue
    eng_request_queue #(
      .DEPTH_LOG2 (DEPTH_LOG2)
    ) u_queue (
      .clk             (clk),
      .core_reset      (core_reset),
      .upd0_write      (col_upd0_write[row]),
      .upd0_op         (col_upd0_op),
      .upd0_addr       (col_upd0_addr),
      .upd0_operand    (col_upd0_operand),
      .upd1_write      (col_upd1_write[row]),
      .upd1_op         (col_upd1_op),
      .upd1_addr       (col_upd1_addr),
      .upd1_operand    (col_upd1_operand),
      .arm_write       (col_arm_write[row]),
      .arm_addr        (col_arm_addr),
      .arm_cond        (col_arm_cond),
      .arm_operand     (col_arm_operand),
      .arm_index       (col_arm_index),
      .rfd_write       (col_rfd_write[row]),
      .rfd_entry       (col_rfd_entry),
      .rfd_data        (col_rfd_data),
      .req_valid       (slice_req_valid[row]),
      .req_ready       (slice_req_ready[row]),
      .req_kind        (slice_req_kind[row]),
      .req_addr        (slice_req_addr[row]),
      .req_operand     (slice_req_operand[row]),
      .req_cond        (slice_req_cond[row]),
      .req_index       (slice_req_index[row]),
      .slice_rfd_valid (slice_rfd_valid[row]),
      .slice_rfd_ready (slice_rfd_ready[row]),
      .slice_rfd_entry (slice_rfd_entry[row]),
      .slice_rfd_data  (slice_rfd_data[row]),
      .upd_return      (upd_return[row]),
      .arm_return      (arm_return[row]),
      .rfd_return      (rfd_return[row])
    );
  end

  // CLOCK GATES
  // Three cycles after each transfer presented cover the round trip of the
  // registered idle output.
  assign presented = slice_req_valid | slice_rfd_valid | slice_snp_valid;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      gate_enable[row] = ~cfg_gate_enable
                       | ~core_ready
                       | ~slice_idle[row]
                       | (linger_count[row] != 2'd0)
                       | presented[row]
                       | incoming[row]
                       | wake[row];
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (core_reset) begin
        linger_count[row] <= 2'd0;
      end else if (presented[row]) begin
        linger_count[row] <= 2'd3;
      end else if (linger_count[row] != 2'd0) begin
        linger_count[row] <= linger_count[row] - 2'd1;
      end
    end
  end

  for (genvar row = 0; row < 2; row++) begin : gen_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[row]),
      .test_enable (test_enable),
      .gated_clk   (slice_clk[row])
    );
  end

  always_ff @(posedge clk) begin
    edge_seen <= gate_enable | {2{test_enable}};
  end

  // SLICE RESETS AND IDLE
  always_ff @(posedge clk) begin
    slice_rst_n <= {2{~core_reset}};
    idle        <= slice_idle;
  end

  // EVENTS
  // A slice output holds its last value while the clock is stopped, so a
  // pulse counts only in the cycle after an edge of that slice clock.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (core_reset) begin
        events[row] <= '0;
      end else begin
        events[row] <= slice_events[row] & {7{edge_seen[row]}};
      end
    end
  end

  // SNOOP RESPONSE
  assign rsp_take = slice_snp_rsp_valid & edge_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= |rsp_take;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= rsp_take[1] ? {slice_snp_rsp_id[1], slice_snp_rsp_hit[1], slice_snp_rsp_armed[1], slice_snp_rsp_filling[1]}
                            : {slice_snp_rsp_id[0], slice_snp_rsp_hit[0], slice_snp_rsp_armed[0], slice_snp_rsp_filling[0]};
  end

  // NOTIFICATION AND REFILL REQUEST CHAINS
  // A refill request carries its column, row, entry and address. Column
  // bits that cannot vary yet this far west are left out of the stage.
  localparam int RFQ_W = (COLUMN == 0) ? 50 : ((COLUMN == 1) ? 51 : 52);

  logic [1:0][63:0]    ntf_slice_data;
  logic [1:0][RFQ_W-1:0] rfq_slice_data;
  logic [RFQ_W-1:0]    rfq_stage_data;

  for (genvar row = 0; row < 2; row++) begin : gen_chain_data
    assign ntf_slice_data[row] = {slice_ntf_index[row], slice_ntf_status[row], slice_ntf_value[row]};
    assign rfq_slice_data[row] = RFQ_W'({2'(COLUMN), 1'(row), slice_rfq_entry[row], slice_rfq_addr[row]});
  end

  assign rfq_down_data = 52'(rfq_stage_data);

  if (COLUMN == 0) begin : gen_chain_head
    eng_chain_stage #(
      .INPUTS (2),
      .WIDTH  (64)
    ) u_ntf_stage (
      .clk        (clk),
      .core_reset (core_reset),
      .in_valid   (slice_ntf_valid),
      .in_ready   (slice_ntf_ready),
      .in_data    (ntf_slice_data),
      .out_valid  (ntf_down_valid),
      .out_ready  (ntf_down_ready),
      .out_data   (ntf_down_data)
    );

    eng_chain_stage #(
      .INPUTS (2),
      .WIDTH  (RFQ_W)
    ) u_rfq_stage (
      .clk        (clk),
      .core_reset (core_reset),
      .in_valid   (slice_rfq_valid),
      .in_ready   (slice_rfq_ready),
      .in_data    (rfq_slice_data),
      .out_valid  (rfq_down_valid),
      .out_ready  (rfq_down_ready),
      .out_data   (rfq_stage_data)
    );

    // the westmost column has nothing upstream
    assign ntf_up_ready = 1'b0;
    assign rfq_up_ready = 1'b0;
  end else begin : gen_chain_link
    eng_chain_stage #(
      .INPUTS (3),
      .WIDTH  (64)
    ) u_ntf_stage (
      .clk        (clk),
      .core_reset (core_reset),
      .in_valid   ({slice_ntf_valid, ntf_up_valid}),
      .in_ready   ({slice_ntf_ready, ntf_up_ready}),
      .in_data    ({ntf_slice_data, ntf_up_data}),
      .out_valid  (ntf_down_valid),
      .out_ready  (ntf_down_ready),
      .out_data   (ntf_down_data)
    );

    eng_chain_stage #(
      .INPUTS (3),
      .WIDTH  (RFQ_W)
    ) u_rfq_stage (
      .clk        (clk),
      .core_reset (core_reset),
      .in_valid   ({slice_rfq_valid, rfq_up_valid}),
      .in_ready   ({slice_rfq_ready, rfq_up_ready}),
      .in_data    ({rfq_slice_data, RFQ_W'(rfq_up_data)}),
      .out_valid  (rfq_down_valid),
      .out_ready  (rfq_down_ready),
      .out_data   (rfq_stage_data)
    );
  end

endmodule
