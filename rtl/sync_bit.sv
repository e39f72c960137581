// Two-stage synchronizer for a level that is asynchronous to clk.
module sync_bit (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first  <= async_in;
    stage_second <= stage_first;
  end

  assign sync_out = stage_second;

endmodule
