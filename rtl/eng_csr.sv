// Control and status registers and event counters, in the core clock domain.
module eng_csr
  import pws_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        core_ready,

  // REQUESTS FROM THE AXI DOMAIN
  input  logic                        request,
  input  logic                        request_write,
  input  logic [9:0]                  request_word,    // byte offset [11:2]
  input  logic [31:0]                 request_wdata,
  input  logic [3:0]                  request_wstrb,
  output logic                        done,
  output logic [31:0]                 read_data,

  // STATUS AND EVENTS
  input  logic [NUM_SLICES-1:0]       slice_idle,
  input  logic [NUM_SLICES-1:0][6:0]  slice_events,    // snoop_hit down to update_hit
  input  logic [1:0]                  update_accepted,
  input  logic                        arm_accepted,
  input  logic                        snp_accepted,

  // CONFIGURATION
  output logic                        cfg_gate_enable,
  output logic [1:0]                  cfg_retry_limit
);

  localparam logic [31:0] ID_VALUE = 32'h5057_5331;
  localparam int COUNTERS = 10;

  // word offsets
  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CTRL    = 10'h001;
  localparam logic [9:0] WORD_STATUS  = 10'h002;
  localparam logic [9:0] WORD_COUNTER = 10'h004;

  logic                    execute;
  logic                    write_enable;
  logic [9:0]              word;
  logic [COUNTERS-1:0]     counter_write;
  logic [1:0]              update_events;
  logic                    arm_event;
  logic                    snoop_event;
  logic [3:0]              slice_sum [7];              // update_hit up to snoop_hit
  logic [3:0]              increment [COUNTERS];
  logic [31:0]             counter   [COUNTERS];
  logic [32:0]             counter_sum [COUNTERS];
  logic [31:0]             counter_next [COUNTERS];
  logic [31:0]             status;
  logic [31:0]             read_value;

  // REQUEST DECODE
  // The AXI side holds the request and its fields until done rises.
  assign execute      = request & ~done & core_ready;
  assign write_enable = execute & request_write & (request_wstrb != 4'd0);
  assign word         = request_word;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      counter_write[k] = write_enable & (word == WORD_COUNTER + 10'(k));
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_gate_enable <= 1'b1;
      cfg_retry_limit <= 2'd2;
    end else if (write_enable && (word == WORD_CTRL)) begin
      if (request_wstrb[0]) begin
        cfg_gate_enable <= request_wdata[0];
      end
      if (request_wstrb[1]) begin
        cfg_retry_limit <= request_wdata[9:8];
      end
    end
  end

  // EVENT INCREMENTS
  // Slice events are summed one cycle before they are added, to keep the
  // adders off the long wires from the columns.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      update_events <= '0;
      arm_event     <= 1'b0;
      snoop_event   <= 1'b0;
      for (int k = 0; k < 7; k++) begin
        slice_sum[k] <= '0;
      end
    end else begin
      update_events <= update_accepted;
      arm_event     <= arm_accepted;
      snoop_event   <= snp_accepted;
      for (int k = 0; k < 7; k++) begin
        slice_sum[k] <= event_sum(slice_events, 3'(k));
      end
    end
  end

  always_comb begin
    increment[0] = 4'(update_events[0]) + 4'(update_events[1]);
    for (int k = 1; k < 8; k++) begin
      increment[k] = slice_sum[k - 1];
    end
    increment[8] = 4'(arm_event);
    increment[9] = 4'(snoop_event);
  end

  // COUNTERS
  // A counter stops at all ones. A write loads the bytes that wstrb
  // selects, and an event in the cycle of the write is lost.
  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      counter_sum[k]  = {1'b0, counter[k]} + 33'(increment[k]);
      counter_next[k] = counter_sum[k][32] ? '1 : counter_sum[k][31:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (core_reset) begin
        counter[k] <= '0;
      end else if (counter_write[k]) begin
        for (int b = 0; b < 4; b++) begin
          if (request_wstrb[b]) begin
            counter[k][8*b +: 8] <= request_wdata[8*b +: 8];
          end
        end
      end else begin
        counter[k] <= counter_next[k];
      end
    end
  end

  // READ DATA
  assign status = {16'd0, slice_idle, 7'd0, core_ready};

  always_comb begin
    read_value = '0;
    if (word == WORD_ID) begin
      read_value = ID_VALUE;
    end else if (word == WORD_CTRL) begin
      read_value = {22'd0, cfg_retry_limit, 7'd0, cfg_gate_enable};
    end else if (word == WORD_STATUS) begin
      read_value = status;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (word == WORD_COUNTER + 10'(k)) begin
        read_value = counter[k];
      end
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done <= 1'b0;
    end else if (execute) begin
      done <= 1'b1;
    end else if (!request) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      read_data <= read_value;
    end
  end

  function automatic logic [3:0] event_sum(input logic [NUM_SLICES-1:0][6:0] events, input logic [2:0] bit_index);
    logic [3:0] sum;
    sum = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      sum = sum + 4'(events[s][bit_index]);
    end
    return sum;
  endfunction

endmodule
