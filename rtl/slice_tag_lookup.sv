// Tag memories with the snoop lookup, the tag read and compare stages and the tag writes.
module slice_tag_lookup
  import pws_pkg::*;
#(
  parameter int SLOTS     = 5,   // tag writes waiting for the port
  parameter int NTF_DEPTH = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     sweep_active,

  // SNOOP PORT
  input  logic                     snp_valid,
  input  logic [ADDR_W-1:0]        snp_addr,
  input  logic [SNP_ID_W-1:0]      snp_id,
  output logic                     rsp_valid,
  output logic [SNP_ID_W-1:0]      rsp_id,
  output logic                     rsp_hit,
  output logic                     rsp_armed,
  output logic                     rsp_filling,

  // SNOOP EFFECTS
  output logic [SET_W-1:0]         gather_set,
  output logic                     snoop_hit,
  output logic                     snoop_filling,
  output logic                     patch_valid,
  output logic [SET_W-1:0]         patch_set,
  output logic [1:0]               patch_way,
  output logic [1:0]               patch_state,

  // ISSUE
  input  logic                     issue_valid,
  input  logic                     issue_update,
  input  logic                     issue_add,
  input  logic                     issue_arm,
  input  logic                     issue_refill,
  input  logic                     issue_refetch,
  input  logic [SET_W-1:0]         issue_set,
  input  logic [TAG_W-1:0]         issue_tag,
  input  logic [WORD_W-1:0]        issue_operand,
  input  logic [1:0]               issue_cond,
  input  logic [INDEX_W-1:0]       issue_index,
  input  logic [ENTRY_W-1:0]       issue_entry,
  input  logic [1:0]               issue_way,
  input  logic                     issue_forward,
  output logic                     issue_open,

  // REFILL ENTRIES OF THE COMPARED SET
  output logic [SET_W-1:0]         cover_set,
  input  logic [NUM_WAYS-1:0]      cover_ways,

  // TO THE DATA READ
  input  logic                     next_accept,
  output logic                     out_valid,
  output logic                     out_update,
  output logic                     out_add,
  output logic                     out_arm,
  output logic                     out_refill,
  output logic                     out_refetch,
  output logic [SET_W-1:0]         out_set,
  output logic [TAG_W-1:0]         out_tag,
  output logic [WORD_W-1:0]        out_operand,
  output logic [1:0]               out_cond,
  output logic [INDEX_W-1:0]       out_index,
  output logic [ENTRY_W-1:0]       out_entry,
  output logic [1:0]               out_way,
  output logic                     out_hit,
  output logic                     out_set_full,
  output logic                     out_more,
  output logic                     out_forward,
  output logic                     out_read,
  output logic                     out_writer,
  output logic [1:0]               out_line_state,
  output logic [1:0]               out_line_cond,
  output logic                     out_line_armed,
  output logic [INDEX_W-1:0]       out_line_index,

  // CREDITS
  input  logic [3:0]               ntf_count,
  input  logic                     ntf_taken,
  input  logic                     ntf_first,
  input  logic                     ntf_second,
  input  logic                     release_valid,
  input  logic [1:0]               release_ntf,
  input  logic                     release_tag,

  // TAG WRITES OF THE EVALUATED OPERATIONS
  input  logic                     push_valid,
  input  logic [SET_W-1:0]         push_set,
  input  logic [1:0]               push_way,
  input  logic [TAG_W-1:0]         push_tag,
  input  logic [1:0]               push_state,
  input  logic [1:0]               push_cond,
  input  logic                     push_armed,
  input  logic [INDEX_W-1:0]       push_index,

  // OPERATIONS IN FLIGHT: TAG READ AND COMPARE
  output logic [1:0]               flight_valid,
  output logic [1:0]               flight_word,
  output logic [1:0]               flight_exclusive,
  output logic [2*SET_W-1:0]       flight_set,
  output logic [2*TAG_W-1:0]       flight_tag,

  output logic                     busy
);

  // Tag word: tag, state, condition, armed bit, index, six spare bits.
  localparam int LINE_W    = TAG_W + 2 + 2 + 1 + INDEX_W;
  localparam int STATE_LSB = TAG_W;
  localparam int COND_LSB  = TAG_W + 2;
  localparam int ARMED_BIT = TAG_W + 4;
  localparam int INDEX_LSB = TAG_W + 5;
  localparam int SPARE_W   = 64 - LINE_W;
  localparam int SLOT_W    = $clog2(SLOTS + 1);

  function automatic logic [LINE_W-1:0] pack_line(
    input logic [TAG_W-1:0]   tag,
    input logic [1:0]         state,
    input logic [1:0]         cond,
    input logic               armed,
    input logic [INDEX_W-1:0] index
  );
    return {index, armed, cond, state, tag};
  endfunction

  // RESET SWEEP
  logic [SET_W-1:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set    <= '0;
    end else if (sweep_active) begin
      sweep_set    <= sweep_set + 1'b1;
      sweep_active <= sweep_set != '1;
    end
  end

  // SNOOP STAGES
  // The port register presents the read of all four ways, the next stage
  // gathers the words, and the last one decides from registers. A snoop
  // never writes the memory itself: its change waits in a tag write slot
  // like any other, so the port is the snoop's for one cycle only.
  logic                  snoop_port_valid;
  logic [ADDR_W-1:0]     snoop_port_addr;
  logic [SNP_ID_W-1:0]   snoop_port_id;
  logic                  snoop_gather_valid;
  logic [SET_W-1:0]      snoop_gather_set;
  logic [TAG_W-1:0]      snoop_gather_tag;
  logic [SNP_ID_W-1:0]   snoop_gather_id;
  logic                  snoop_check_valid;
  logic [SET_W-1:0]      snoop_check_set;
  logic [SNP_ID_W-1:0]   snoop_check_id;
  logic [SET_W-1:0]      snoop_port_set;

  assign snoop_port_set = set_of(snoop_port_addr);
  assign gather_set     = snoop_gather_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_port_valid   <= 1'b0;
      snoop_gather_valid <= 1'b0;
      snoop_check_valid  <= 1'b0;
    end else begin
      snoop_port_valid   <= snp_valid;
      snoop_gather_valid <= snoop_port_valid;
      snoop_check_valid  <= snoop_gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snp_valid) begin
      snoop_port_addr <= snp_addr;
      snoop_port_id   <= snp_id;
    end
    if (snoop_port_valid) begin
      snoop_gather_set <= snoop_port_set;
      snoop_gather_tag <= tag_of(snoop_port_addr);
      snoop_gather_id  <= snoop_port_id;
    end
    if (snoop_gather_valid) begin
      snoop_check_set <= snoop_gather_set;
      snoop_check_id  <= snoop_gather_id;
    end
  end

  // TAG MEMORIES
  logic [NUM_WAYS-1:0]   ram_enable;
  logic [NUM_WAYS-1:0]   ram_write;
  logic [SET_W-1:0]      ram_address    [NUM_WAYS];
  logic [63:0]           ram_write_data [NUM_WAYS];
  logic [63:0]           ram_read_data  [NUM_WAYS];
  logic [LINE_W-1:0]     read_line      [NUM_WAYS];

  tag_ram u_tag_ram_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  tag_ram u_tag_ram_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  tag_ram u_tag_ram_2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data[2]),
    .read_data  (ram_read_data[2])
  );

  tag_ram u_tag_ram_3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data[3]),
    .read_data  (ram_read_data[3])
  );

  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      read_line[way] = ram_read_data[way][LINE_W-1:0];
    end
  end

  // WAITING TAG WRITES
  // Every tag write waits here until the port is free. A write to a line
  // that already waits replaces it, so a line has at most one slot, and
  // every reader of the memory takes the slot in place of the memory word.
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      slot_valid_next;
  logic [SET_W-1:0]      slot_set   [SLOTS];
  logic [1:0]            slot_way   [SLOTS];
  logic [LINE_W-1:0]     slot_line  [SLOTS];
  logic [SLOTS-1:0]      free_first;
  logic [SLOTS-1:0]      free_second;
  logic [SLOTS-1:0]      push_match;
  logic [SLOTS-1:0]      push_target;
  logic [LINE_W-1:0]     push_line;
  logic                  snoop_push;
  logic [LINE_W-1:0]     snoop_push_line;
  logic                  snoop_push_kept;
  logic [SLOTS-1:0]      snoop_match;
  logic [SLOTS-1:0]      snoop_target;
  logic [SLOTS-1:0]      slot_landed;
  logic                  landing;
  logic [SLOTS-1:0]      land_pick  [NUM_WAYS];
  logic [NUM_WAYS-1:0]   land_any;
  logic [SET_W-1:0]      land_set   [NUM_WAYS];
  logic [LINE_W-1:0]     land_line  [NUM_WAYS];

  assign push_line = pack_line(push_tag, push_state, push_cond, push_armed, push_index);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      push_match[slot]  = slot_valid[slot] && slot_set[slot] == push_set && slot_way[slot] == push_way;
      snoop_match[slot] = slot_valid[slot] && slot_set[slot] == snoop_check_set && slot_way[slot] == patch_way;
    end
  end

  always_comb begin
    free_first  = '0;
    free_second = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        free_second = free_first;
        free_first  = '0;
        free_first[slot] = 1'b1;
      end
    end
  end

  // The evaluation stage is ordered after the snoop of the same cycle, so
  // its write to the same line is the one kept.
  assign snoop_push_kept = snoop_push && !(push_valid && push_set == snoop_check_set && push_way == patch_way);
  assign push_target     = (|push_match) ? push_match : free_first;

  always_comb begin
    if (|snoop_match) begin
      snoop_target = snoop_match;
    end else if (push_valid && !(|push_match)) begin
      snoop_target = free_second;
    end else begin
      snoop_target = free_first;
    end
  end

  // The snoop's read is the only use of the port that holds the writes
  // back. No write waits during the reset sweep.
  assign landing = !snoop_port_valid && (|slot_valid);

  always_comb begin
    slot_landed = '0;
    for (int way = 0; way < NUM_WAYS; way++) begin
      land_pick[way] = '0;
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (slot_valid[slot] && slot_way[slot] == 2'(way)) begin
          land_pick[way] = '0;
          land_pick[way][slot] = 1'b1;
        end
      end
      land_any[way]  = |land_pick[way];
      land_set[way]  = '0;
      land_line[way] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        land_set[way]  = land_set[way] | ({SET_W{land_pick[way][slot]}} & slot_set[slot]);
        land_line[way] = land_line[way] | ({LINE_W{land_pick[way][slot]}} & slot_line[slot]);
      end
      if (landing) begin
        slot_landed = slot_landed | land_pick[way];
      end
    end
  end

  assign slot_valid_next = (slot_valid & ~slot_landed) | ({SLOTS{push_valid}} & push_target)
                           | ({SLOTS{snoop_push_kept}} & snoop_target);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (push_valid && push_target[slot]) begin
        slot_set[slot]  <= push_set;
        slot_way[slot]  <= push_way;
        slot_line[slot] <= push_line;
      end else if (snoop_push_kept && snoop_target[slot]) begin
        slot_set[slot]  <= snoop_check_set;
        slot_way[slot]  <= patch_way;
        slot_line[slot] <= snoop_push_line;
      end
    end
  end

  // Memory words as the slots change them, for the snoop and for lookups.
  logic [NUM_WAYS-1:0]   snoop_bypass;
  logic [LINE_W-1:0]     snoop_bypass_line [NUM_WAYS];
  logic [NUM_WAYS-1:0]   lookup_bypass;
  logic [LINE_W-1:0]     lookup_bypass_line [NUM_WAYS];
  logic [SET_W-1:0]      read_set;

  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      snoop_bypass[way]       = 1'b0;
      snoop_bypass_line[way]  = '0;
      lookup_bypass[way]      = 1'b0;
      lookup_bypass_line[way] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_valid[slot] && slot_way[slot] == 2'(way) && slot_set[slot] == snoop_gather_set) begin
          snoop_bypass[way]      = 1'b1;
          snoop_bypass_line[way] = slot_line[slot];
        end
        if (slot_valid[slot] && slot_way[slot] == 2'(way) && slot_set[slot] == read_set) begin
          lookup_bypass[way]      = 1'b1;
          lookup_bypass_line[way] = slot_line[slot];
        end
      end
    end
  end

  // SNOOP GATHER
  // The words are compared here and only the hit way is kept. The
  // evaluation stage's write of this cycle counts too, since it is ordered
  // ahead of the snoop; it comes late, so it enters at the last mux.
  logic [LINE_W-1:0]     gather_line [NUM_WAYS];
  logic [NUM_WAYS-1:0]   gather_hit;
  logic [NUM_WAYS-1:0]   push_here;
  logic                  push_tag_match;
  logic [NUM_WAYS-1:0]   snoop_hit_way;
  logic [LINE_W-1:0]     snoop_line;
  logic [LINE_W-1:0]     gather_hit_line;

  assign push_tag_match = push_tag == snoop_gather_tag;

  always_comb begin
    gather_hit_line = '0;
    for (int way = 0; way < NUM_WAYS; way++) begin
      push_here[way]   = push_valid && push_set == snoop_gather_set && push_way == 2'(way);
      gather_line[way] = snoop_bypass[way] ? snoop_bypass_line[way] : read_line[way];
      gather_hit[way]  = gather_line[way][TAG_W-1:0] == snoop_gather_tag
                         && gather_line[way][STATE_LSB +: 2] != LINE_INVALID;
      if (push_here[way]) begin
        gather_hit[way] = push_tag_match && push_state != LINE_INVALID;
      end
      if (gather_hit[way]) begin
        gather_hit_line = push_here[way] ? push_line : gather_line[way];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_gather_valid) begin
      snoop_hit_way <= gather_hit;
      snoop_line    <= gather_hit_line;
    end
  end

  // SNOOP CHECK
  logic [1:0]            snoop_state;
  logic                  snoop_armed;
  logic [1:0]            snoop_way;

  always_comb begin
    snoop_way = 2'd0;
    for (int way = NUM_WAYS - 1; way >= 0; way--) begin
      if (snoop_hit_way[way]) begin
        snoop_way = 2'(way);
      end
    end
  end

  assign snoop_state = snoop_line[STATE_LSB +: 2];
  assign snoop_armed = snoop_line[ARMED_BIT];

  always_comb begin
    snoop_push_line = snoop_line;
    snoop_push_line[STATE_LSB +: 2] = snoop_armed ? LINE_FILLING : LINE_INVALID;
  end

  assign snoop_hit     = snoop_check_valid && (|snoop_hit_way);
  assign snoop_filling = snoop_hit && snoop_state == LINE_FILLING;
  assign snoop_push    = snoop_hit && snoop_state == LINE_VALID;
  assign patch_valid   = snoop_push;
  assign patch_set     = snoop_check_set;
  assign patch_way     = snoop_way;
  assign patch_state   = snoop_armed ? LINE_FILLING : LINE_INVALID;

  // SNOOP RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= snoop_check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_check_valid) begin
      rsp_id      <= snoop_check_id;
      rsp_hit     <= snoop_hit;
      rsp_armed   <= snoop_hit && snoop_armed;
      rsp_filling <= snoop_filling;
    end
  end

  // TAG READ STAGE
  // An operation whose read data finds the compare stage still occupied
  // reads its set again, since the memory does not hold its output.
  logic                  read_valid;
  logic                  read_loaded;
  logic                  read_update;
  logic                  read_add;
  logic                  read_arm;
  logic                  read_refill;
  logic                  read_refetch;
  logic [TAG_W-1:0]      read_tag;
  logic [WORD_W-1:0]     read_operand;
  logic [1:0]            read_cond;
  logic [INDEX_W-1:0]    read_index;
  logic [ENTRY_W-1:0]    read_entry;
  logic [1:0]            read_way;
  logic                  read_forward;

  logic                  compare_valid;
  logic                  compare_accept;
  logic                  read_moves;
  logic                  read_stays;
  logic                  lookup_allowed;
  logic                  lookup_read;
  logic [SET_W-1:0]      lookup_set;

  assign read_moves     = read_valid && read_loaded && compare_accept;
  assign read_stays     = read_valid && !read_moves;
  assign lookup_allowed = !sweep_active && !snoop_port_valid && !(|slot_valid);
  assign issue_open     = lookup_allowed && !read_stays;
  assign lookup_read    = lookup_allowed && (read_stays || issue_valid);
  assign lookup_set     = read_stays ? read_set : issue_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_loaded <= 1'b0;
    end else if (read_stays) begin
      read_loaded <= lookup_read;
    end else begin
      read_valid  <= issue_valid && issue_open;
      read_loaded <= issue_valid && issue_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_stays && issue_valid && issue_open) begin
      read_update  <= issue_update;
      read_add     <= issue_add;
      read_arm     <= issue_arm;
      read_refill  <= issue_refill;
      read_refetch <= issue_refetch;
      read_set     <= issue_set;
      read_tag     <= issue_tag;
      read_operand <= issue_operand;
      read_cond    <= issue_cond;
      read_index   <= issue_index;
      read_entry   <= issue_entry;
      read_way     <= issue_way;
      read_forward <= issue_forward;
    end
  end

  // PSEUDO-LRU
  // Three bits a set: the root chooses a pair and each leaf bit a way of its
  // pair. A set bit points at the side to take next.
  logic [255:0]          plru_root;
  logic [255:0]          plru_low;
  logic [255:0]          plru_high;
  logic                  plru_write;
  logic [1:0]            plru_way;

  // COMPARE STAGE
  logic                  compare_update;
  logic                  compare_add;
  logic                  compare_arm;
  logic                  compare_refill;
  logic                  compare_refetch;
  logic [SET_W-1:0]      compare_set;
  logic [TAG_W-1:0]      compare_tag;
  logic [WORD_W-1:0]     compare_operand;
  logic [1:0]            compare_cond;
  logic [INDEX_W-1:0]    compare_index;
  logic [ENTRY_W-1:0]    compare_entry;
  logic [1:0]            compare_way;
  logic                  compare_forward;
  logic [2:0]            compare_plru;
  logic [LINE_W-1:0]     compare_line [NUM_WAYS];
  logic                  compare_moves;

  // The words read take the waiting writes, and the change of a snoop
  // decided in this cycle.
  logic [LINE_W-1:0]     loaded_line [NUM_WAYS];

  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      loaded_line[way] = lookup_bypass[way] ? lookup_bypass_line[way] : read_line[way];
      if (patch_valid && patch_set == read_set && patch_way == 2'(way)
          && loaded_line[way][STATE_LSB +: 2] == LINE_VALID) begin
        loaded_line[way][STATE_LSB +: 2] = patch_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (compare_accept) begin
      compare_valid <= read_moves;
    end
  end

  always_ff @(posedge clk) begin
    if (read_moves) begin
      compare_update    <= read_update;
      compare_add       <= read_add;
      compare_arm       <= read_arm;
      compare_refill    <= read_refill;
      compare_refetch   <= read_refetch;
      compare_set <= read_set;
      compare_tag       <= read_tag;
      compare_operand   <= read_operand;
      compare_cond      <= read_cond;
      compare_index     <= read_index;
      compare_entry     <= read_entry;
      compare_way       <= read_way;
      compare_forward   <= read_forward;
      compare_plru      <= {plru_high[read_set], plru_low[read_set], plru_root[read_set]};
      for (int way = 0; way < NUM_WAYS; way++) begin
        compare_line[way] <= loaded_line[way];
      end
    end else if (patch_valid && compare_set == patch_set) begin
      for (int way = 0; way < NUM_WAYS; way++) begin
        if (patch_way == 2'(way) && compare_line[way][STATE_LSB +: 2] == LINE_VALID) begin
          compare_line[way][STATE_LSB +: 2] <= patch_state;
        end
      end
    end
  end

  // PSEUDO-LRU UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plru_root <= '0;
      plru_low  <= '0;
      plru_high <= '0;
    end else if (plru_write) begin
      plru_root[compare_set] <= !plru_way[1];
      if (!plru_way[1]) begin
        plru_low[compare_set] <= !plru_way[0];
      end else begin
        plru_high[compare_set] <= !plru_way[0];
      end
    end
  end

  // TAG COMPARE AND WAY CHOICE
  logic [NUM_WAYS-1:0]   line_invalid;
  logic [NUM_WAYS-1:0]   line_free;
  logic [NUM_WAYS-1:0]   line_pending;
  logic [NUM_WAYS-1:0]   tag_hit;
  logic                  hit;
  logic [1:0]            hit_way;
  logic [1:0]            invalid_way;
  logic [1:0]            pending_way;
  logic [2:0]            pending_count;
  logic [1:0]            victim_way;
  logic                  set_full;
  logic                  take_high;
  logic [1:0]            chosen_way;
  logic                  chosen_hit;
  logic [LINE_W-1:0]     chosen_line;
  logic [1:0]            chosen_state;
  logic                  word_operation;

  assign cover_set      = compare_set;
  assign word_operation = compare_update || compare_arm;

  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      line_invalid[way] = compare_line[way][STATE_LSB +: 2] == LINE_INVALID;
      line_free[way]    = compare_line[way][STATE_LSB +: 2] == LINE_VALID && !compare_line[way][ARMED_BIT];
      line_pending[way] = compare_line[way][STATE_LSB +: 2] == LINE_FILLING && !cover_ways[way];
      tag_hit[way]      = compare_line[way][TAG_W-1:0] == compare_tag && !line_invalid[way];
    end
  end

  always_comb begin
    hit_way       = 2'd0;
    invalid_way   = 2'd0;
    pending_way   = 2'd0;
    pending_count = '0;
    for (int way = NUM_WAYS - 1; way >= 0; way--) begin
      if (tag_hit[way]) begin
        hit_way = 2'(way);
      end
      if (line_invalid[way]) begin
        invalid_way = 2'(way);
      end
      if (line_pending[way]) begin
        pending_way = 2'(way);
      end
      pending_count = pending_count + 3'(line_pending[way]);
    end
  end

  assign hit = |tag_hit;

  // Victim: the lowest invalid way, else the pseudo-LRU way among the
  // valid ways without an armed wait. A filling way always holds one.
  assign take_high = (line_free[2] || line_free[3]) && (!(line_free[0] || line_free[1]) || compare_plru[0]);

  always_comb begin
    if (|line_invalid) begin
      victim_way = invalid_way;
    end else if (take_high) begin
      victim_way = (line_free[3] && (!line_free[2] || compare_plru[2])) ? 2'd3 : 2'd2;
    end else begin
      victim_way = (line_free[1] && (!line_free[0] || compare_plru[1])) ? 2'd1 : 2'd0;
    end
  end

  assign set_full = !(|line_invalid) && !(|line_free);

  // An operation that forwards keeps the way of the one before it on its
  // word, which is the last to pass this stage. Its own copy can miss,
  // when a snoop invalidates the line in between.
  logic [1:0]            last_way;
  logic                  last_hit;

  always_ff @(posedge clk) begin
    if (compare_moves) begin
      last_way <= chosen_way;
      last_hit <= chosen_hit;
    end
  end

  always_comb begin
    if (compare_refill) begin
      chosen_way = compare_way;
      chosen_hit = 1'b1;
    end else if (compare_forward) begin
      chosen_way = last_way;
      chosen_hit = last_hit;
    end else if (compare_refetch) begin
      chosen_way = pending_way;
      chosen_hit = |line_pending;
    end else if (compare_arm && !hit) begin
      chosen_way = victim_way;
      chosen_hit = 1'b0;
    end else begin
      chosen_way = hit_way;
      chosen_hit = hit;
    end
  end

  assign chosen_line  = compare_line[chosen_way];
  assign chosen_state = (word_operation && !chosen_hit) ? LINE_INVALID : chosen_line[STATE_LSB +: 2];

  // CREDITS
  // Every operation that may send notifications or write its tag holds
  // room for them from here until it is evaluated, because nothing after
  // this stage can wait. One slot is kept for a snoop, which cannot wait
  // either: snoops are two cycles apart and a slot lands in the cycle
  // between them.
  logic [1:0]            need_ntf;
  logic                  need_tag;
  logic [3:0]            ntf_reserved;
  logic [3:0]            tag_reserved;
  logic [3:0]            ntf_reserved_next;
  logic [3:0]            tag_reserved_next;
  logic [3:0]            ntf_base;
  logic [3:0]            tag_base;
  logic [1:0]            ntf_new;
  logic [1:0]            tag_new_if_push;
  logic [1:0]            tag_new_if_none;
  logic [SLOT_W-1:0]     slots_kept;
  logic [3:0]            ntf_fits_one;
  logic [3:0]            ntf_fits_two;
  logic [1:0]            ntf_change;
  logic                  tag_fits_push;
  logic                  tag_fits_none;
  logic                  ntf_room_one;
  logic                  ntf_room_two;
  logic                  tag_room;
  logic                  credit_ok;

  assign need_ntf  = compare_arm ? 2'd2 : {1'b0, compare_update || compare_refill};
  assign need_tag  = compare_update || compare_arm || compare_refill;

  // The room is worked out a cycle ahead from the next counts, so that the
  // check here is a few gates. The evaluation stage's new notifications and
  // slot come late, so they only choose among sums worked out without them.
  // A landing takes one slot from every way that has one.
  logic [SLOT_W-1:0]     slot_total;
  logic [SLOT_W-1:0]     ways_waiting;

  always_comb begin
    slot_total   = '0;
    ways_waiting = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_total = slot_total + SLOT_W'(slot_valid[slot]);
    end
    for (int way = 0; way < NUM_WAYS; way++) begin
      ways_waiting = ways_waiting + SLOT_W'(land_any[way]);
    end
  end

  assign slots_kept = landing ? slot_total - ways_waiting : slot_total;

  assign ntf_reserved_next = ntf_reserved + (compare_moves ? 4'(need_ntf) : 4'd0) - (release_valid ? 4'(release_ntf) : 4'd0);
  assign tag_reserved_next = tag_reserved + 4'(compare_moves && need_tag) - 4'(release_valid && release_tag);
  assign ntf_base          = ntf_count + ntf_reserved_next;
  assign tag_base          = 4'(slots_kept) + tag_reserved_next;
  assign ntf_new           = 2'(ntf_first) + 2'(ntf_second);
  assign tag_new_if_none   = {1'b0, snoop_push && !(|snoop_match)};
  assign tag_new_if_push   = 2'(!(|push_match)) + 2'(snoop_push && !(|snoop_match)
                             && !(push_set == snoop_check_set && push_way == patch_way));

  // Indexed by the notifications added, plus one, less the one taken.
  always_comb begin
    for (int change = 0; change < 4; change++) begin
      ntf_fits_one[change] = ntf_base + 4'(change) <= 4'(NTF_DEPTH);
      ntf_fits_two[change] = ntf_base + 4'(change) <= 4'(NTF_DEPTH - 1);
    end
  end

  assign ntf_change = 2'(ntf_new) + 2'(!ntf_taken);

  assign tag_fits_push = tag_base + 4'(tag_new_if_push) <= 4'(SLOTS - 2);
  assign tag_fits_none = tag_base + 4'(tag_new_if_none) <= 4'(SLOTS - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntf_reserved <= '0;
      tag_reserved <= '0;
      ntf_room_one <= 1'b0;
      ntf_room_two <= 1'b0;
      tag_room     <= 1'b0;
    end else begin
      ntf_reserved <= ntf_reserved_next;
      tag_reserved <= tag_reserved_next;
      ntf_room_one <= ntf_fits_one[ntf_change];
      ntf_room_two <= ntf_fits_two[ntf_change];
      tag_room     <= push_valid ? tag_fits_push : tag_fits_none;
    end
  end

  assign credit_ok = (!need_tag || tag_room) && (need_ntf == 2'd0 || (need_ntf == 2'd1 ? ntf_room_one : ntf_room_two));

  assign compare_moves  = compare_valid && next_accept && credit_ok;
  assign compare_accept = !compare_valid || compare_moves;

  assign plru_write = compare_moves && word_operation && (chosen_hit || (compare_arm && !set_full));
  assign plru_way   = chosen_way;

  // OUTPUT TO THE DATA READ
  // An update of a filling line reads its word too, because a refill that
  // follows it forwards the wait operand from it. An update that forwards
  // always writes back: its own copy may still show the line filling while
  // the refill before it installs the word.
  // The copy that leaves is changed by a snoop of this cycle as well.
  logic chosen_patched;

  assign chosen_patched = patch_valid && patch_set == compare_set && patch_way == chosen_way
                          && chosen_state == LINE_VALID;

  assign out_valid      = compare_moves;
  assign out_update     = compare_update;
  assign out_add        = compare_add;
  assign out_arm        = compare_arm;
  assign out_refill     = compare_refill;
  assign out_refetch    = compare_refetch;
  assign out_set        = compare_set;
  assign out_tag        = compare_refetch ? chosen_line[TAG_W-1:0] : compare_tag;
  assign out_operand    = compare_operand;
  assign out_cond       = compare_cond;
  assign out_index      = compare_index;
  assign out_entry      = compare_entry;
  assign out_way        = chosen_way;
  assign out_hit        = chosen_hit;
  assign out_set_full   = compare_arm && !hit && set_full;
  assign out_more       = compare_refetch && (pending_count > 3'd1
                          || (patch_valid && patch_set == compare_set && patch_state == LINE_FILLING));
  assign out_forward    = compare_forward;
  assign out_line_state = chosen_patched ? patch_state : chosen_state;
  assign out_line_cond  = chosen_line[COND_LSB +: 2];
  assign out_line_armed = chosen_line[ARMED_BIT];
  assign out_line_index = chosen_line[INDEX_LSB +: INDEX_W];
  assign out_read       = !compare_forward && ((compare_update && chosen_hit)
                                               || (compare_arm && chosen_hit && chosen_state == LINE_VALID)
                                               || compare_refill);
  assign out_writer     = (compare_update && chosen_hit && (chosen_state == LINE_VALID || compare_forward))
                          || (compare_arm && (chosen_hit || !set_full)) || compare_refill;

  // TAG PORT
  // Priority: reset sweep, snoop read, waiting tag writes, then lookups.
  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      if (sweep_active) begin
        ram_enable[way]     = rst_n;
        ram_write[way]      = 1'b1;
        ram_address[way]    = sweep_set;
        ram_write_data[way] = '0;
      end else if (snoop_port_valid) begin
        ram_enable[way]     = 1'b1;
        ram_write[way]      = 1'b0;
        ram_address[way]    = snoop_port_set;
        ram_write_data[way] = '0;
      end else if (landing) begin
        ram_enable[way]     = land_any[way];
        ram_write[way]      = land_any[way];
        ram_address[way]    = land_set[way];
        ram_write_data[way] = {{SPARE_W{1'b0}}, land_line[way]};
      end else begin
        ram_enable[way]     = lookup_read;
        ram_write[way]      = 1'b0;
        ram_address[way]    = lookup_set;
        ram_write_data[way] = '0;
      end
    end
  end

  // OPERATIONS IN FLIGHT
  always_comb begin
    flight_valid[0]            = read_valid;
    flight_word[0]             = read_update || read_arm || read_refill;
    flight_exclusive[0]        = read_arm || read_refetch;
    flight_set[0 +: SET_W]     = read_set;
    flight_tag[0 +: TAG_W]     = read_tag;
    flight_valid[1]            = compare_valid;
    flight_word[1]             = word_operation || compare_refill;
    flight_exclusive[1]        = compare_arm || compare_refetch;
    flight_set[SET_W +: SET_W] = compare_set;
    flight_tag[TAG_W +: TAG_W] = compare_tag;
  end

  assign busy = snoop_port_valid || snoop_gather_valid || snoop_check_valid || read_valid || compare_valid || (|slot_valid);

endmodule
