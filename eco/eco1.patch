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
 
