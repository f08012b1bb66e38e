--- a/rtl/jal_pkg.sv
+++ b/rtl/jal_pkg.sv
@@ -29,7 +29,9 @@
   } config_t;
 
   // Per-ramp record after the gate decision
+  // The hold count leads, so that the other fields keep their bit positions.
   typedef struct packed {
+    logic [2:0] hold_remaining;
     logic interfered;
     logic frozen;
     logic acquiring;
@@ -70,7 +72,8 @@
   endfunction
 
   function automatic logic [31:0] status_word(input record_t record);
-    return {2'b00, record.floor, 4'b0000, record.length_error, record.acquiring, record.frozen, record.interfered};
+    return {2'b00, record.floor, 1'b0, record.hold_remaining, record.length_error, record.acquiring, record.frozen,
+            record.interfered};
   endfunction
 
 endpackage
--- a/rtl/jal_gate.sv
+++ b/rtl/jal_gate.sv
@@ -35,8 +35,9 @@
     logic length_error;
   } arrival_t;
 
-  // The frozen flag leads, so that the other fields keep their bit positions.
+  // The hold count and the frozen flag lead, so that the other fields keep their bit positions.
   typedef struct packed {
+    logic [2:0] hold_remaining;
     logic frozen;
     logic [FLOOR_WIDTH-1:0] floor;
     logic interfered;
@@ -291,6 +292,7 @@
   logic [FLOOR_WIDTH-1:0] noise;
   logic [2:0] hold_count_q;
   logic held;
+  logic [2:0] hold_remaining;
 
   assign relearn = setup_q.relearn || relearn_carry_q;
   assign acquiring = !short_q && (relearn || !acquired_q);
@@ -304,6 +306,7 @@
     decision.floor = floor_q;
     decision.interfered = interfered;
     decision.frozen = interfered || held;
+    decision.hold_remaining = hold_remaining;
     decision.acquiring = acquiring;
     decision.unity = !(interfered || clean) || noise == '0;
     decision.noise = (interfered || clean) ? noise : '0;
@@ -372,6 +375,18 @@
     end
   end
 
+  // Hold reported in the status
+  // A ramp reports the counter it leaves only while the block stays acquired with no relearn pending, because
+  // otherwise the next well-formed ramp acquires and clears it. The two terms repeat the D inputs of acquired_q and
+  // relearn_carry_q at the decision, and those registers keep their own logic, so the B stepping's cells stay as
+  // they are.
+  logic acquired_next;
+  logic relearn_carry_next;
+
+  assign acquired_next = acquiring || (acquired_q && !reacquire);
+  assign relearn_carry_next = short_q && relearn;
+  assign hold_remaining = (acquired_next && !relearn_carry_next) ? hold_next : 3'd0;
+
   // Clean floor candidates
   // They are formed with the decision and C moves one cycle later, which only delays the next ramp's load.
   logic signed [CLEAN_WIDTH+1:0] margin;
@@ -432,6 +447,7 @@
   always_comb begin
     record.interfered = head_result.interfered;
     record.frozen = head_result.frozen;
+    record.hold_remaining = head_result.hold_remaining;
     record.acquiring = head_result.acquiring;
     record.length_error = head.length_error;
     record.unity_gain = head_result.unity;
