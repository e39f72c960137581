// Request queue, arm place and refill place of one slice, kept in port acceptance order.
module eng_request_queue
  import pws_pkg::*;
#(
  parameter int DEPTH_LOG2 = 3                      // 2**DEPTH_LOG2 update entries
) (
  input  logic                 clk,
  input  logic                 core_reset,

  // PORT REGISTERS, WRITTEN IN PORT ORDER
  input  logic                 upd0_write,
  input  logic                 upd0_op,
  input  logic [ADDR_W-1:0]    upd0_addr,
  input  logic [WORD_W-1:0]    upd0_operand,
  input  logic                 upd1_write,
  input  logic                 upd1_op,
  input  logic [ADDR_W-1:0]    upd1_addr,
  input  logic [WORD_W-1:0]    upd1_operand,
  input  logic                 arm_write,
  input  logic [ADDR_W-1:0]    arm_addr,
  input  logic [1:0]           arm_cond,
  input  logic [WORD_W-1:0]    arm_operand,
  input  logic [INDEX_W-1:0]   arm_index,
  input  logic                 rfd_write,
  input  logic [ENTRY_W-1:0]   rfd_entry,
  input  logic [WORD_W-1:0]    rfd_data,

  // SLICE REQUEST PORT
  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [1:0]           req_kind,
  output logic [ADDR_W-1:0]    req_addr,
  output logic [WORD_W-1:0]    req_operand,
  output logic [1:0]           req_cond,
  output logic [INDEX_W-1:0]   req_index,

  // SLICE REFILL DATA PORT
  output logic                 slice_rfd_valid,
  input  logic                 slice_rfd_ready,
  output logic [ENTRY_W-1:0]   slice_rfd_entry,
  output logic [WORD_W-1:0]    slice_rfd_data,

  // CREDIT RETURNS
  output logic                 upd_return,
  output logic                 arm_return,
  output logic                 rfd_return
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;            // one wrap bit

  // update entries
  logic                  entry_op      [DEPTH];
  logic [ADDR_W-1:0]     entry_addr    [DEPTH];
  logic [WORD_W-1:0]     entry_operand [DEPTH];
  logic [PTR_W-1:0]      write_ptr;
  logic [PTR_W-1:0]      read_ptr;
  logic [PTR_W-1:0]      upd1_ptr;
  logic [PTR_W-1:0]      write_ptr_next;
  logic [DEPTH-1:0]      select_upd0;
  logic [DEPTH-1:0]      select_upd1;
  logic [DEPTH_LOG2-1:0] head;
  logic                  queue_valid;
  logic                  queue_pop;

  // arm place
  logic                  arm_held;
  logic [PTR_W-1:0]      arm_fence;
  logic                  arm_at_fence;
  logic                  arm_go;
  logic                  arm_pop;

  // refill place
  logic                  rfd_held;
  logic [PTR_W-1:0]      rfd_fence;
  logic                  rfd_at_fence;
  logic                  rfd_go;
  logic                  rfd_pop;
  logic                  arm_first;                  // the held arm came before the held refill word

  // UPDATE ENTRIES
  assign upd1_ptr       = write_ptr + PTR_W'(upd0_write);
  assign write_ptr_next = upd1_ptr + PTR_W'(upd1_write);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      select_upd0[i] = upd0_write & (write_ptr[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i));
      select_upd1[i] = upd1_write & (upd1_ptr[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (select_upd0[i] || select_upd1[i]) begin
        entry_op[i]      <= select_upd0[i] ? upd0_op : upd1_op;
        entry_addr[i]    <= select_upd0[i] ? upd0_addr : upd1_addr;
        entry_operand[i] <= select_upd0[i] ? upd0_operand : upd1_operand;
      end
    end
  end

  // ARM AND REFILL PLACES
  // A held arm or refill word records the write pointer after the updates
  // accepted with it or before it. It goes to the slice when the read
  // pointer reaches that fence, and updates behind the fence wait until it
  // has gone. Within a cycle the arm counts as earlier than the refill word.
  // The east port registers keep the arm and the refill word unchanged until
  // their place is free again, so only the fences are held here.
  always_ff @(posedge clk) begin
    if (arm_write) begin
      arm_fence <= write_ptr_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rfd_write) begin
      rfd_fence <= write_ptr_next;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_write && rfd_write) begin
      arm_first <= 1'b1;
    end else if (arm_write) begin
      arm_first <= ~(rfd_held & ~rfd_pop);
    end else if (rfd_write) begin
      arm_first <= arm_held & ~arm_pop;
    end
  end

  assign arm_at_fence = arm_held && (arm_fence == read_ptr);
  assign rfd_at_fence = rfd_held && (rfd_fence == read_ptr);
  assign arm_go       = arm_at_fence & ~(rfd_at_fence & ~arm_first);
  assign rfd_go       = rfd_at_fence & ~(arm_at_fence & arm_first);

  // SLICE PORTS
  assign head            = read_ptr[DEPTH_LOG2-1:0];
  assign queue_valid     = (write_ptr != read_ptr) && !arm_at_fence && !rfd_at_fence;
  assign req_valid       = arm_go | queue_valid;
  assign req_kind        = arm_go ? KIND_ARM : {1'b0, entry_op[head]};
  assign req_addr        = arm_go ? arm_addr : entry_addr[head];
  assign req_operand     = arm_go ? arm_operand : entry_operand[head];
  assign req_cond        = arm_cond;
  assign req_index       = arm_index;
  assign queue_pop       = queue_valid & req_ready;
  assign arm_pop         = arm_go & req_ready;

  assign slice_rfd_valid = rfd_go;
  assign slice_rfd_entry = rfd_entry;
  assign slice_rfd_data  = rfd_data;
  assign rfd_pop         = rfd_go & slice_rfd_ready;

  // POINTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      arm_held  <= 1'b0;
      rfd_held  <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      read_ptr  <= read_ptr + PTR_W'(queue_pop);
      arm_held  <= arm_write | (arm_held & ~arm_pop);
      rfd_held  <= rfd_write | (rfd_held & ~rfd_pop);
    end
  end

  // CREDIT RETURNS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      upd_return <= 1'b0;
      arm_return <= 1'b0;
      rfd_return <= 1'b0;
    end else begin
      upd_return <= queue_pop;
      arm_return <= arm_pop;
      rfd_return <= rfd_pop;
    end
  end

endmodule
