// Data memories with the data read, the add-and-forward loop and the write-back.
module slice_atomic
  import pws_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // FROM THE TAG COMPARE
  output logic                  in_accept,
  input  logic                  in_valid,
  input  logic                  in_update,
  input  logic                  in_add,
  input  logic                  in_arm,
  input  logic                  in_refill,
  input  logic                  in_refetch,
  input  logic [SET_W-1:0]      in_set,
  input  logic [TAG_W-1:0]      in_tag,
  input  logic [WORD_W-1:0]     in_operand,
  input  logic [1:0]            in_cond,
  input  logic [INDEX_W-1:0]    in_index,
  input  logic [ENTRY_W-1:0]    in_entry,
  input  logic [1:0]            in_way,
  input  logic                  in_hit,
  input  logic                  in_set_full,
  input  logic                  in_more,
  input  logic                  in_forward,
  input  logic                  in_read,
  input  logic                  in_writer,
  input  logic [1:0]            in_line_state,
  input  logic [1:0]            in_line_cond,
  input  logic                  in_line_armed,
  input  logic [INDEX_W-1:0]    in_line_index,

  // SNOOP CHANGES TO LINE COPIES
  input  logic                  patch_valid,
  input  logic [SET_W-1:0]      patch_set,
  input  logic [1:0]            patch_way,
  input  logic [1:0]            patch_state,

  // TO THE WAIT EVALUATOR: THE OPERATION IN THE ADD STAGE
  output logic                  add_valid,
  output logic                  add_update,
  output logic                  add_arm,
  output logic                  add_refill,
  output logic                  add_refetch,
  output logic [SET_W-1:0]      add_set,
  output logic [TAG_W-1:0]      add_tag,
  output logic [1:0]            add_cond,
  output logic [INDEX_W-1:0]    add_index,
  output logic [ENTRY_W-1:0]    add_entry,
  output logic [1:0]            add_way,
  output logic                  add_hit,
  output logic                  add_set_full,
  output logic                  add_more,
  output logic                  add_forward,
  output logic [1:0]            add_line_state,
  output logic [1:0]            add_line_cond,
  output logic                  add_line_armed,
  output logic [INDEX_W-1:0]    add_line_index,

  // RESULT OF THE ADD STAGE, ALIGNED WITH THE EVALUATION STAGE
  output logic [WORD_W-1:0]     result_value,
  output logic [WORD_W-1:0]     result_wait_operand,

  output logic                  merge,

  // OPERATIONS IN FLIGHT: DATA READ, DATA REGISTER AND ADD
  output logic [2:0]            flight_valid,
  output logic [2:0]            flight_word,
  output logic [2:0]            flight_exclusive,
  output logic [3*SET_W-1:0]    flight_set,
  output logic [3*TAG_W-1:0]    flight_tag,

  output logic                  busy
);

  function automatic logic [1:0] patched(
    input logic [1:0]       state,
    input logic [SET_W-1:0] set,
    input logic [1:0]       way,
    input logic             change,
    input logic [SET_W-1:0] change_set,
    input logic [1:0]       change_way,
    input logic [1:0]       change_state
  );
    if (change && set == change_set && way == change_way && state == LINE_VALID) begin
      return change_state;
    end
    return state;
  endfunction

  // DATA READ STAGE
  logic                  read_valid;
  logic                  read_update;
  logic                  read_add;
  logic                  read_arm;
  logic                  read_refill;
  logic                  read_refetch;
  logic [SET_W-1:0]      read_set;
  logic [TAG_W-1:0]      read_tag;
  logic [WORD_W-1:0]     read_operand;
  logic [1:0]            read_cond;
  logic [INDEX_W-1:0]    read_index;
  logic [ENTRY_W-1:0]    read_entry;
  logic [1:0]            read_way;
  logic                  read_hit;
  logic                  read_set_full;
  logic                  read_more;
  logic                  read_forward;
  logic                  read_read;
  logic                  read_writer;
  logic [1:0]            read_line_state;
  logic [1:0]            read_line_cond;
  logic                  read_line_armed;
  logic [INDEX_W-1:0]    read_line_index;
  logic                  read_collides;
  logic                  read_moves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (in_accept) begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept && in_valid) begin
      read_update     <= in_update;
      read_add        <= in_add;
      read_arm        <= in_arm;
      read_refill     <= in_refill;
      read_refetch    <= in_refetch;
      read_set        <= in_set;
      read_tag        <= in_tag;
      read_operand    <= in_operand;
      read_cond       <= in_cond;
      read_index      <= in_index;
      read_entry      <= in_entry;
      read_way        <= in_way;
      read_hit        <= in_hit;
      read_set_full   <= in_set_full;
      read_more       <= in_more;
      read_forward    <= in_forward;
      read_read       <= in_read;
      read_writer     <= in_writer;
      read_line_state <= in_line_state;
      read_line_cond  <= in_line_cond;
      read_line_armed <= in_line_armed;
      read_line_index <= in_line_index;
    end else begin
      read_line_state <= patched(read_line_state, read_set, read_way, patch_valid, patch_set, patch_way, patch_state);
      read_more       <= read_more || (patch_valid && patch_set == read_set && patch_state == LINE_FILLING);
    end
  end

  // DATA REGISTER STAGE
  logic                  data_valid;
  logic                  data_update;
  logic                  data_add;
  logic                  data_arm;
  logic                  data_refill;
  logic                  data_refetch;
  logic [SET_W-1:0]      data_set;
  logic [TAG_W-1:0]      data_tag;
  logic [WORD_W-1:0]     data_operand;
  logic [1:0]            data_cond;
  logic [INDEX_W-1:0]    data_index;
  logic [ENTRY_W-1:0]    data_entry;
  logic [1:0]            data_way;
  logic                  data_hit;
  logic                  data_set_full;
  logic                  data_more;
  logic                  data_forward;
  logic                  data_read;
  logic                  data_writer;
  logic [1:0]            data_line_state;
  logic [1:0]            data_line_cond;
  logic                  data_line_armed;
  logic [INDEX_W-1:0]    data_line_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_moves;
    end
  end

  always_ff @(posedge clk) begin
    if (read_moves) begin
      data_update     <= read_update;
      data_add        <= read_add;
      data_arm        <= read_arm;
      data_refill     <= read_refill;
      data_refetch    <= read_refetch;
      data_set        <= read_set;
      data_tag        <= read_tag;
      data_operand    <= read_operand;
      data_cond       <= read_cond;
      data_index      <= read_index;
      data_entry      <= read_entry;
      data_way        <= read_way;
      data_hit        <= read_hit;
      data_set_full   <= read_set_full;
      data_more       <= read_more || (patch_valid && patch_set == read_set && patch_state == LINE_FILLING);
      data_forward    <= read_forward;
      data_read       <= read_read;
      data_writer     <= read_writer;
      data_line_state <= patched(read_line_state, read_set, read_way, patch_valid, patch_set, patch_way, patch_state);
      data_line_cond  <= read_line_cond;
      data_line_armed <= read_line_armed;
      data_line_index <= read_line_index;
    end
  end

  // ADD STAGE
  // The read data is registered here straight after the memory.
  logic [WORD_W-1:0]     add_operand;
  logic                  add_add;
  logic                  add_writer;
  logic                  add_owed;
  logic [WORD_W-1:0]     stored_value;
  logic [WORD_W-1:0]     stored_wait_operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      add_update     <= data_update;
      add_add        <= data_add;
      add_arm        <= data_arm;
      add_refill     <= data_refill;
      add_refetch    <= data_refetch;
      add_set        <= data_set;
      add_tag        <= data_tag;
      add_operand    <= data_operand;
      add_cond       <= data_cond;
      add_index      <= data_index;
      add_entry      <= data_entry;
      add_way        <= data_way;
      add_hit        <= data_hit;
      add_set_full   <= data_set_full;
      add_more       <= data_more || (patch_valid && patch_set == data_set && patch_state == LINE_FILLING);
      add_forward    <= data_forward;
      add_writer     <= data_writer;
      add_line_state <= patched(data_line_state, data_set, data_way, patch_valid, patch_set, patch_way, patch_state);
      add_line_cond  <= data_line_cond;
      add_line_armed <= data_line_armed;
      add_line_index <= data_line_index;
    end
  end

  // DATA MEMORIES
  logic [NUM_WAYS-1:0]   ram_enable;
  logic [NUM_WAYS-1:0]   ram_write;
  logic [SET_W-1:0]      ram_address [NUM_WAYS];
  logic [127:0]          ram_read_data [NUM_WAYS];
  logic [127:0]          ram_write_data;

  data_ram u_data_ram_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[0])
  );

  data_ram u_data_ram_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[1])
  );

  data_ram u_data_ram_2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[2])
  );

  data_ram u_data_ram_3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[3])
  );

  always_ff @(posedge clk) begin
    if (data_valid && data_read) begin
      stored_value        <= ram_read_data[data_way][WORD_W-1:0];
      stored_wait_operand <= ram_read_data[data_way][2*WORD_W-1:WORD_W];
    end
  end

  // ADD AND FORWARD
  // The loop from the result register back to itself is the critical path:
  // an add that follows an update of its own word takes the result of the
  // cycle before in place of the stale memory word. Each source has its own
  // adder, so that the forwarding choice is made after the add.
  logic [WORD_W-1:0]     forward_sum;
  logic [WORD_W-1:0]     stored_sum;
  logic [WORD_W-1:0]     next_value;
  logic [WORD_W-1:0]     next_wait_operand;

  assign forward_sum = result_value + add_operand;
  assign stored_sum  = stored_value + add_operand;

  always_comb begin
    if (add_add) begin
      next_value = add_forward ? forward_sum : stored_sum;
    end else if (add_update || add_refill) begin
      next_value = add_operand;
    end else begin
      next_value = add_forward ? result_value : stored_value;
    end
  end

  always_comb begin
    if (add_arm) begin
      next_wait_operand = add_operand;
    end else if (add_forward) begin
      next_wait_operand = result_wait_operand;
    end else begin
      next_wait_operand = stored_wait_operand;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid && !add_refetch) begin
      result_value        <= next_value;
      result_wait_operand <= next_wait_operand;
    end
  end

  assign merge = add_valid && add_add && add_forward;

  // WRITE-BACK
  // A run of updates to one word writes once, at its end: an operation
  // whose successor forwards from it leaves the write to the successor.
  logic                  defer;
  logic                  add_write;

  assign defer     = data_valid && data_forward;
  assign add_write = add_valid && (add_writer || add_owed) && !defer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_owed <= 1'b0;
    end else begin
      add_owed <= add_valid && (add_writer || add_owed) && defer;
    end
  end

  // A read and a write of one way cannot share its port, so the read waits.
  assign read_collides = read_valid && read_read && add_write && read_way == add_way;
  assign read_moves    = read_valid && !read_collides;
  assign in_accept     = !read_valid || read_moves;

  assign ram_write_data = {next_wait_operand, next_value};

  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      ram_write[way]   = add_write && add_way == 2'(way);
      ram_enable[way]  = ram_write[way] || (read_moves && read_read && read_way == 2'(way));
      ram_address[way] = ram_write[way] ? add_set : read_set;
    end
  end

  // OPERATIONS IN FLIGHT
  always_comb begin
    flight_valid     = {add_valid, data_valid, read_valid};
    flight_word      = {add_update || add_arm || add_refill, data_update || data_arm || data_refill,
                        read_update || read_arm || read_refill};
    flight_exclusive = {add_arm || add_refetch, data_arm || data_refetch, read_arm || read_refetch};
    flight_set       = {add_set, data_set, read_set};
    flight_tag       = {add_tag, data_tag, read_tag};
  end

  assign busy = read_valid || data_valid || add_valid;

endmodule
