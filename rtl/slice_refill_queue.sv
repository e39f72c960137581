// Refill entries, the pending refetch vector and the refill request port.
module slice_refill_queue
  import pws_pkg::*;
#(
  parameter int REFILL_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // FROM THE EVALUATION STAGE
  input  logic [SET_W-1:0]      line_set,
  input  logic [1:0]            line_way,
  input  logic                  alloc_valid,
  input  logic [SET_W-1:0]      alloc_set,
  input  logic [1:0]            alloc_way,
  input  logic [TAG_W-1:0]      alloc_tag,
  input  logic                  free_valid,
  input  logic                  reissue_valid,
  input  logic [1:0]            reissue_count,
  input  logic                  mark_valid,
  input  logic                  pending_set,
  input  logic                  pending_clear,
  input  logic                  refetch_done,
  input  logic [ENTRY_W-1:0]    query_entry,
  output logic                  query_raced,
  output logic [1:0]            query_count,
  output logic                  entry_free,

  // FROM THE SNOOP STAGES
  input  logic [SET_W-1:0]      gather_set,
  input  logic                  snoop_filling,
  input  logic                  snoop_pending,
  input  logic [SET_W-1:0]      snoop_set,
  input  logic [1:0]            snoop_way,

  // FROM THE TAG COMPARE
  input  logic [SET_W-1:0]      cover_set,
  output logic [NUM_WAYS-1:0]   cover_ways,

  // LINE OF ARRIVING REFILL DATA
  input  logic [ENTRY_W-1:0]    lookup_entry,
  output logic [SET_W-1:0]      lookup_set,
  output logic [1:0]            lookup_way,
  output logic [TAG_W-1:0]      lookup_tag,

  // REFETCH OF A PENDING SET
  output logic                  refetch_valid,
  output logic [SET_W-1:0]      refetch_set,
  input  logic                  refetch_taken,

  // REFILL REQUEST PORT
  output logic                  rfq_valid,
  input  logic                  rfq_ready,
  output logic [ENTRY_W-1:0]    rfq_entry,
  output logic [ADDR_W-1:0]     rfq_addr,

  output logic                  busy
);

  // ENTRIES
  // An entry is sent once it is loaded into the port register. Only a sent
  // entry can be raced: a request still to leave will read host memory
  // after the update or the snoop that would mark it.
  logic [REFILL_DEPTH-1:0] entry_valid;
  logic [REFILL_DEPTH-1:0] entry_send;
  logic [REFILL_DEPTH-1:0] entry_raced;
  logic [SET_W-1:0]        entry_set   [REFILL_DEPTH];
  logic [1:0]              entry_way   [REFILL_DEPTH];
  logic [ADDR_W-1:0]       entry_addr  [REFILL_DEPTH];
  logic [1:0]              entry_count [REFILL_DEPTH];

  logic [REFILL_DEPTH-1:0] free_first;
  logic [REFILL_DEPTH-1:0] send_first;
  logic [ENTRY_W-1:0]      send_entry;
  logic [REFILL_DEPTH-1:0] mark;
  logic [REFILL_DEPTH-1:0] snoop_mark;
  logic [REFILL_DEPTH-1:0] sent;
  logic [REFILL_DEPTH-1:0] query_select;
  logic                    rfq_load;
  logic [ADDR_W-1:0]       alloc_addr;

  always_comb begin
    free_first = '0;
    send_first = '0;
    send_entry = '0;
    for (int entry = REFILL_DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
      if (entry_send[entry]) begin
        send_first = '0;
        send_first[entry] = 1'b1;
        send_entry = ENTRY_W'(entry);
      end
    end
  end

  // The set of every entry is compared with the snoop's a cycle ahead. An
  // entry that changes in between is not yet sent, so it is never marked.
  logic [REFILL_DEPTH-1:0] snoop_set_match;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REFILL_DEPTH; entry++) begin
      snoop_set_match[entry] <= entry_set[entry] == gather_set;
    end
  end

  always_comb begin
    cover_ways = '0;
    for (int entry = 0; entry < REFILL_DEPTH; entry++) begin
      sent[entry]         = entry_valid[entry] && !entry_send[entry];
      mark[entry]         = mark_valid && sent[entry] && entry_set[entry] == line_set && entry_way[entry] == line_way;
      snoop_mark[entry]   = snoop_filling && sent[entry] && snoop_set_match[entry] && entry_way[entry] == snoop_way;
      query_select[entry] = query_entry == ENTRY_W'(entry);
      if (entry_valid[entry] && entry_set[entry] == cover_set) begin
        cover_ways[entry_way[entry]] = 1'b1;
      end
    end
  end

  // A snoop marks in the same cycle as the evaluation reads, since the
  // snoop is ordered first.
  always_comb begin
    query_raced = 1'b0;
    query_count = '0;
    for (int entry = 0; entry < REFILL_DEPTH; entry++) begin
      if (query_select[entry]) begin
        query_raced = entry_raced[entry] || snoop_mark[entry];
        query_count = entry_count[entry];
      end
    end
  end

  assign entry_free = !(&entry_valid);
  assign alloc_addr = {alloc_tag, alloc_set ^ set_of({alloc_tag, {SET_W{1'b0}}})};
  assign rfq_load   = (|entry_send) && (!rfq_valid || rfq_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_send  <= '0;
      entry_raced <= '0;
    end else begin
      for (int entry = 0; entry < REFILL_DEPTH; entry++) begin
        if (alloc_valid && free_first[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_send[entry]  <= 1'b1;
          entry_raced[entry] <= 1'b0;
        end else if (free_valid && query_select[entry]) begin
          entry_valid[entry] <= 1'b0;
          entry_send[entry]  <= 1'b0;
          entry_raced[entry] <= 1'b0;
        end else if (reissue_valid && query_select[entry]) begin
          entry_send[entry]  <= 1'b1;
          entry_raced[entry] <= 1'b0;
        end else begin
          if (rfq_load && send_first[entry]) begin
            entry_send[entry] <= 1'b0;
          end
          if (mark[entry] || snoop_mark[entry]) begin
            entry_raced[entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REFILL_DEPTH; entry++) begin
      if (alloc_valid && free_first[entry]) begin
        entry_set[entry]   <= alloc_set;
        entry_way[entry]   <= alloc_way;
        entry_addr[entry]  <= alloc_addr;
        entry_count[entry] <= '0;
      end else if (reissue_valid && query_select[entry]) begin
        entry_count[entry] <= reissue_count;
      end
    end
  end

  // LINE OF ARRIVING REFILL DATA
  always_comb begin
    lookup_set = '0;
    lookup_way = '0;
    lookup_tag = '0;
    for (int entry = 0; entry < REFILL_DEPTH; entry++) begin
      if (lookup_entry == ENTRY_W'(entry)) begin
        lookup_set = entry_set[entry];
        lookup_way = entry_way[entry];
        lookup_tag = tag_of(entry_addr[entry]);
      end
    end
  end

  // REFILL REQUEST PORT
  // rfq_ready only enables the port register and the entry it takes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfq_valid <= 1'b0;
    end else if (!rfq_valid || rfq_ready) begin
      rfq_valid <= |entry_send;
    end
  end

  logic [ADDR_W-1:0] send_addr;

  always_comb begin
    send_addr = '0;
    for (int entry = 0; entry < REFILL_DEPTH; entry++) begin
      send_addr = send_addr | ({ADDR_W{send_first[entry]}} & entry_addr[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rfq_valid || rfq_ready) begin
      rfq_entry <= send_entry;
      rfq_addr  <= send_addr;
    end
  end

  // PENDING REFETCHES
  // A set is marked when a snoop leaves an armed line filling, or an arm
  // allocates with no entry free. A mark in the same cycle as the clear of
  // its set wins.
  logic [255:0]      pending;
  logic              candidate_valid;
  logic [SET_W-1:0]  candidate_set;
  logic              refetch_busy;
  logic              refetch_settle;

  // An arm's mark is decided late in its cycle, so it is registered once
  // first. A refetch of the same set cannot be evaluated in the next cycle,
  // because the arm holds its set until it leaves the evaluation stage.
  logic              mark_held;
  logic [SET_W-1:0]  mark_held_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_held <= 1'b0;
    end else begin
      mark_held <= pending_set;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_set) begin
      mark_held_set <= line_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (pending_clear) begin
        pending[line_set] <= 1'b0;
      end
      if (mark_held) begin
        pending[mark_held_set] <= 1'b1;
      end
      if (snoop_pending) begin
        pending[snoop_set] <= 1'b1;
      end
    end
  end

  // Lowest pending set, found as the lowest group of 16 and the lowest set
  // within it.
  logic [15:0]       group_any;
  logic [3:0]        group_first;
  logic [15:0]       group_bits;
  logic [3:0]        member_first;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |pending[group*16 +: 16];
    end
    group_first = '0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group]) begin
        group_first = 4'(group);
      end
    end
    group_bits   = pending[group_first*16 +: 16];
    member_first = '0;
    for (int member = 15; member >= 0; member--) begin
      if (group_bits[member]) begin
        member_first = 4'(member);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |group_any;
    end
  end

  always_ff @(posedge clk) begin
    candidate_set <= {group_first, member_first};
  end

  // One refetch is in flight at a time. The candidate register lags the
  // vector by a cycle, so a new refetch waits one more cycle after the last
  // one is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refetch_busy   <= 1'b0;
      refetch_settle <= 1'b0;
    end else begin
      refetch_settle <= refetch_done;
      if (refetch_taken) begin
        refetch_busy <= 1'b1;
      end else if (refetch_settle) begin
        refetch_busy <= 1'b0;
      end
    end
  end

  assign refetch_valid = candidate_valid && entry_free && !refetch_busy;
  assign refetch_set   = candidate_set;

  // The vector itself, not the candidate register, keeps the slice busy,
  // so that idle never rises in the cycle before a new candidate shows.
  assign busy = (|entry_send) || rfq_valid || mark_held || ((|group_any) && entry_free);

endmodule
