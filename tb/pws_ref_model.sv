package pws_ref_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import pws_pkg::*;

  typedef logic [ADDR_W-1:0]   addr_t;
  typedef logic [WORD_W-1:0]   word_t;
  typedef logic [RFD_ID_W-1:0] refill_id_t;

  localparam int REFILL_DEPTH   = 8;
  localparam int SNOOP_LATENCY  = 10;
  localparam int SWEEP_CYCLES   = 270;

  // RANDOM NUMBERS
  // A generator of our own keeps every run the same in both simulators.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(random_next());
  endfunction

  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return int'(random_next() >> 20) % limit;
  endfunction

  function automatic bit random_chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // ADDRESS HASH
  // Each hash bit is the parity of a fixed mask of address bits, built here
  // from the fold rules. hash_agrees() holds them to pws_pkg.
  function automatic addr_t slice_mask(int bit_number);
    addr_t mask;
    mask = '0;
    for (int position = 0; position < ADDR_W; position++) begin
      if (position % SLICE_W == bit_number) mask[position] = 1'b1;
      if (position % 5 == 0 && (position + 1) % SLICE_W == bit_number) mask[position] = 1'b1;
    end
    return mask;
  endfunction

  function automatic addr_t set_mask(int bit_number);
    addr_t mask;
    mask = '0;
    mask[bit_number] = 1'b1;
    for (int position = SET_W; position < ADDR_W; position++) begin
      if ((position - SET_W) % SET_W == bit_number) mask[position] = 1'b1;
    end
    return mask;
  endfunction

  localparam addr_t SLICE_MASK [SLICE_W] = '{slice_mask(0), slice_mask(1), slice_mask(2)};
  localparam addr_t SET_MASK [SET_W] = '{set_mask(0), set_mask(1), set_mask(2), set_mask(3),
                                         set_mask(4), set_mask(5), set_mask(6), set_mask(7)};

  function automatic int unsigned hash_slice(addr_t addr);
    return {^(addr & SLICE_MASK[2]), ^(addr & SLICE_MASK[1]), ^(addr & SLICE_MASK[0])};
  endfunction

  function automatic int unsigned hash_set(addr_t addr);
    return {^(addr & SET_MASK[7]), ^(addr & SET_MASK[6]), ^(addr & SET_MASK[5]), ^(addr & SET_MASK[4]),
            ^(addr & SET_MASK[3]), ^(addr & SET_MASK[2]), ^(addr & SET_MASK[1]), ^(addr & SET_MASK[0])};
  endfunction

  function automatic int unsigned slice_and_set(addr_t addr);
    return (hash_slice(addr) << SET_W) | hash_set(addr);
  endfunction

  function automatic bit [SET_W-1:0] tag_fold(logic [TAG_W-1:0] tag);
    return SET_W'(hash_set({tag, 8'h00}));
  endfunction

  function automatic bit hash_agrees(addr_t addr);
    return hash_slice(addr) == slice_of(addr) && hash_set(addr) == set_of(addr);
  endfunction

  // A word of the given slice and set. Different keys give different words.
  function automatic addr_t address_in(int unsigned slice, int unsigned set, int unsigned key);
    addr_t addr;
    logic [TAG_W-1:0] tag;
    for (int attempt = 0; attempt < 8192; attempt++) begin
      tag = {key[23:0], attempt[12:0]};
      addr = {tag, 8'(set) ^ tag_fold(tag)};
      if (hash_slice(addr) == slice) return addr;
    end
    $fatal(1, "no address found in slice %0d set %0d", slice, set);
    return '0;
  endfunction

  // Distinct slice and set pairs reached by count words at a stride of 2**shift words.
  function automatic int unsigned pairs_reached(addr_t base, int unsigned shift, int unsigned count);
    bit reached [int unsigned];
    for (int unsigned step = 0; step < count; step++) begin
      reached[slice_and_set(base + (addr_t'(step) << shift))] = 1'b1;
    end
    return reached.num();
  endfunction

  // CONDITIONS
  function automatic bit condition_met(logic [1:0] cond, word_t value, word_t operand);
    case (cond)
      COND_EQ:     return value == operand;
      COND_GE:     return value >= operand;
      COND_NE:     return value != operand;
      default:     return (value & operand) != '0;
    endcase
  endfunction

  // EVENT COUNTERS
  // A counter stops at all ones. Adding events one at a time with this stop
  // gives the same count as adding a whole cycle's events at once.
  localparam int unsigned COUNT_MAX = 32'hFFFF_FFFF;

  function automatic int unsigned count_up(int unsigned count, int unsigned events = 1);
    logic [32:0] sum;
    sum = {1'b0, count} + {1'b0, events};
    return sum[32] ? COUNT_MAX : sum[31:0];
  endfunction

  function automatic int unsigned count_load(int unsigned count, logic [31:0] data, logic [3:0] strb);
    logic [31:0] loaded;
    loaded = count;
    for (int lane = 0; lane < 4; lane++) begin
      if (strb[lane]) loaded[8*lane +: 8] = data[8*lane +: 8];
    end
    return loaded;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      NTF_FIRED:    return "FIRED";
      NTF_SET_FULL: return "SET_FULL";
      NTF_RETRY:    return "RETRY";
      default:      return "REPLACED";
    endcase
  endfunction

  function automatic string cond_name(logic [1:0] cond);
    case (cond)
      COND_EQ: return "EQ";
      COND_GE: return "GE";
      COND_NE: return "NE";
      default: return "MASKED";
    endcase
  endfunction

  // REFERENCE MODEL
  class pws_ref_model;

    // HOST MEMORY AND VALUE HISTORY
    word_t memory [addr_t];
    word_t history [addr_t][$];                // values in acceptance order
    int    pending_updates [addr_t];           // presented, not accepted
    int    pending_arms [addr_t];
    int    pending_snoop_writes [addr_t];      // written and snooped, no response yet
    bit    armed_since_reset [addr_t];

    // WAITS
    typedef struct {
      addr_t      addr;
      logic [1:0] cond;
      word_t      operand;
      int         first_value;                 // history entry current at the arm
      bit         live;
      bit         replaceable;                 // a later arm of its word was accepted
      int         events;                      // updates and snoops of the word since the arm
      int         limit_at_arm;
      int         others_live;                 // other words of the set with live waits
      longint     arm_cycle;
    } wait_t;

    typedef struct {
      logic [1:0] status;
      word_t      value;
      longint     cycle;
    } outcome_t;

    wait_t    waits [int];
    outcome_t outcomes [int];
    int       live_by_word [addr_t][$];
    int       live_in_set [int unsigned][addr_t];

    // REFILLS
    typedef struct {
      addr_t addr;
      int    epoch;                            // core resets seen before the request
    } refill_t;

    refill_t refills [int];                    // outstanding, by id
    int      refill_requests_for [addr_t];
    int      epoch;
    bit      generation_known;
    int      generation;

    // SNOOPS
    typedef struct {
      logic [SNP_ID_W-1:0] id;
      addr_t               addr;
      longint              cycle;
      bit                  write;
      bit                  live_seen;          // a live wait on the word since the snoop
      int                  held_wait;          // a wait that must still be armed, else -1
      bit                  refill_out;         // a refill of the word outstanding at the snoop
    } snoop_t;

    snoop_t snoops [$];
    bit     retry_owed [int];                  // waits that a snoop response showed dropped

    // EVENT COUNTS, AS THE REGISTERS COUNT THEM
    int unsigned count_updates;
    int unsigned count_arms;
    int unsigned count_snoops;
    int unsigned count_fires;
    int unsigned count_set_fulls;
    int unsigned count_retries;
    int unsigned count_refills;
    int unsigned count_snoop_hits;

    // CONFIGURATION AND RESULTS
    int     retry_limit = 2;
    longint cycle;
    int     errors;
    int     error_print_limit = 25;

    function void mismatch(string port, string expected, string got);
      errors++;
      if (errors <= error_print_limit) begin
        $display("MISMATCH %0.3f ns cycle %0d port %s: expected %s, got %s", $realtime, cycle, port, expected, got);
      end
    endfunction

    function void note(string text);
      $display("%0.3f ns cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // MEMORY
    // Host memory holds zero until a word is written.
    function void touch(addr_t addr);
      if (!history.exists(addr)) begin
        memory[addr] = '0;
        history[addr].push_back(memory[addr]);
        pending_updates[addr] = 0;
        pending_arms[addr] = 0;
        pending_snoop_writes[addr] = 0;
      end
    endfunction

    function word_t read_memory(addr_t addr);
      touch(addr);
      return memory[addr];
    endfunction

    function word_t last_value(addr_t addr);
      touch(addr);
      return history[addr][$];
    endfunction

    // A word set before the engine has seen it, as a program would lay it out.
    function void preload(addr_t addr, word_t value);
      touch(addr);
      memory[addr] = value;
      history[addr].push_back(value);
    endfunction

    function bit has_live_wait(addr_t addr);
      return live_by_word.exists(addr) && live_by_word[addr].size() > 0;
    endfunction

    function bit index_live(int index);
      return waits.exists(index) && waits[index].live;
    endfunction

    // The host keeps a processor write and its snoop apart from updates and
    // arms of the same word in flight, so that the word's values have one
    // order for the engine and the model.
    function bit may_present_update(addr_t addr);
      touch(addr);
      return pending_snoop_writes[addr] == 0;
    endfunction

    function bit may_present_arm(addr_t addr);
      touch(addr);
      return pending_snoop_writes[addr] == 0;
    endfunction

    function bit may_write_and_snoop(addr_t addr);
      touch(addr);
      return pending_updates[addr] == 0 && pending_arms[addr] == 0;
    endfunction

    // UPDATES
    function void present_update(bit op, addr_t addr, word_t operand);
      touch(addr);
      memory[addr] = op ? memory[addr] + operand : operand;
      pending_updates[addr]++;
    endfunction

    function void accept_update(bit op, addr_t addr, word_t operand, bit counted = 1'b1);
      word_t value;
      touch(addr);
      pending_updates[addr]--;
      value = op ? history[addr][$] + operand : operand;
      history[addr].push_back(value);
      if (counted) count_updates = count_up(count_updates);
      count_event(addr);
    endfunction

    // An update or snoop that may race the refill of a waiting word.
    function void count_event(addr_t addr);
      int indices [$];
      if (!live_by_word.exists(addr)) return;
      indices = live_by_word[addr];
      foreach (indices[position]) waits[indices[position]].events++;
    endfunction

    // ARMS
    function void present_arm(addr_t addr);
      touch(addr);
      pending_arms[addr]++;
    endfunction

    function int live_words_in_set(addr_t addr);
      int unsigned key;
      key = slice_and_set(addr);
      if (!live_in_set.exists(key)) return 0;
      return live_in_set[key].num() - (live_in_set[key].exists(addr) ? 1 : 0);
    endfunction

    function void accept_arm(addr_t addr, logic [1:0] cond, word_t operand, int index);
      wait_t entry;
      int unsigned key;
      int indices [$];
      touch(addr);
      pending_arms[addr]--;
      if (index_live(index)) begin
        mismatch("arm", $sformatf("a free index for the arm of %h", addr), $sformatf("index %0d still live", index));
      end
      count_arms = count_up(count_arms);
      armed_since_reset[addr] = 1'b1;
      // A wait that replaces another on a FILLING word takes over its refill
      // entry, and with it the races counted so far.
      entry.events = 0;
      if (live_by_word.exists(addr)) begin
        indices = live_by_word[addr];
        foreach (indices[position]) begin
          waits[indices[position]].replaceable = 1'b1;
          if (waits[indices[position]].events > entry.events) entry.events = waits[indices[position]].events;
        end
      end
      entry.addr         = addr;
      entry.cond         = cond;
      entry.operand      = operand;
      entry.first_value  = history[addr].size() - 1;
      entry.live         = 1'b1;
      entry.replaceable  = 1'b0;
      entry.limit_at_arm = retry_limit;
      entry.others_live  = live_words_in_set(addr);
      entry.arm_cycle    = cycle;
      foreach (snoops[position]) if (snoops[position].addr == addr) snoops[position].live_seen = 1'b1;
      waits[index] = entry;
      outcomes.delete(index);
      live_by_word[addr].push_back(index);
      key = slice_and_set(addr);
      live_in_set[key][addr] = 1'b1;
    endfunction

    function void end_wait(int index);
      addr_t addr;
      int unsigned key;
      addr = waits[index].addr;
      waits[index].live = 1'b0;
      for (int position = 0; position < live_by_word[addr].size(); position++) begin
        if (live_by_word[addr][position] == index) begin
          live_by_word[addr].delete(position);
          break;
        end
      end
      if (live_by_word[addr].size() == 0) begin
        key = slice_and_set(addr);
        live_in_set[key].delete(addr);
      end
    endfunction

    // NOTIFICATIONS
    function string history_text(addr_t addr, int first);
      string text;
      int last;
      text = "";
      last = history[addr].size() - 1;
      if (last - first > 8) first = last - 8;
      for (int position = first; position <= last; position++) begin
        text = {text, $sformatf(" %0d", history[addr][position])};
      end
      return text;
    endfunction

    function void notification(int index, logic [1:0] status, logic [NTF_VALUE_W-1:0] value);
      wait_t entry;
      bit found;
      int effective_limit;
      if (!index_live(index)) begin
        mismatch("ntf", "a notification only for a live wait",
                 $sformatf("%s index %0d value %0d with no live wait", status_name(status), index, value));
        return;
      end
      entry = waits[index];
      if (status != NTF_FIRED && value != '0) begin
        mismatch("ntf_value", $sformatf("0 with %s", status_name(status)), $sformatf("%0d for index %0d", value, index));
      end
      case (status)
        NTF_FIRED: begin
          found = 1'b0;
          for (int position = entry.first_value; position < history[entry.addr].size(); position++) begin
            if (history[entry.addr][position][NTF_VALUE_W-1:0] == value &&
                condition_met(entry.cond, history[entry.addr][position], entry.operand)) begin
              found = 1'b1;
              break;
            end
          end
          if (!found) begin
            mismatch("ntf", $sformatf("FIRED index %0d on a value of %h since the arm meeting %s %0d (values%s)",
                                      index, entry.addr, cond_name(entry.cond), entry.operand,
                                      history_text(entry.addr, entry.first_value)),
                     $sformatf("FIRED value %0d", value));
          end
          count_fires = count_up(count_fires);
        end
        NTF_SET_FULL: begin
          if (entry.others_live < NUM_WAYS) begin
            mismatch("ntf", $sformatf("SET_FULL index %0d only with four other live waits in slice %0d set %0d",
                                      index, hash_slice(entry.addr), hash_set(entry.addr)),
                     $sformatf("SET_FULL with %0d", entry.others_live));
          end
          count_set_fulls = count_up(count_set_fulls);
        end
        NTF_RETRY: begin
          effective_limit = (entry.limit_at_arm == retry_limit) ? ((retry_limit == 0) ? 1 : retry_limit) : 1;
          if (entry.events < effective_limit) begin
            mismatch("ntf", $sformatf("RETRY index %0d only after %0d updates or snoops of %h", index, effective_limit, entry.addr),
                     $sformatf("RETRY after %0d", entry.events));
          end
          count_retries = count_up(count_retries);
        end
        default: begin
          if (!entry.replaceable) begin
            mismatch("ntf", $sformatf("REPLACED index %0d only after a later arm of %h", index, entry.addr),
                     "REPLACED with no later arm");
          end
        end
      endcase
      if (retry_owed.exists(index)) begin
        if (status != NTF_RETRY) begin
          mismatch("snp_rsp", $sformatf("hit and armed, and filling while its refill was out, for the held wait %0d", index),
                   $sformatf("a response without, and the wait ended %s", status_name(status)));
        end
        retry_owed.delete(index);
      end
      end_wait(index);
      outcomes[index] = '{status: status, value: word_t'(value), cycle: cycle};
    endfunction

    // REFILLS
    function void refill_request(refill_id_t id, addr_t addr);
      int id_generation;
      int id_slice;
      int id_entry;
      int outstanding_in_slice;
      touch(addr);
      id_generation = id[RFD_ID_W-1 -: GEN_W];
      id_slice      = id[ENTRY_W +: SLICE_W];
      id_entry      = id[ENTRY_W-1:0];
      if (refills.exists(int'(id))) begin
        mismatch("rfq_id", "an id unique among outstanding refills", $sformatf("%h again, for %h", id, addr));
      end
      if (id_slice != hash_slice(addr)) begin
        mismatch("rfq_id", $sformatf("slice %0d for %h", hash_slice(addr), addr), $sformatf("slice %0d", id_slice));
      end
      if (id_entry >= REFILL_DEPTH) begin
        mismatch("rfq_id", $sformatf("an entry below %0d", REFILL_DEPTH), $sformatf("entry %0d", id_entry));
      end
      if (!has_live_wait(addr)) begin
        mismatch("rfq", "a refill only for a word with a live wait", $sformatf("request %h for %h", id, addr));
      end
      if (!generation_known) begin
        generation_known = 1'b1;
        generation = id_generation;
      end else if (id_generation != generation) begin
        mismatch("rfq_id", $sformatf("generation %0d", generation), $sformatf("%0d", id_generation));
      end
      outstanding_in_slice = 0;
      foreach (refills[key]) begin
        if (refills[key].epoch == epoch && hash_slice(refills[key].addr) == id_slice) outstanding_in_slice++;
      end
      if (outstanding_in_slice >= REFILL_DEPTH) begin
        mismatch("rfq", $sformatf("at most %0d outstanding refills in slice %0d", REFILL_DEPTH, id_slice),
                 $sformatf("%0d", outstanding_in_slice + 1));
      end
      refills[int'(id)] = '{addr: addr, epoch: epoch};
      refill_requests_for[addr] = refill_requests_for.exists(addr) ? refill_requests_for[addr] + 1 : 1;
      count_refills = count_up(count_refills);
    endfunction

    function void refill_answered(refill_id_t id);
      refills.delete(int'(id));
    endfunction

    function void power_up_reset();
      refills.delete();
    endfunction

    // SNOOPS
    function void present_snoop_write(addr_t addr, word_t value);
      touch(addr);
      memory[addr] = value;
      history[addr].push_back(value);
      pending_snoop_writes[addr]++;
    endfunction

    // A wait is held when its arm was taken long ago, it was stored (its
    // set had a free way), no later arm replaced it, and no value since the
    // arm met it. Only RETRY can then have dropped it, so the line is
    // VALID or FILLING and armed.
    localparam longint SETTLED_CYCLES = 400;

    function bit wait_held(int index);
      wait_t entry;
      entry = waits[index];
      if (!entry.live || entry.replaceable || entry.others_live >= NUM_WAYS) return 1'b0;
      if (cycle - entry.arm_cycle < SETTLED_CYCLES) return 1'b0;
      for (int position = entry.first_value; position < history[entry.addr].size(); position++) begin
        if (condition_met(entry.cond, history[entry.addr][position], entry.operand)) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit refill_outstanding(addr_t addr);
      foreach (refills[key]) if (refills[key].epoch == epoch && refills[key].addr == addr) return 1'b1;
      return 1'b0;
    endfunction

    function void accept_snoop(logic [SNP_ID_W-1:0] id, addr_t addr, bit write);
      int held;
      int indices [$];
      touch(addr);
      count_snoops = count_up(count_snoops);
      held = -1;
      if (live_by_word.exists(addr)) begin
        indices = live_by_word[addr];
        foreach (indices[position]) if (wait_held(indices[position])) held = indices[position];
      end
      snoops.push_back('{id: id, addr: addr, cycle: cycle, write: write, live_seen: has_live_wait(addr),
                         held_wait: held, refill_out: refill_outstanding(addr)});
      count_event(addr);
    endfunction

    function void snoop_response(logic [SNP_ID_W-1:0] id, bit hit, bit armed, bit filling);
      snoop_t snoop;
      if (snoops.size() == 0) begin
        mismatch("snp_rsp", "no response without a snoop", $sformatf("response id %h", id));
        return;
      end
      snoop = snoops.pop_front();
      if (snoop.write) pending_snoop_writes[snoop.addr]--;
      if (id != snoop.id) begin
        mismatch("snp_rsp_id", $sformatf("%h, the oldest snoop (%h)", snoop.id, snoop.addr), $sformatf("%h", id));
      end
      if ((armed || filling) && !hit) begin
        mismatch("snp_rsp", "hit with armed or filling", $sformatf("hit %b armed %b filling %b", hit, armed, filling));
      end
      if (filling && !armed) begin
        mismatch("snp_rsp", "armed with filling", $sformatf("hit %b armed %b filling %b", hit, armed, filling));
      end
      if (hit && !armed_since_reset.exists(snoop.addr)) begin
        mismatch("snp_rsp_hit", $sformatf("0 for %h, never armed since reset", snoop.addr), "1");
      end
      if (armed && !snoop.live_seen && !has_live_wait(snoop.addr)) begin
        mismatch("snp_rsp_armed", $sformatf("0 for %h, no live wait", snoop.addr), "1");
      end
      if (snoop.held_wait >= 0 && (!hit || !armed || (snoop.refill_out && refill_outstanding(snoop.addr) && !filling))) begin
        owe_retry(snoop.held_wait, $sformatf("hit %b armed %b filling %b for %h", hit, armed, filling, snoop.addr));
      end
      if (hit) count_snoop_hits = count_up(count_snoop_hits);
    endfunction

    function void owe_retry(int index, string response);
      if (index_live(index)) begin
        retry_owed[index] = 1'b1;
      end else if (outcomes.exists(index) && outcomes[index].status != NTF_RETRY) begin
        mismatch("snp_rsp", $sformatf("hit and armed, and filling while its refill is out, for the held wait %0d", index),
                 $sformatf("%s, and the wait ended %s", response, status_name(outcomes[index].status)));
      end
    endfunction

    // RESETS
    function void core_reset();
      foreach (waits[index]) waits[index].live = 1'b0;
      live_by_word.delete();
      live_in_set.delete();
      snoops.delete();
      retry_owed.delete();
      foreach (pending_snoop_writes[addr]) pending_snoop_writes[addr] = 0;
      armed_since_reset.delete();
      epoch++;
      generation_known = 1'b0;
      retry_limit = 2;
      clear_counts();
    endfunction

    function void clear_counts();
      count_updates    = 0;
      count_arms       = 0;
      count_snoops     = 0;
      count_fires      = 0;
      count_set_fulls  = 0;
      count_retries    = 0;
      count_refills    = 0;
      count_snoop_hits = 0;
    endfunction

    // END OF TEST
    function int live_waits();
      int count;
      count = 0;
      foreach (waits[index]) if (waits[index].live) count++;
      return count;
    endfunction

    function void final_check();
      word_t value;
      foreach (waits[index]) begin
        if (waits[index].live) begin
          value = last_value(waits[index].addr);
          if (condition_met(waits[index].cond, value, waits[index].operand)) begin
            mismatch("ntf", $sformatf("FIRED index %0d, %s %0d holds on the final value %0d of %h",
                                      index, cond_name(waits[index].cond), waits[index].operand, value, waits[index].addr),
                     "no notification");
          end
        end
      end
      foreach (memory[addr]) begin
        if (pending_updates[addr] == 0 && memory[addr] != history[addr][$]) begin
          mismatch("host", $sformatf("memory of %h equal to its last value %0d", addr, history[addr][$]),
                   $sformatf("%0d", memory[addr]));
        end
      end
      if (snoops.size() != 0) begin
        mismatch("snp_rsp", "every snoop answered", $sformatf("%0d without a response", snoops.size()));
      end
      foreach (retry_owed[index]) begin
        mismatch("snp_rsp", $sformatf("hit and armed, and filling while its refill was out, for the held wait %0d", index),
                 "a response without, and the wait still live");
      end
    endfunction

  endclass

endpackage
