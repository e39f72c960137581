module pws_slice(clk, req_valid, scan_in, scan_out);
  input clk;
  input req_valid;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire clk;
  wire req_valid;
  wire [0:0] scan_in;
  wire [0:0] scan_out;
  fakeram_256x64 u_tag_ram (
    .clk(clk)
  );
  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D(req_valid)
  );
  DFFHQNx1_ASAP7_75t_R u_scan (
    .CLK(clk),
    .D(req_valid)
  );
endmodule
