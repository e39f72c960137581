// Reset generation of refill ids, stepped once at the start of every core reset.
module eng_generation
  import pws_pkg::*;
(
  input  logic             clk,
  input  logic             step,
  output logic [GEN_W-1:0] generation
);

  // Left out of every reset: any power-up value serves, since only a change
  // across a reset matters.
  always_ff @(posedge clk) begin
    if (step) begin
      generation <= generation + GEN_W'(1);
    end
  end

endmodule
