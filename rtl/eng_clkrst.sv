// Reset synchronizers and the core reset state of the engine.
module eng_clkrst
  import pws_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_aclk,
  input  logic                  rst_n,
  input  logic                  axi_aresetn,
  input  logic [NUM_SLICES-1:0] slice_idle,      // column registers
  output logic                  reset_pending,   // core reset starts at the next edge
  output logic                  core_reset,
  output logic                  ready_lead,      // reset ends two edges later
  output logic                  ready_early,     // reset ends at the next edge
  output logic                  core_ready,
  output logic                  axi_reset
);

  // The count only has to outlast the round trip of the slices' reset and
  // idle registers, so that an idle seen from before the reset is never taken
  // for the end of the sweep.
  localparam logic [4:0] SETTLE_CYCLES = 5'd16;

  logic       core_reset_sync_n;
  logic       axi_reset_sync_n;
  logic [4:0] settle_count;
  logic       settle_done;

  // SYNCHRONIZERS
  sync_bit u_sync_core (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_sync_n)
  );

  sync_bit u_sync_axi (
    .clk      (axi_aclk),
    .async_in (axi_aresetn),
    .sync_out (axi_reset_sync_n)
  );

  assign reset_pending = ~core_reset_sync_n;
  assign axi_reset     = ~axi_reset_sync_n;

  // CORE RESET
  always_ff @(posedge clk) begin
    core_reset <= reset_pending;
  end

  // SWEEP
  assign settle_done = (settle_count == SETTLE_CYCLES);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle_count <= '0;
    end else if (!settle_done) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // READY
  // The end of the reset is known two cycles ahead, which lets the AXI
  // domain open its readies at the first AXI edge after the core readies
  // rise, in either phase of axi_aclk.
  always_ff @(posedge clk) begin
    if (reset_pending || core_reset) begin
      ready_lead <= 1'b0;
    end else if (settle_done && (&slice_idle)) begin
      ready_lead <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pending) begin
      ready_early <= 1'b0;
    end else begin
      ready_early <= ready_lead;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pending) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ready_early;
    end
  end

endmodule
