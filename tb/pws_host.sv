package pws_host_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import pws_pkg::*;
  import pws_ref_model_pkg::*;

  // READY PATTERN
  // Random ready with stall phases of random length.
  class ready_pattern;
    int open_percent  = 100;
    int stall_percent = 0;      // chance a cycle of starting a stall phase
    int stall_min     = 1;
    int stall_max     = 1;
    bit hold;
    int stall_left;

    function void set(int open, int stall = 0, int shortest = 1, int longest = 1);
      open_percent  = open;
      stall_percent = stall;
      stall_min     = shortest;
      stall_max     = longest;
      stall_left    = 0;
    endfunction

    function bit next();
      if (hold) return 1'b0;
      if (stall_left > 0) begin
        stall_left--;
        return 1'b0;
      end
      if (stall_percent > 0 && random_chance(stall_percent)) begin
        stall_left = stall_min + random_below(stall_max - stall_min + 1) - 1;
        return 1'b0;
      end
      return random_chance(open_percent);
    endfunction
  endclass

  // HOST
  // Answers refill requests from host memory, out of order, after a random
  // delay, and never with data that includes an update not yet accepted.
  class pws_host;
    pws_ref_model model;
    ready_pattern rfq_pattern;
    ready_pattern rfd_pattern;
    ready_pattern ntf_pattern;
    int delay_min = 2;
    int delay_max = 24;
    longint rfq_closed_until;                  // rfq_ready low at every edge before this one
    bit hold_all;
    bit hold_word [addr_t];
    bit answer_once [addr_t];                  // held again once one answer is chosen
    word_t forced_data [addr_t];               // one answer for the word with this data

    typedef struct {
      refill_id_t id;
      addr_t      addr;
      longint     due;
      int         epoch;
    } request_t;

    request_t requests [$];

    // PORT OUTPUTS
    bit         rfq_ready;
    bit         ntf_ready;
    bit         rfd_valid;
    refill_id_t rfd_id = '0;
    word_t      rfd_data = '0;
    addr_t      rfd_addr;
    int         rfd_epoch;

    // RECORDS FOR DIRECTED TESTS
    longint     answer_cycle [addr_t];
    int         answers_for [addr_t];
    int         stale_answers;

    function new(pws_ref_model model_handle);
      model       = model_handle;
      rfq_pattern = new();
      rfd_pattern = new();
      ntf_pattern = new();
    endfunction

    function int outstanding();
      return requests.size() + (rfd_valid ? 1 : 0);
    endfunction

    function void hold(addr_t addr);
      hold_word[addr] = 1'b1;
    endfunction

    function void release_word(addr_t addr);
      hold_word.delete(addr);
      answer_once.delete(addr);
    endfunction

    function void release_once(addr_t addr);
      hold_word.delete(addr);
      answer_once[addr] = 1'b1;
    endfunction

    function void rfq_accepted(refill_id_t id, addr_t addr, longint cycle);
      request_t request;
      request.id    = id;
      request.addr  = addr;
      request.due   = cycle + delay_min + random_below(delay_max - delay_min + 1);
      request.epoch = model.epoch;
      requests.push_back(request);
    endfunction

    // No request taken before a power-up reset is answered, and no answer
    // already chosen is presented.
    function void power_up_reset();
      requests.delete();
      forced_data.delete();
      rfd_valid = 1'b0;
    endfunction

    function void rfd_accepted(longint cycle);
      model.refill_answered(rfd_id);
      answer_cycle[rfd_addr] = cycle;
      answers_for[rfd_addr]  = answers_for.exists(rfd_addr) ? answers_for[rfd_addr] + 1 : 1;
      if (rfd_epoch != model.epoch) stale_answers++;
      rfd_valid = 1'b0;
    endfunction

    function bit answerable(request_t request, longint cycle);
      if (hold_all || hold_word.exists(request.addr)) return 1'b0;
      if (request.due > cycle) return 1'b0;
      if (forced_data.exists(request.addr)) return 1'b1;
      return model.pending_updates[request.addr] == 0;
    endfunction

    // Outputs for the next cycle.
    function void step(longint cycle);
      int candidates [$];
      int choice;
      rfq_ready = rfq_pattern.next() && cycle + 1 >= rfq_closed_until;
      ntf_ready = ntf_pattern.next();
      if (!rfd_valid && rfd_pattern.next()) begin
        foreach (requests[position]) begin
          if (answerable(requests[position], cycle)) candidates.push_back(position);
        end
        if (candidates.size() > 0) begin
          choice = candidates[random_below(candidates.size())];
          rfd_valid = 1'b1;
          rfd_id    = requests[choice].id;
          rfd_addr  = requests[choice].addr;
          rfd_epoch = requests[choice].epoch;
          if (answer_once.exists(rfd_addr)) begin
            answer_once.delete(rfd_addr);
            hold_word[rfd_addr] = 1'b1;
          end
          if (forced_data.exists(rfd_addr)) begin
            rfd_data = forced_data[rfd_addr];
            forced_data.delete(rfd_addr);
          end else begin
            rfd_data = model.read_memory(rfd_addr);
          end
          requests.delete(choice);
        end
      end
    endfunction

  endclass

endpackage
