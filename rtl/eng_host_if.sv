// Host-side ports: wait-arm, snoops, notifications, refill requests and refill data.
module eng_host_if
  import pws_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     reset_pending,
  input  logic                     full_reset,      // both domains in reset
  input  logic                     ready_early,

  // WAIT-ARM PORT
  input  logic                     arm_valid,
  output logic                     arm_ready,
  input  logic [ADDR_W-1:0]        arm_addr,
  input  logic [1:0]               arm_cond,
  input  logic [WORD_W-1:0]        arm_operand,
  input  logic [INDEX_W-1:0]       arm_index,

  // NOTIFICATION PORT
  output logic                     ntf_valid,
  input  logic                     ntf_ready,
  output logic [INDEX_W-1:0]       ntf_index,
  output logic [1:0]               ntf_status,
  output logic [NTF_VALUE_W-1:0]   ntf_value,

  // SNOOP PORTS
  input  logic                     snp_valid,
  output logic                     snp_ready,
  input  logic [ADDR_W-1:0]        snp_addr,
  input  logic [SNP_ID_W-1:0]      snp_id,
  output logic                     snp_rsp_valid,
  input  logic                     snp_rsp_ready,
  output logic [SNP_ID_W-1:0]      snp_rsp_id,
  output logic                     snp_rsp_hit,
  output logic                     snp_rsp_armed,
  output logic                     snp_rsp_filling,

  // REFILL PORTS
  output logic                     rfq_valid,
  input  logic                     rfq_ready,
  output logic [RFD_ID_W-1:0]      rfq_id,
  output logic [ADDR_W-1:0]        rfq_addr,
  input  logic                     rfd_valid,
  output logic                     rfd_ready,
  input  logic [RFD_ID_W-1:0]      rfd_id,
  input  logic [WORD_W-1:0]        rfd_data,

  // PORT REGISTERS, BROADCAST ALONG THE SPINE
  output logic [NUM_SLICES-1:0]    port_arm_target,
  output logic [ADDR_W-1:0]        port_arm_addr,
  output logic [1:0]               port_arm_cond,
  output logic [WORD_W-1:0]        port_arm_operand,
  output logic [INDEX_W-1:0]       port_arm_index,
  output logic [NUM_SLICES-1:0]    port_rfd_target,
  output logic [ENTRY_W-1:0]       port_rfd_entry,
  output logic [WORD_W-1:0]        port_rfd_data,
  output logic [NUM_SLICES-1:0]    snp_wake,
  output logic [NUM_SLICES-1:0]    bcast_snp_target,
  output logic [ADDR_W-1:0]        bcast_snp_addr,
  output logic [SNP_ID_W-1:0]      bcast_snp_id,

  // PLACES FREED IN THE COLUMNS
  input  logic [NUM_SLICES-1:0]    arm_return,
  input  logic [NUM_SLICES-1:0]    rfd_return,

  // ENDS OF THE CHAINS
  input  logic                     ntf_chain_valid,
  output logic                     ntf_chain_ready,
  input  logic [63:0]              ntf_chain_data,
  input  logic                     rfq_chain_valid,
  output logic                     rfq_chain_ready,
  input  logic [51:0]              rfq_chain_data,

  // SNOOP RESPONSES FROM THE COLUMNS
  input  logic [3:0]               column_rsp_valid,
  input  logic [3:0][SNP_ID_W+2:0] column_rsp_data,

  // EVENTS
  output logic                     arm_accepted,
  output logic                     snp_accepted
);

  localparam int RSP_W     = SNP_ID_W + 3;
  localparam int RSP_QUEUE = 4;                      // behind the output register
  localparam logic [2:0] RSP_LIMIT = 3'd5;           // responses the output side can hold

  // WAIT-ARM PORT
  // An arm takes the arm place of its slice in the column until the slice
  // accepts it. The ready is a register, so it stays up only while every
  // place is free and no arm is taken in this cycle. At most one arm is
  // therefore in the columns, and the port register holds it for them.
  logic                  arm_ready_q;
  logic                  arm_transfer;
  logic [SLICE_W-1:0]    arm_slice;
  logic [NUM_SLICES-1:0] arm_hit;
  logic [NUM_SLICES-1:0] arm_free;
  logic [NUM_SLICES-1:0] arm_free_now;

  assign arm_transfer = arm_valid & arm_ready_q;
  assign arm_slice    = slice_of(arm_addr);
  assign arm_free_now = (arm_free | arm_return) & ~port_arm_target;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      arm_hit[s] = arm_transfer & (arm_slice == SLICE_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      arm_free <= '1;
    end else begin
      arm_free <= arm_free_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pending) begin
      arm_ready_q <= 1'b0;
    end else begin
      arm_ready_q <= ready_early & ~arm_transfer & (&arm_free_now);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_arm_target <= '0;
    end else begin
      port_arm_target <= arm_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_transfer) begin
      port_arm_addr    <= arm_addr;
      port_arm_cond    <= arm_cond;
      port_arm_operand <= arm_operand;
      port_arm_index   <= arm_index;
    end
  end

  // REFILL DATA PORT
  // The generation is left out of the core reset and moved after the start
  // of each one to a value of which no request is owed, so data for a
  // request issued before the reset is recognised, accepted and dropped.
  // Until such a value exists the generation is held and all data is
  // dropped. Current data takes the refill place of its slice in the column
  // and stays in the port register, as an arm does, and dropped data leaves
  // the port register alone.
  logic [GEN_W-1:0]      generation;
  logic                  generation_held;
  logic                  rfd_ready_q;
  logic                  rfd_transfer;
  logic                  rfd_current;
  logic [NUM_SLICES-1:0] rfd_hit;
  logic [NUM_SLICES-1:0] rfd_free;
  logic [NUM_SLICES-1:0] rfd_free_now;
  logic                  rfq_valid_q;

  eng_generation u_generation (
    .clk               (clk),
    .step              (reset_pending & ~core_reset),
    .clear             (full_reset),
    .issue             (rfq_valid_q & rfq_ready),
    .answer            (rfd_transfer),
    .answer_generation (rfd_id[RFD_ID_W-1 -: GEN_W]),
    .generation        (generation),
    .held              (generation_held)
  );

  assign rfd_transfer = rfd_valid & rfd_ready_q;
  assign rfd_current  = (rfd_id[RFD_ID_W-1 -: GEN_W] == generation) & ~generation_held;

  assign rfd_free_now = (rfd_free | rfd_return) & ~port_rfd_target;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      rfd_hit[s] = rfd_transfer & rfd_current & (rfd_id[ENTRY_W +: SLICE_W] == SLICE_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rfd_free <= '1;
    end else begin
      rfd_free <= rfd_free_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pending) begin
      rfd_ready_q <= 1'b0;
    end else begin
      rfd_ready_q <= ready_early & ~(rfd_transfer & rfd_current) & (&rfd_free_now);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_rfd_target <= '0;
    end else begin
      port_rfd_target <= rfd_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rfd_transfer && rfd_current) begin
      port_rfd_entry <= rfd_id[ENTRY_W-1:0];
      port_rfd_data  <= rfd_data;
    end
  end

  // SNOOP PORT
  // The snoop's slice is decoded before the port register, whose target bits
  // open the slice clock gate one cycle before the broadcast register
  // presents the snoop.
  logic                  snp_ready_q;
  logic                  snp_transfer;
  logic [SLICE_W-1:0]    snp_slice;
  logic [NUM_SLICES-1:0] snp_hit;
  logic [ADDR_W-1:0]     snp_port_addr;
  logic [SNP_ID_W-1:0]   snp_port_id;
  logic                  rsp_valid_q;
  logic                  rsp_transfer;
  logic [2:0]            rsp_outstanding;
  logic [2:0]            rsp_outstanding_next;

  assign snp_transfer = snp_valid & snp_ready_q;
  assign snp_slice    = slice_of(snp_addr);

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      snp_hit[s] = snp_transfer & (snp_slice == SLICE_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (snp_transfer) begin
      snp_port_addr <= snp_addr;
      snp_port_id   <= snp_id;
    end
  end

  always_ff @(posedge clk) begin
    bcast_snp_addr <= snp_port_addr;
    bcast_snp_id   <= snp_port_id;
  end

  // SNOOP PACING
  // Every accepted snoop holds a place on the response side until its
  // response leaves, so the ready falls only after snp_rsp_ready has held
  // responses back.
  assign rsp_transfer         = rsp_valid_q & snp_rsp_ready;
  assign rsp_outstanding_next = rsp_outstanding + 3'(snp_transfer) - 3'(rsp_transfer);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rsp_outstanding <= '0;
    end else begin
      rsp_outstanding <= rsp_outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pending) begin
      snp_ready_q <= 1'b0;
    end else begin
      snp_ready_q <= ready_early & ~snp_transfer & (rsp_outstanding_next < RSP_LIMIT);
    end
  end

  // SNOOP TARGETS AND EVENTS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      snp_wake         <= '0;
      bcast_snp_target <= '0;
      arm_accepted     <= 1'b0;
      snp_accepted     <= 1'b0;
    end else begin
      snp_wake         <= snp_hit;
      bcast_snp_target <= snp_wake;
      arm_accepted     <= arm_transfer;
      snp_accepted     <= snp_transfer;
    end
  end

  // SNOOP RESPONSE OUTPUT
  // Columns answer at a fixed latency and snoops are two cycles apart, so at
  // most one column response arrives in a cycle.
  logic                   rsp_in_valid;
  logic [RSP_W-1:0]       rsp_in_data;
  logic [RSP_W-1:0]       rsp_queue [RSP_QUEUE];
  logic [2:0]             rsp_count;
  logic [1:0]             rsp_read_ptr;
  logic [1:0]             rsp_write_ptr;
  logic                   rsp_out_free;
  logic                   rsp_queue_empty;
  logic                   rsp_push;
  logic                   rsp_pop;

  always_comb begin
    rsp_in_data = '0;
    for (int c = 0; c < 4; c++) begin
      rsp_in_data = rsp_in_data | (column_rsp_data[c] & {RSP_W{column_rsp_valid[c]}});
    end
  end

  assign rsp_in_valid    = |column_rsp_valid;
  assign rsp_out_free    = ~rsp_valid_q | snp_rsp_ready;
  assign rsp_queue_empty = (rsp_count == 3'd0);
  assign rsp_pop         = rsp_out_free & ~rsp_queue_empty;
  assign rsp_push        = rsp_in_valid & ~(rsp_out_free & rsp_queue_empty);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rsp_valid_q   <= 1'b0;
      rsp_count     <= '0;
      rsp_read_ptr  <= '0;
      rsp_write_ptr <= '0;
    end else begin
      if (rsp_out_free) begin
        rsp_valid_q <= ~rsp_queue_empty | rsp_in_valid;
      end
      rsp_count     <= rsp_count + 3'(rsp_push) - 3'(rsp_pop);
      rsp_read_ptr  <= rsp_read_ptr + 2'(rsp_pop);
      rsp_write_ptr <= rsp_write_ptr + 2'(rsp_push);
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_push) begin
      rsp_queue[rsp_write_ptr] <= rsp_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_pop) begin
      {snp_rsp_id, snp_rsp_hit, snp_rsp_armed, snp_rsp_filling} <= rsp_queue[rsp_read_ptr];
    end else if (rsp_out_free && rsp_in_valid) begin
      {snp_rsp_id, snp_rsp_hit, snp_rsp_armed, snp_rsp_filling} <= rsp_in_data;
    end
  end

  // NOTIFICATION OUTPUT
  logic        ntf_valid_q;
  logic [63:0] ntf_out_data;

  eng_chain_stage #(
    .INPUTS (1),
    .WIDTH  (64)
  ) u_ntf_output (
    .clk        (clk),
    .core_reset (core_reset),
    .in_valid   (ntf_chain_valid),
    .in_ready   (ntf_chain_ready),
    .in_data    (ntf_chain_data),
    .out_valid  (ntf_valid_q),
    .out_ready  (ntf_ready),
    .out_data   (ntf_out_data)
  );

  assign {ntf_index, ntf_status, ntf_value} = ntf_out_data;

  // REFILL REQUEST OUTPUT
  // The output register empties when a core reset starts, and takes no
  // request while the generation is held, so a request issued before the
  // reset never leaves with the new generation and none leaves while it is
  // held.
  logic [51:0] rfq_out_data;
  logic        rfq_output_reset;

  assign rfq_output_reset = reset_pending | core_reset;

  eng_chain_stage #(
    .INPUTS (1),
    .WIDTH  (52)
  ) u_rfq_output (
    .clk        (clk),
    .core_reset (rfq_output_reset),
    .in_valid   (rfq_chain_valid & ~generation_held),
    .in_ready   (rfq_chain_ready),
    .in_data    (rfq_chain_data),
    .out_valid  (rfq_valid_q),
    .out_ready  (rfq_ready),
    .out_data   (rfq_out_data)
  );

  // the chain carries the column above the row, and the slice is the row above the column
  assign rfq_id   = {generation, rfq_out_data[49], rfq_out_data[51:50], rfq_out_data[48:45]};
  assign rfq_addr = rfq_out_data[ADDR_W-1:0];

  // PORT HANDSHAKES
  assign arm_ready     = arm_ready_q;
  assign snp_ready     = snp_ready_q;
  assign rfd_ready     = rfd_ready_q;
  assign ntf_valid     = ntf_valid_q;
  assign rfq_valid     = rfq_valid_q;
  assign snp_rsp_valid = rsp_valid_q;

endmodule
