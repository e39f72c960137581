// One register stage of an arbitrated chain, taking its inputs in round-robin turn.
module eng_chain_stage #(
  parameter int INPUTS = 3,
  parameter int WIDTH  = 64
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic [INPUTS-1:0]            in_valid,
  output logic [INPUTS-1:0]            in_ready,
  input  logic [INPUTS-1:0][WIDTH-1:0] in_data,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data
);

  logic [INPUTS-1:0] grant;
  logic              take;
  logic [WIDTH-1:0]  take_data;
  logic              spare_valid;
  logic [WIDTH-1:0]  spare_data;
  logic              out_free;

  // ROUND-ROBIN CHOICE
  // The lowest waiting input behind the one served last wins, else the
  // lowest waiting input.
  if (INPUTS == 1) begin : gen_single
    assign grant = in_valid;
  end else begin : gen_round_robin
    logic [INPUTS-1:0] after_last;   // inputs behind the one served last
    logic [INPUTS-1:0] waiting_after;
    logic [INPUTS-1:0] candidates;

    assign waiting_after = in_valid & after_last;
    assign candidates    = (waiting_after != '0) ? waiting_after : in_valid;
    assign grant         = candidates & (~candidates + 1'b1);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        after_last <= '1;
      end else if (take) begin
        after_last <= ~((grant << 1) - 1'b1);
      end
    end
  end

  assign in_ready = spare_valid ? '0 : grant;
  assign take     = |in_ready;

  always_comb begin
    take_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      take_data = take_data | (in_data[i] & {WIDTH{grant[i]}});
    end
  end

  // OUTPUT AND SPARE REGISTERS
  // The spare register takes the one word that arrives while the output
  // waits, so the ready offered upstream never depends on the stages further
  // east and the chain has no ready path longer than one stage.
  assign out_free = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid   <= spare_valid | take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && spare_valid) begin
      out_data <= spare_data;
    end else if (out_free && take) begin
      out_data <= take_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && take) begin
      spare_data <= take_data;
    end
  end

endmodule
