--- a/rtl/eng_csr.sv
+++ b/rtl/eng_csr.sv
@@ -39,13 +39,15 @@
   logic                    execute;
   logic                    write_enable;
   logic [9:0]              word;
-  logic [COUNTERS-1:0]     counter_clear;
+  logic [COUNTERS-1:0]     counter_write;
   logic [1:0]              update_events;
   logic                    arm_event;
   logic                    snoop_event;
   logic [3:0]              slice_sum [7];              // update_hit up to snoop_hit
   logic [3:0]              increment [COUNTERS];
   logic [31:0]             counter   [COUNTERS];
+  logic [32:0]             counter_sum [COUNTERS];
+  logic [31:0]             counter_next [COUNTERS];
   logic [31:0]             status;
   logic [31:0]             read_value;
 
@@ -57,7 +59,7 @@
 
   always_comb begin
     for (int k = 0; k < COUNTERS; k++) begin
-      counter_clear[k] = write_enable & (word == WORD_COUNTER + 10'(k));
+      counter_write[k] = write_enable & (word == WORD_COUNTER + 10'(k));
     end
   end
 
@@ -107,12 +109,27 @@
   end
 
   // COUNTERS
+  // A counter stops at all ones. A write loads the bytes that wstrb
+  // selects, and an event in the cycle of the write is lost.
+  always_comb begin
+    for (int k = 0; k < COUNTERS; k++) begin
+      counter_sum[k]  = {1'b0, counter[k]} + 33'(increment[k]);
+      counter_next[k] = counter_sum[k][32] ? '1 : counter_sum[k][31:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int k = 0; k < COUNTERS; k++) begin
-      if (core_reset || counter_clear[k]) begin
+      if (core_reset) begin
         counter[k] <= '0;
+      end else if (counter_write[k]) begin
+        for (int b = 0; b < 4; b++) begin
+          if (request_wstrb[b]) begin
+            counter[k][8*b +: 8] <= request_wdata[8*b +: 8];
+          end
+        end
       end else begin
-        counter[k] <= counter[k] + 32'(increment[k]);
+        counter[k] <= counter_next[k];
       end
     end
   end
--- a/rtl/slice_wait_eval.sv
+++ b/rtl/slice_wait_eval.sv
@@ -202,7 +202,7 @@
       COND_EQ:     met = value == wait_operand;
       COND_GE:     met = value >= wait_operand;
       COND_NE:     met = value != wait_operand;
-      default:     met = (value & wait_operand) == wait_operand;
+      default:     met = (value & wait_operand) != '0;
     endcase
   end
 
--- a/tb/pws_bench.sv
+++ b/tb/pws_bench.sv
@@ -83,6 +83,7 @@
   localparam longint WATCHDOG_CYCLES = 300000;
   localparam word_t  NEVER           = 64'hDEAD_BEEF_0000_0000;   // operand of waits that must not fire
   localparam word_t  STALE           = 64'h0BAD_0BAD_0BAD_0BAD;   // refill data that must be dropped
+  localparam word_t  HIGH_BITS       = 64'hA500_0000_0000_0000;   // bits that no generated value reaches
 
   // REGISTER MAP
   localparam logic [11:0] REG_ID          = 12'h000;
@@ -98,6 +99,8 @@
   localparam logic [11:0] REG_SNOOP_HITS  = 12'h02C;
   localparam logic [11:0] REG_ARMS        = 12'h030;
   localparam logic [11:0] REG_SNOOPS      = 12'h034;
+  localparam logic [11:0] COUNTER_REGS [10] = '{REG_UPDATES, REG_UPDATE_HITS, REG_MERGES, REG_FIRES, REG_SET_FULLS,
+                                                REG_RETRIES, REG_REFILLS, REG_SNOOP_HITS, REG_ARMS, REG_SNOOPS};
   localparam logic [31:0] ID_VALUE        = 32'h5057_5331;
   localparam logic [31:0] CTRL_RESET      = 32'h0000_0201;
   localparam logic [31:0] CTRL_FIELDS     = 32'h0000_0301;
@@ -200,6 +203,7 @@
     int     axi_edges_after_reset;
     int     axi_edges_in_reset;
     int     axi_edges_total;
+    longint last_axi_cycle;                    // the last edge of clk at which axi_aclk rose
     bit     axi_reset_seen;
     int     ar_accept_after_reset;             // AXI edges from the end of the AXI reset
     real    ar_accept_time;
@@ -572,6 +576,7 @@
     // axi_aclk rises with this edge of clk.
     function void axi_step(core_sample_t sample);
       axi_edges_total++;
+      last_axi_cycle = cycle;
       if (sample.s_axi_arvalid === 1'b1 && sample.axi.arready === 1'b1) begin
         ar_accept_after_reset = axi_edges_after_reset + 1;
         ar_accept_time        = $realtime;
@@ -757,7 +762,8 @@
           COND_EQ: item.operand = value + 1 + random_below(3);
           COND_GE: item.operand = value + 1 + random_below(600);
           COND_NE: item.operand = value;
-          default: item.operand = word_t'(1) << random_below(12);
+          // a MASKED wait also names bits that the word never takes
+          default: item.operand = (word_t'(1) << random_below(12)) | HIGH_BITS;
         endcase
       end
       item.index      = new_index();
@@ -1007,8 +1013,24 @@
         mismatch("s_axi_bresp", $sformatf("%0d for the write of %h", expected_resp, addr), $sformatf("%0d", axi.write_resp));
       end
       if (addr == REG_CTRL && strb[1]) model.retry_limit = int'(data[9:8]);
+      if (!axi.write_timed_out && axi.write_resp === 2'b00) load_model_count(addr, data, strb);
     endtask
 
+    // The model's counts take a write as the registers do.
+    function void load_model_count(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
+      case (addr)
+        REG_UPDATES:    model.count_updates    = count_load(model.count_updates, data, strb);
+        REG_ARMS:       model.count_arms       = count_load(model.count_arms, data, strb);
+        REG_SNOOPS:     model.count_snoops     = count_load(model.count_snoops, data, strb);
+        REG_FIRES:      model.count_fires      = count_load(model.count_fires, data, strb);
+        REG_SET_FULLS:  model.count_set_fulls  = count_load(model.count_set_fulls, data, strb);
+        REG_RETRIES:    model.count_retries    = count_load(model.count_retries, data, strb);
+        REG_REFILLS:    model.count_refills    = count_load(model.count_refills, data, strb);
+        REG_SNOOP_HITS: model.count_snoop_hits = count_load(model.count_snoop_hits, data, strb);
+        default: ;
+      endcase
+    endfunction
+
     task axi_read(logic [11:0] addr, output logic [31:0] data);
       int done;
       done = axi.reads_done + axi.reads.size() + (axi.read_busy ? 1 : 0) + 1;
@@ -1130,7 +1152,7 @@
       int     indices [4];
       longint start;
       logic [1:0] conds [4] = '{COND_GE, COND_NE, COND_MASKED, COND_EQ};
-      word_t  operands [4]  = '{10, 5, 4, 11};
+      word_t  operands [4]  = '{10, 5, 12, 11};
       word_t  preloads [4]  = '{8, 5, 0, 8};
       word_t  expected [4]  = '{10, 6, 4, 11};
       int     index;
@@ -3027,12 +3049,11 @@
       check_counters("without gating");
       expect_register(REG_STATUS, 32'h0000_FF01, 32'h0000_FF01, "STATUS when quiet");
 
-      foreach (cleared[position]) axi_write(cleared[position], 32'hFFFF_FFFF);
+      foreach (cleared[position]) axi_write(cleared[position], 32'h0);
       axi_write(REG_UPDATE_HITS, 32'h1234_5678);
       axi_write(REG_MERGES, 32'h0);
-      model.clear_counts();
       check_counters("after clearing");
-      expect_register(REG_UPDATE_HITS, 0, 32'hFFFF_FFFF, "UPDATE_HITS after clearing");
+      expect_register(REG_UPDATE_HITS, 32'h1234_5678, 32'hFFFF_FFFF, "UPDATE_HITS after a load");
       expect_register(REG_MERGES, 0, 32'hFFFF_FFFF, "MERGES after clearing");
 
       // updates to a VALID word are hits, updates to words not cached are not
@@ -3041,7 +3062,7 @@
       for (int step = 0; step < 5; step++) send_update(step % 2, 1'b0, cached, step, cycle + 10 * step + 2);
       for (int step = 0; step < 3; step++) send_update(step % 2, 1'b1, new_word(step, 9), 1, cycle + 10 * step + 5);
       drain();
-      expect_register(REG_UPDATE_HITS, 5, 32'hFFFF_FFFF, "UPDATE_HITS after five updates of a VALID word");
+      expect_register(REG_UPDATE_HITS, 32'h1234_567D, 32'hFFFF_FFFF, "UPDATE_HITS after five updates of a VALID word");
       check_counters("after the hits");
       axi_write(REG_CTRL, 32'h0000_0201);
     endtask
@@ -3166,6 +3187,383 @@
       axi_write(REG_CTRL, 32'h0000_0201);
     endtask
 
+    // MASKED WAITS
+    // The operands overlap the values in part, so a wait that needs every
+    // bit of its operand stays silent where these expect FIRED.
+    task test_masked(int slice);
+      addr_t      word;
+      addr_t      other;
+      addr_t      missing [3];
+      int         missing_indices [3];
+      word_t      preloads [3] = '{64'h8001, 64'h00FF, '1};
+      word_t      operands [3] = '{64'hFF00, 64'hFF00, 64'h0};
+      int         index;
+      int         zero_index;
+      logic [31:0] merges;
+      longint     start;
+
+      model.note($sformatf("MASKED waits at arm, update and refill in slice %0d", slice));
+      word = new_word(slice, 70);
+      prepare_cached(word);
+
+      // at the arm, on a VALID word
+      send_update(0, 1'b0, word, 64'h150);
+      wait_inputs_idle();
+      tick(20);
+      index = new_index();
+      send_arm(word, COND_MASKED, 64'h30, index);
+      expect_outcome(index, NTF_FIRED, 64'h150, 300);
+
+      // at updates: other bits only, then one bit of the operand
+      index = new_index();
+      prepare_armed_hit(word, COND_MASKED, 64'h0A, index);
+      send_update(1, 1'b0, word, 64'h1F5);
+      expect_silent(index, 60);
+      send_update(1, 1'b0, word, 64'h152);
+      expect_outcome(index, NTF_FIRED, 64'h152, 300);
+
+      // a zero operand is never met, at the arm or at any value
+      zero_index = new_index();
+      prepare_armed_hit(word, COND_MASKED, 64'h0, zero_index);
+      send_update(0, 1'b0, word, '1);
+      send_update(0, 1'b1, word, 1);
+      send_update(0, 1'b0, word, 64'h8000_0000_0000_0001);
+      expect_silent(zero_index, 60);
+      index = new_index();
+      send_arm(word, COND_MASKED, 64'h8000_0000_0000_0000, index);
+      expect_outcome(zero_index, NTF_REPLACED, 0, 300);
+      expect_outcome(index, NTF_FIRED, 64'h8000_0000_0000_0001, 300);
+
+      // a merged run of ADDs from 0 meets 6 first at 2, and fires only there
+      send_update(0, 1'b0, word, 0);
+      index = new_index();
+      prepare_armed_hit(word, COND_MASKED, 64'h6, index);
+      axi_write(REG_MERGES, 0);
+      other = new_word(slice, 71);
+      start = cycle + 4;
+      send_update(slice % 2, 1'b0, other, 0, start);
+      for (int step = 0; step < 6; step++) send_update(slice % 2, 1'b1, word, 1, start + 1 + step);
+      expect_outcome(index, NTF_FIRED, 2, 500);
+      wait_inputs_idle();
+      tick(40);
+      axi_read(REG_MERGES, merges);
+      model.note($sformatf("%0d merges in the run of six ADDs", merges));
+      if (merges == 0) begin
+        mismatch("s_axi_rdata", $sformatf("MERGES of at least 1 after six ADDs in a row to one word of slice %0d", slice),
+                 "0");
+      end
+
+      // at refills: met, other bits only, and a zero operand
+      for (int word_number = 0; word_number < 3; word_number++) begin
+        missing[word_number]         = new_word(slice, 72 + word_number);
+        missing_indices[word_number] = new_index();
+        model.preload(missing[word_number], preloads[word_number]);
+        send_arm(missing[word_number], COND_MASKED, operands[word_number], missing_indices[word_number]);
+      end
+      expect_outcome(missing_indices[0], NTF_FIRED, 64'h8001, 1000);
+      wait_answers(missing[1], 1);
+      wait_answers(missing[2], 1);
+      expect_silent(missing_indices[1], 40);
+      expect_silent(missing_indices[2], 0);
+      send_update(0, 1'b1, missing[1], 1);
+      expect_outcome(missing_indices[1], NTF_FIRED, 64'h100, 300);
+      index = new_index();
+      send_arm(missing[2], COND_GE, 0, index);
+      expect_outcome(missing_indices[2], NTF_REPLACED, 0, 300);
+      expect_outcome(index, NTF_FIRED, '1, 300);
+      tick(40);
+    endtask
+
+    // Each bit of the word as the only bit of a MASKED operand: not met with
+    // every other bit set, met at an update and at an arm.
+    task test_masked_bits(int slice);
+      addr_t word;
+      word_t single;
+      int    index;
+
+      model.note($sformatf("MASKED waits on each bit of the word in slice %0d", slice));
+      word = new_word(slice, 76);
+      prepare_cached(word);
+      for (int position = 0; position < WORD_W; position++) begin
+        single = word_t'(1) << position;
+        send_update(position % 2, 1'b0, word, ~single);
+        index = new_index();
+        prepare_armed_hit(word, COND_MASKED, single, index);
+        send_update(position % 2, 1'b0, word, single);
+        expect_outcome(index, NTF_FIRED, single, 300);
+        index = new_index();
+        send_arm(word, COND_MASKED, single, index);
+        expect_outcome(index, NTF_FIRED, single, 300);
+      end
+      tick(40);
+    endtask
+
+    // COUNTERS
+    function string counter_name(logic [11:0] addr);
+      case (addr)
+        REG_UPDATES:     return "UPDATES";
+        REG_UPDATE_HITS: return "UPDATE_HITS";
+        REG_MERGES:      return "MERGES";
+        REG_FIRES:       return "FIRES";
+        REG_SET_FULLS:   return "SET_FULLS";
+        REG_RETRIES:     return "RETRIES";
+        REG_REFILLS:     return "REFILLS";
+        REG_SNOOP_HITS:  return "SNOOP_HITS";
+        REG_ARMS:        return "ARMS";
+        default:         return "SNOOPS";
+      endcase
+    endfunction
+
+    // Every counter is loaded whole, then in alternate bytes, so that each
+    // byte lane is seen both written and kept.
+    task test_counter_loads();
+      logic [11:0] addr;
+      logic [31:0] data;
+      logic [31:0] loaded;
+      int          writes_before;
+      int          reads_before;
+
+      model.note("counter loads with byte strobes");
+      drain();
+      foreach (COUNTER_REGS[position]) begin
+        addr = COUNTER_REGS[position];
+        axi_write(addr, 32'h1122_3344);
+        expect_register(addr, 32'h1122_3344, 32'hFFFF_FFFF, {counter_name(addr), " after a full load"});
+        axi_write(addr, 32'hAABB_CCDD, 4'b0101);
+        expect_register(addr, 32'h11BB_33DD, 32'hFFFF_FFFF, {counter_name(addr), " after a load of bytes 0 and 2"});
+        axi_write(addr, 32'h5566_7788, 4'b1010);
+        expect_register(addr, 32'h55BB_77DD, 32'hFFFF_FFFF, {counter_name(addr), " after a load of bytes 1 and 3"});
+        axi_write(addr, 32'hFFFF_FFFF, 4'b0000);
+        expect_register(addr, 32'h55BB_77DD, 32'hFFFF_FFFF, {counter_name(addr), " after a write with no strobe"});
+      end
+      foreach (COUNTER_REGS[position]) begin
+        axi_write(COUNTER_REGS[position], 32'h0);
+        expect_register(COUNTER_REGS[position], 0, 32'hFFFF_FFFF, {counter_name(COUNTER_REGS[position]), " after a write of 0"});
+      end
+
+      // a read presented together with a load of bytes 0 and 3
+      foreach (COUNTER_REGS[position]) begin
+        addr          = COUNTER_REGS[position];
+        data          = 32'hC0DE_5A00 | 32'(position + 1);
+        loaded        = count_load(0, data, 4'b1001);
+        writes_before = axi.writes_done;
+        reads_before  = axi.reads_done;
+        axi.write(addr, data, 4'b1001);
+        axi.read(addr);
+        while (axi.writes_done == writes_before || axi.reads_done == reads_before) tick();
+        load_model_count(addr, data, 4'b1001);
+        if (axi.read_data !== loaded) begin
+          mismatch("s_axi_rdata", $sformatf("%s = %h from a read presented with its load", counter_name(addr), loaded),
+                   $sformatf("%h", axi.read_data));
+        end
+      end
+      foreach (COUNTER_REGS[position]) axi_write(COUNTER_REGS[position], 32'h0);
+      check_counters("after the loads");
+    endtask
+
+    // Counters loaded just below the top take events one at a time and two
+    // in one cycle, and stop at all ones.
+    task test_counter_saturation();
+      logic [31:0] pair_steps [3] = '{32'hFFFF_FFFD, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+      logic [31:0] hit_steps [3]  = '{32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+      addr_t       word;
+      addr_t       cached [2];
+      int          index;
+      longint      start;
+
+      model.note("counters stopping at all ones, one event at a time");
+      drain();
+      axi_write(REG_UPDATES, 32'hFFFF_FFFD);
+      axi_write(REG_ARMS, 32'hFFFF_FFFD);
+      axi_write(REG_REFILLS, 32'hFFFF_FFFD);
+      axi_write(REG_FIRES, 32'hFFFF_FFFD);
+      for (int step = 0; step < 4; step++) begin
+        word  = new_word(step, 81);
+        index = new_index();
+        send_arm(word, COND_GE, 0, index);
+        expect_outcome(index, NTF_FIRED, 0, 1000);
+        send_update(step % 2, 1'b0, word, step + 1);
+        wait_inputs_idle();
+        tick(30);
+        check_counters($sformatf("after %0d single events from two below the top", step + 1));
+      end
+      foreach (COUNTER_REGS[position]) begin
+        if (COUNTER_REGS[position] inside {REG_UPDATES, REG_ARMS, REG_REFILLS, REG_FIRES}) begin
+          expect_register(COUNTER_REGS[position], 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+                          {counter_name(COUNTER_REGS[position]), " after four events from two below the top"});
+        end
+      end
+
+      // two updates accepted in one cycle
+      model.note("UPDATES and UPDATE_HITS with two events in one cycle");
+      axi_write(REG_UPDATES, 32'hFFFF_FFFB);
+      for (int step = 0; step < 4; step++) begin
+        if (step == 3) axi_write(REG_UPDATES, 32'hFFFF_FFFE);
+        start = cycle + 4;
+        send_update(0, 1'b0, new_word(0, 82), 1, start);
+        send_update(1, 1'b0, new_word(1, 82), 1, start);
+        wait_inputs_idle();
+        tick(30);
+        if (port_accept_cycle[0] != port_accept_cycle[1] || port_accept_cycle[0] != start) begin
+          mismatch("upd1_ready", $sformatf("both updates accepted at cycle %0d", start),
+                   $sformatf("upd0 at %0d and upd1 at %0d", port_accept_cycle[0], port_accept_cycle[1]));
+        end
+        expect_register(REG_UPDATES, step < 3 ? pair_steps[step] : 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+                        $sformatf("UPDATES after pair %0d of updates in one cycle", step + 1));
+      end
+
+      // the slices' hits of two updates taken together may reach the
+      // counter in one cycle or in two, with the same result
+      cached[0] = new_word(2, 83);
+      cached[1] = new_word(3, 83);
+      cache_words('{cached[0], cached[1]});
+      axi_write(REG_UPDATE_HITS, 32'hFFFF_FFFC);
+      for (int step = 0; step < 3; step++) begin
+        start = cycle + 4;
+        send_update(0, 1'b0, cached[0], step, start);
+        send_update(1, 1'b0, cached[1], step, start);
+        wait_inputs_idle();
+        tick(30);
+        expect_register(REG_UPDATE_HITS, hit_steps[step], 32'hFFFF_FFFF,
+                        $sformatf("UPDATE_HITS after pair %0d of hits", step + 1));
+      end
+      check_counters("after the pairs");
+
+      model.note("every counter loaded one below the top, then two or more events of each kind");
+      foreach (COUNTER_REGS[position]) axi_write(COUNTER_REGS[position], 32'hFFFF_FFFE);
+      counter_events();
+      foreach (COUNTER_REGS[position]) begin
+        expect_register(COUNTER_REGS[position], 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+                        {counter_name(COUNTER_REGS[position]), " after events from one below the top"});
+      end
+      check_counters("at the top");
+      foreach (COUNTER_REGS[position]) axi_write(COUNTER_REGS[position], 32'h0);
+      check_counters("after writes of 0");
+    endtask
+
+    // At least two events for every counter, three merged runs of ADDs
+    // among them.
+    task counter_events();
+      addr_t full_set [4];
+      int    full_indices [4];
+      int    extra_index;
+      addr_t cached [2];
+      addr_t other;
+      longint start;
+
+      cached[0] = new_word(4, 84);
+      cached[1] = new_word(5, 84);
+      cache_words('{cached[0], cached[1]});
+      for (int run = 0; run < 3; run++) begin
+        other = new_word(4, 85);
+        start = cycle + 4;
+        send_update(0, 1'b0, other, 0, start);
+        for (int step = 0; step < 6; step++) send_update(0, 1'b1, cached[0], 1, start + 1 + step);
+        wait_inputs_idle();
+        tick(40);
+      end
+      send_snoop(cached[0]);
+      send_snoop(cached[1]);
+      wait_response(cached[0], 1);
+      wait_response(cached[1], 1);
+
+      for (int way = 0; way < 4; way++) begin
+        full_set[way]     = new_word(6, 86);
+        full_indices[way] = new_index();
+        send_arm(full_set[way], COND_EQ, NEVER + way, full_indices[way]);
+      end
+      for (int way = 0; way < 4; way++) wait_answers(full_set[way], 1);
+      wait_inputs_idle();
+      tick(40);
+      for (int extra = 0; extra < 2; extra++) begin
+        extra_index = new_index();
+        send_arm(new_word(6, 86), COND_EQ, NEVER, extra_index);
+        expect_outcome(extra_index, NTF_SET_FULL, 0, 500);
+      end
+      for (int way = 0; way < 4; way++) send_update(way % 2, 1'b0, full_set[way], NEVER + way);
+      for (int way = 0; way < 4; way++) expect_outcome(full_indices[way], NTF_FIRED, NEVER + way, 500);
+
+      race_to_retry(2, 1'b0, 5, 87);
+      race_to_retry(2, 1'b1, 7, 88);
+      drain();
+    endtask
+
+    // LOAD AND EVENT IN ONE CYCLE
+    // Only byte 3 is loaded, over a low byte of 0xFF (0xFE for two events).
+    // Events counted before or after the load carry into byte 1, and only
+    // those of the load's own cycle, being lost, leave the low byte as
+    // preset. Each try starts at the same phase of axi_aclk with the events
+    // one cycle later than in the try before, so exactly one try inside the
+    // window must show the loss.
+    localparam int LOAD_WINDOW  = 32;
+    localparam int WRITE_DELAY  = 16;              // even, to keep the phase of axi_aclk
+
+    task sweep_load_against_event(logic [11:0] addr, addr_t words [2], int events);
+      logic [31:0] preset;
+      logic [31:0] data;
+      int          lost_offset;
+      int          losses;
+      longint      aligned;
+      string       results;
+
+      preset      = 32'h0000_0100 - 32'(events);
+      losses      = 0;
+      lost_offset = -1;
+      results     = "";
+      for (int offset = 0; offset < LOAD_WINDOW; offset++) begin
+        axi_write(addr, preset);
+        tick(10);
+        while (last_axi_cycle != cycle) tick();
+        aligned = cycle;
+        for (int port = 0; port < events; port++) send_update(port, 1'b0, words[port], offset, aligned + 2 + offset);
+        tick(WRITE_DELAY);
+        axi_write(addr, 32'h1200_0000, 4'b1000);
+        wait_inputs_idle();
+        tick(30);
+        for (int port = 0; port < events; port++) begin
+          if (port_accept_cycle[port] != aligned + 2 + offset) begin
+            mismatch($sformatf("upd%0d_ready", port), $sformatf("the update accepted at cycle %0d", aligned + 2 + offset),
+                     $sformatf("cycle %0d", port_accept_cycle[port]));
+          end
+        end
+        axi_read(addr, data);
+        results = {results, $sformatf(" %0d:%h", offset, data[15:0])};
+        if (data === (32'h1200_0000 | preset)) begin
+          losses++;
+          lost_offset = offset;
+        end else if (data !== 32'h1200_0100) begin
+          mismatch("s_axi_rdata", $sformatf("%s = 12000100 with the events counted, or %h with them lost in the load's cycle",
+                                            counter_name(addr), 32'h1200_0000 | preset),
+                   $sformatf("%h for events at offset %0d", data, offset));
+        end
+      end
+      model.note($sformatf("%s, %0d events a cycle, low bytes by offset:%s", counter_name(addr), events, results));
+      if (losses != 1 || lost_offset == 0 || lost_offset == LOAD_WINDOW - 1) begin
+        mismatch("s_axi_rdata", $sformatf("events lost at exactly one offset inside the window of %0d for %s",
+                                          LOAD_WINDOW, counter_name(addr)),
+                 $sformatf("%0d losses, the last at offset %0d", losses, lost_offset));
+      end
+      axi_write(addr, 32'h0);
+    endtask
+
+    task test_load_with_event();
+      addr_t missing [2];
+      addr_t cached [2];
+
+      model.note("counter loads in the cycle of an event");
+      drain();
+      missing[0] = new_word(0, 90);
+      missing[1] = new_word(1, 90);
+      sweep_load_against_event(REG_UPDATES, missing, 1);
+      sweep_load_against_event(REG_UPDATES, missing, 2);
+      cached[0] = new_word(2, 91);
+      cached[1] = new_word(3, 91);
+      cache_words('{cached[0], cached[1]});
+      sweep_load_against_event(REG_UPDATE_HITS, cached, 1);
+      drain();
+      check_counters("after the loads against events");
+    endtask
+
     // RANDOM MIX
     task test_random();
       int phases;
@@ -3300,6 +3698,17 @@
           test_retry_limits();
           test_axi_reset();
         end
+        "masked": begin
+          for (int slice = 0; slice < NUM_SLICES; slice++) begin
+            test_masked(slice);
+            test_masked_bits(slice);
+          end
+        end
+        "counters": begin
+          test_counter_loads();
+          test_counter_saturation();
+          test_load_with_event();
+        end
         "random": test_random();
         default: mismatch("plusargs", "a known +test name", test_name);
       endcase
--- a/tb/pws_ref_model.sv
+++ b/tb/pws_ref_model.sv
@@ -114,10 +114,30 @@
       COND_EQ:     return value == operand;
       COND_GE:     return value >= operand;
       COND_NE:     return value != operand;
-      default:     return (value & operand) == operand;
+      default:     return (value & operand) != '0;
     endcase
   endfunction
 
+  // EVENT COUNTERS
+  // A counter stops at all ones. Adding events one at a time with this stop
+  // gives the same count as adding a whole cycle's events at once.
+  localparam int unsigned COUNT_MAX = 32'hFFFF_FFFF;
+
+  function automatic int unsigned count_up(int unsigned count, int unsigned events = 1);
+    logic [32:0] sum;
+    sum = {1'b0, count} + {1'b0, events};
+    return sum[32] ? COUNT_MAX : sum[31:0];
+  endfunction
+
+  function automatic int unsigned count_load(int unsigned count, logic [31:0] data, logic [3:0] strb);
+    logic [31:0] loaded;
+    loaded = count;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (strb[lane]) loaded[8*lane +: 8] = data[8*lane +: 8];
+    end
+    return loaded;
+  endfunction
+
   function automatic string status_name(logic [1:0] status);
     case (status)
       NTF_FIRED:    return "FIRED";
@@ -294,7 +314,7 @@
       pending_updates[addr]--;
       value = op ? history[addr][$] + operand : operand;
       history[addr].push_back(value);
-      if (counted) count_updates++;
+      if (counted) count_updates = count_up(count_updates);
       count_event(addr);
     endfunction
 
@@ -328,7 +348,7 @@
       if (index_live(index)) begin
         mismatch("arm", $sformatf("a free index for the arm of %h", addr), $sformatf("index %0d still live", index));
       end
-      count_arms++;
+      count_arms = count_up(count_arms);
       armed_since_reset[addr] = 1'b1;
       // A wait that replaces another on a FILLING word takes over its refill
       // entry, and with it the races counted so far.
@@ -416,7 +436,7 @@
                                       history_text(entry.addr, entry.first_value)),
                      $sformatf("FIRED value %0d", value));
           end
-          count_fires++;
+          count_fires = count_up(count_fires);
         end
         NTF_SET_FULL: begin
           if (entry.others_live < NUM_WAYS) begin
@@ -424,7 +444,7 @@
                                       index, hash_slice(entry.addr), hash_set(entry.addr)),
                      $sformatf("SET_FULL with %0d", entry.others_live));
           end
-          count_set_fulls++;
+          count_set_fulls = count_up(count_set_fulls);
         end
         NTF_RETRY: begin
           effective_limit = (entry.limit_at_arm == retry_limit) ? ((retry_limit == 0) ? 1 : retry_limit) : 1;
@@ -432,7 +452,7 @@
             mismatch("ntf", $sformatf("RETRY index %0d only after %0d updates or snoops of %h", index, effective_limit, entry.addr),
                      $sformatf("RETRY after %0d", entry.events));
           end
-          count_retries++;
+          count_retries = count_up(count_retries);
         end
         default: begin
           if (!entry.replaceable) begin
@@ -493,7 +513,7 @@
       end
       refills[int'(id)] = '{addr: addr, epoch: epoch};
       refill_requests_for[addr] = refill_requests_for.exists(addr) ? refill_requests_for[addr] + 1 : 1;
-      count_refills++;
+      count_refills = count_up(count_refills);
     endfunction
 
     function void refill_answered(refill_id_t id);
@@ -534,7 +554,7 @@
       int held;
       int indices [$];
       touch(addr);
-      count_snoops++;
+      count_snoops = count_up(count_snoops);
       held = -1;
       if (live_by_word.exists(addr)) begin
         indices = live_by_word[addr];
@@ -571,7 +591,7 @@
       if (snoop.held_wait >= 0 && (!hit || !armed || (snoop.refill_out && refill_outstanding(snoop.addr) && !filling))) begin
         owe_retry(snoop.held_wait, $sformatf("hit %b armed %b filling %b for %h", hit, armed, filling, snoop.addr));
       end
-      if (hit) count_snoop_hits++;
+      if (hit) count_snoop_hits = count_up(count_snoop_hits);
     endfunction
 
     function void owe_retry(int index, string response);
