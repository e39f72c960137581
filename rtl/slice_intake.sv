// Request and refill-data intake with the hazard checks that decide each issue.
module slice_intake
  import pws_pkg::*;
#(
  parameter int FLIGHTS = 6,
  parameter int DEPTH   = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     sweep_active,

  // REQUEST PORT
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [1:0]               req_kind,
  input  logic [ADDR_W-1:0]        req_addr,
  input  logic [WORD_W-1:0]        req_operand,
  input  logic [1:0]               req_cond,
  input  logic [INDEX_W-1:0]       req_index,

  // REFILL DATA PORT
  input  logic                     rfd_valid,
  output logic                     rfd_ready,
  input  logic [ENTRY_W-1:0]       rfd_entry,
  input  logic [WORD_W-1:0]        rfd_data,

  // LINE OF THE REFILL ENTRY
  output logic [ENTRY_W-1:0]       lookup_entry,
  input  logic [SET_W-1:0]         lookup_set,
  input  logic [1:0]               lookup_way,
  input  logic [TAG_W-1:0]         lookup_tag,

  // REFETCH OF A PENDING SET
  input  logic                     refetch_valid,
  input  logic [SET_W-1:0]         refetch_set,
  output logic                     refetch_taken,

  // OPERATIONS IN FLIGHT
  input  logic [FLIGHTS-1:0]       flight_valid,
  input  logic [FLIGHTS-1:0]       flight_word,
  input  logic [FLIGHTS-1:0]       flight_exclusive,
  input  logic [FLIGHTS*SET_W-1:0] flight_set,
  input  logic [FLIGHTS*TAG_W-1:0] flight_tag,

  // ISSUE TO THE TAG READ
  input  logic                     issue_open,
  output logic                     issue_valid,
  output logic                     issue_update,
  output logic                     issue_add,
  output logic                     issue_arm,
  output logic                     issue_refill,
  output logic                     issue_refetch,
  output logic [SET_W-1:0]         issue_set,
  output logic [TAG_W-1:0]         issue_tag,
  output logic [WORD_W-1:0]        issue_operand,
  output logic [1:0]               issue_cond,
  output logic [INDEX_W-1:0]       issue_index,
  output logic [ENTRY_W-1:0]       issue_entry,
  output logic [1:0]               issue_way,
  output logic                     issue_forward,

  output logic                     busy
);

  localparam logic [1:0] KIND_REFILL = 2'd3;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  // PORT REGISTERS
  logic                 req_held;
  logic [1:0]           req_held_kind;
  logic [ADDR_W-1:0]    req_held_addr;
  logic [WORD_W-1:0]    req_held_operand;
  logic [1:0]           req_held_cond;
  logic [INDEX_W-1:0]   req_held_index;
  logic                 rfd_held;
  logic [ENTRY_W-1:0]   rfd_held_entry;
  logic [WORD_W-1:0]    rfd_held_data;
  logic                 req_accept;
  logic                 rfd_accept;

  assign req_accept = req_valid & req_ready;
  assign rfd_accept = rfd_valid & rfd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_held <= 1'b0;
      rfd_held <= 1'b0;
    end else begin
      req_held <= req_accept;
      rfd_held <= rfd_accept;
    end
  end

  // The payload is taken whenever ready is high, so that the inputs feed
  // no enable. req_held tells whether it was a transfer.
  always_ff @(posedge clk) begin
    if (req_ready) begin
      req_held_kind    <= req_kind;
      req_held_addr    <= req_addr;
      req_held_operand <= req_operand;
      req_held_cond    <= req_cond;
      req_held_index   <= req_index;
    end
    if (rfd_ready) begin
      rfd_held_entry <= rfd_entry;
      rfd_held_data  <= rfd_data;
    end
  end

  assign lookup_entry = rfd_held_entry;

  // REQUEST QUEUE
  // Refill data is written ahead of a request held in the same cycle,
  // because the column sends it only after every earlier request.
  logic [1:0]           queue_kind    [DEPTH];
  logic [SET_W-1:0]     queue_set     [DEPTH];
  logic [TAG_W-1:0]     queue_tag     [DEPTH];
  logic [WORD_W-1:0]    queue_operand [DEPTH];
  logic [1:0]           queue_cond    [DEPTH];
  logic [INDEX_W-1:0]   queue_index   [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic [POINTER_W-1:0] request_slot;
  logic                 pop;

  logic [SET_W-1:0]     req_held_set;
  logic [INDEX_W-1:0]   refill_index;

  assign req_held_set = set_of(req_held_addr);
  assign request_slot = write_pointer + POINTER_W'(rfd_held);
  assign refill_index = {{(INDEX_W - ENTRY_W - 2){1'b0}}, lookup_way, rfd_held_entry};

  always_ff @(posedge clk) begin
    if (rfd_held) begin
      queue_kind[write_pointer]    <= KIND_REFILL;
      queue_set[write_pointer]     <= lookup_set;
      queue_tag[write_pointer]     <= lookup_tag;
      queue_operand[write_pointer] <= rfd_held_data;
      queue_cond[write_pointer]    <= 2'd0;
      queue_index[write_pointer]   <= refill_index;
    end
    if (req_held) begin
      queue_kind[request_slot]    <= req_held_kind;
      queue_set[request_slot]     <= req_held_set;
      queue_tag[request_slot]     <= tag_of(req_held_addr);
      queue_operand[request_slot] <= req_held_operand;
      queue_cond[request_slot]    <= req_held_cond;
      queue_index[request_slot]   <= req_held_index;
    end
  end

  assign count_next = count + COUNT_W'(rfd_held) + COUNT_W'(req_held) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(rfd_held) + POINTER_W'(req_held);
      read_pointer  <= read_pointer + POINTER_W'(pop);
      count         <= count_next;
    end
  end

  // READY
  // Ready is a register, so it leaves room for the transfers of this cycle
  // and for one more from each port in the cycle it falls. The valid inputs
  // only choose among limits worked out without them.
  logic [COUNT_W:0] count_wide;
  logic             room_none;
  logic             room_one;
  logic             room_two;
  logic             ready_next;

  assign count_wide = (COUNT_W + 1)'(count_next);
  assign room_none  = count_wide <= (COUNT_W + 1)'(DEPTH - 2);
  assign room_one   = count_wide <= (COUNT_W + 1)'(DEPTH - 3);
  assign room_two   = count_wide <= (COUNT_W + 1)'(DEPTH - 4);

  always_comb begin
    case ({req_accept, rfd_accept})
      2'b00:   ready_next = room_none;
      2'b11:   ready_next = room_two;
      default: ready_next = room_one;
    endcase
    ready_next = ready_next && !sweep_active;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      rfd_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
      rfd_ready <= ready_next;
    end
  end

  // HEAD OF THE QUEUE
  logic                 head_valid;
  logic [1:0]           head_kind;
  logic [SET_W-1:0]     head_set;
  logic [TAG_W-1:0]     head_tag;
  logic                 head_exclusive;
  logic                 head_word;

  assign head_valid     = count != '0;
  assign head_kind      = queue_kind[read_pointer];
  assign head_set       = queue_set[read_pointer];
  assign head_tag       = queue_tag[read_pointer];
  assign head_exclusive = head_kind == KIND_ARM;
  assign head_word      = !head_exclusive;

  // HAZARDS
  // An arm holds its whole set: it waits for the set to drain, and nothing
  // else enters the set until it has been evaluated. Other operations wait
  // for an earlier operation on their word unless it is the one issued just
  // before them, whose value, state and wait they take by forwarding. Tag
  // writes still waiting for the port are read through, so they hold
  // nothing back.
  logic                 last_valid;
  logic                 last_word;
  logic [SET_W-1:0]     last_set;
  logic [TAG_W-1:0]     last_tag;
  logic [FLIGHTS-1:0]   head_same_set;
  logic [FLIGHTS-1:0]   head_same_word;
  logic [FLIGHTS-1:0]   refetch_same_set;
  logic                 head_forward;
  logic                 head_blocked;
  logic                 refetch_ready;
  logic                 head_ready;

  always_comb begin
    for (int flight = 0; flight < FLIGHTS; flight++) begin
      head_same_set[flight]    = flight_valid[flight] && flight_set[flight*SET_W +: SET_W] == head_set;
      head_same_word[flight]   = head_same_set[flight] && flight_word[flight] && flight_tag[flight*TAG_W +: TAG_W] == head_tag;
      refetch_same_set[flight] = flight_valid[flight] && flight_set[flight*SET_W +: SET_W] == refetch_set;
    end
  end

  assign head_forward = head_word && last_valid && last_word && last_set == head_set && last_tag == head_tag;

  always_comb begin
    if (head_exclusive) begin
      head_blocked = |head_same_set;
    end else begin
      head_blocked = |(head_same_set & flight_exclusive) || (|head_same_word && !head_forward);
    end
  end

  // A refetch waiting for its set keeps new operations out of that set, so
  // that the set drains.
  assign refetch_ready = refetch_valid && !(|refetch_same_set);
  assign head_ready    = head_valid && !head_blocked && !(refetch_valid && refetch_set == head_set);

  // ISSUE
  assign issue_valid   = issue_open && (refetch_ready || head_ready);
  assign refetch_taken = issue_open && refetch_ready;
  assign pop           = issue_open && !refetch_ready && head_ready;

  always_comb begin
    if (refetch_ready) begin
      issue_update  = 1'b0;
      issue_add     = 1'b0;
      issue_arm     = 1'b0;
      issue_refill  = 1'b0;
      issue_refetch = 1'b1;
      issue_set     = refetch_set;
      issue_forward = 1'b0;
    end else begin
      issue_update  = head_kind == KIND_SET || head_kind == KIND_ADD;
      issue_add     = head_kind == KIND_ADD;
      issue_arm     = head_kind == KIND_ARM;
      issue_refill  = head_kind == KIND_REFILL;
      issue_refetch = 1'b0;
      issue_set     = head_set;
      issue_forward = head_forward;
    end
  end

  assign issue_tag     = head_tag;
  assign issue_operand = queue_operand[read_pointer];
  assign issue_cond    = queue_cond[read_pointer];
  assign issue_index   = queue_index[read_pointer];
  assign issue_entry   = queue_index[read_pointer][ENTRY_W-1:0];
  assign issue_way     = queue_index[read_pointer][ENTRY_W +: 2];

  // LAST ISSUED WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (issue_valid) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      last_word <= issue_update || issue_refill;
      last_set  <= issue_set;
      last_tag  <= issue_tag;
    end
  end

  assign busy = req_held || rfd_held || head_valid;

endmodule
