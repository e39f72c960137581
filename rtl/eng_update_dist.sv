// Update port registers, slice hash and broadcast of the updates along the spine.
module eng_update_dist
  import pws_pkg::*;
#(
  parameter int CREDITS = 8                        // slice queue entries per slice
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  reset_pending,
  input  logic                  ready_early,

  // UPDATE PORTS
  input  logic                  upd0_valid,
  output logic                  upd0_ready,
  input  logic                  upd0_op,
  input  logic [ADDR_W-1:0]     upd0_addr,
  input  logic [WORD_W-1:0]     upd0_operand,
  input  logic                  upd1_valid,
  output logic                  upd1_ready,
  input  logic                  upd1_op,
  input  logic [ADDR_W-1:0]     upd1_addr,
  input  logic [WORD_W-1:0]     upd1_operand,

  // CREDIT RETURNS FROM THE COLUMNS
  input  logic [NUM_SLICES-1:0] credit_return,

  // PORT REGISTERS, BROADCAST ALONG THE SPINE
  output logic [NUM_SLICES-1:0] port0_target,
  output logic                  port0_op,
  output logic [ADDR_W-1:0]     port0_addr,
  output logic [WORD_W-1:0]     port0_operand,
  output logic [NUM_SLICES-1:0] port1_target,
  output logic                  port1_op,
  output logic [ADDR_W-1:0]     port1_addr,
  output logic [WORD_W-1:0]     port1_operand,

  // EVENTS
  output logic [1:0]            accepted
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                  ready0;
  logic                  ready1;
  logic                  transfer0;
  logic                  transfer1;
  logic [SLICE_W-1:0]    slice0;
  logic [SLICE_W-1:0]    slice1;
  logic [NUM_SLICES-1:0] hit0;
  logic [NUM_SLICES-1:0] hit1;
  logic [CREDIT_W-1:0]   credit    [NUM_SLICES];
  logic [CREDIT_W-1:0]   available [NUM_SLICES];
  logic [NUM_SLICES-1:0] level_one;
  logic [NUM_SLICES-1:0] level_two;
  logic [NUM_SLICES-1:0] level_three;
  logic [NUM_SLICES-1:0] level_four;
  logic                  same_slice;
  logic                  room_one;
  logic                  room_two;

  // SLICE HASH
  assign transfer0 = upd0_valid & ready0;
  assign transfer1 = upd1_valid & ready1;
  assign slice0    = slice_of(upd0_addr);
  assign slice1    = slice_of(upd1_addr);

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      hit0[s] = transfer0 & (slice0 == SLICE_W'(s));
      hit1[s] = transfer1 & (slice1 == SLICE_W'(s));
    end
  end

  // CREDITS
  // The readies are registers, so they stay up only while every slice can
  // take whatever hits it in this cycle and the worst case of the next one.
  // Port 0 needs one entry left in every slice, port 1 two. The credits are
  // counted from the port registers, which keeps the hash of the inputs to
  // the ready alone, where it only selects among precomputed credit levels.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      available[s]   = credit[s] + CREDIT_W'(credit_return[s]) - CREDIT_W'(port0_target[s]) - CREDIT_W'(port1_target[s]);
      level_one[s]   = available[s] >= CREDIT_W'(1);
      level_two[s]   = available[s] >= CREDIT_W'(2);
      level_three[s] = available[s] >= CREDIT_W'(3);
      level_four[s]  = available[s] >= CREDIT_W'(4);
    end
  end

  assign same_slice = transfer0 & transfer1 & (slice0 == slice1);
  assign room_one   = (&level_one)
                    & (~transfer0 | level_two[slice0])
                    & (~transfer1 | level_two[slice1])
                    & (~same_slice | level_three[slice0]);
  assign room_two   = (&level_two)
                    & (~transfer0 | level_three[slice0])
                    & (~transfer1 | level_three[slice1])
                    & (~same_slice | level_four[slice0]);

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (core_reset) begin
        credit[s] <= CREDIT_W'(CREDITS);
      end else begin
        credit[s] <= available[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pending) begin
      ready0 <= 1'b0;
      ready1 <= 1'b0;
    end else begin
      ready0 <= ready_early & room_one;
      ready1 <= ready_early & room_two;
    end
  end

  assign upd0_ready = ready0;
  assign upd1_ready = ready1;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port0_target <= '0;
      port1_target <= '0;
      accepted     <= '0;
    end else begin
      port0_target <= hit0;
      port1_target <= hit1;
      accepted     <= {transfer1, transfer0};
    end
  end

  always_ff @(posedge clk) begin
    if (transfer0) begin
      port0_op      <= upd0_op;
      port0_addr    <= upd0_addr;
      port0_operand <= upd0_operand;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer1) begin
      port1_op      <= upd1_op;
      port1_addr    <= upd1_addr;
      port1_operand <= upd1_operand;
    end
  end

endmodule
