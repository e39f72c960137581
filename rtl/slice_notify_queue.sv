// Notification queue in front of the notification port.
module slice_notify_queue
  import pws_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // UP TO TWO A CYCLE, THE FIRST ONE FIRST
  input  logic                   first_valid,
  input  logic [INDEX_W-1:0]     first_index,
  input  logic [1:0]             first_status,
  input  logic                   second_valid,
  input  logic [INDEX_W-1:0]     second_index,
  input  logic [1:0]             second_status,
  input  logic [NTF_VALUE_W-1:0] second_value,
  output logic [3:0]             count,
  output logic                   taken,

  // NOTIFICATION PORT
  output logic                   ntf_valid,
  input  logic                   ntf_ready,
  output logic [INDEX_W-1:0]     ntf_index,
  output logic [1:0]             ntf_status,
  output logic [NTF_VALUE_W-1:0] ntf_value,

  output logic                   busy
);

  localparam int POINTER_W = $clog2(DEPTH);

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // QUEUE
  logic [INDEX_W-1:0]     queue_index  [DEPTH];
  logic [1:0]             queue_status [DEPTH];
  logic [NTF_VALUE_W-1:0] queue_value  [DEPTH];
  logic [POINTER_W-1:0]   write_pointer;
  logic [POINTER_W-1:0]   second_pointer;
  logic [POINTER_W-1:0]   read_pointer;
  logic                   pop;

  assign second_pointer = first_valid ? advance(write_pointer) : write_pointer;

  always_ff @(posedge clk) begin
    if (first_valid) begin
      queue_index[write_pointer]  <= first_index;
      queue_status[write_pointer] <= first_status;
      queue_value[write_pointer]  <= '0;
    end
    if (second_valid) begin
      queue_index[second_pointer]  <= second_index;
      queue_status[second_pointer] <= second_status;
      queue_value[second_pointer]  <= second_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (second_valid) begin
        write_pointer <= advance(second_pointer);
      end else if (first_valid) begin
        write_pointer <= second_pointer;
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + 4'(first_valid) + 4'(second_valid) - 4'(pop);
    end
  end

  assign taken = pop;

  // PORT REGISTER
  // ntf_ready only enables the port register and the queue read.
  assign pop = count != '0 && (!ntf_valid || ntf_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntf_valid <= 1'b0;
    end else if (!ntf_valid || ntf_ready) begin
      ntf_valid <= count != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (pop && read_pointer == POINTER_W'(slot)) begin
        ntf_index  <= queue_index[slot];
        ntf_status <= queue_status[slot];
        ntf_value  <= queue_value[slot];
      end
    end
  end

  assign busy = ntf_valid || count != '0;

endmodule
