module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] mem [256];

  // An unknown address or write enable spoils the whole array, as in the
  // cell's own model, and an unknown enable spoils the read data.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
        foreach (mem[row]) mem[row] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in) mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
