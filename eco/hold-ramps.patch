--- a/rtl/jal_gate.sv
+++ b/rtl/jal_gate.sv
@@ -2,7 +2,8 @@
 // A ramp is stored in one of three slots as it arrives. Its decision then takes four cycles (operand registers,
 // partial products, sums and compares, decision), and a fifth moves the clean floor C. Only one ramp is decided at a
 // time, because the next decision needs the C that this one leaves. The slots are read in arrival order as a
-// valid/ready queue.
+// valid/ready queue. A failing ramp also holds the reference for the next hold_ramps well-formed ramps, which a
+// counter loaded at its decision marks as frozen.
 module jal_gate
   import jal_pkg::*;
 (
@@ -14,6 +15,9 @@
   input  config_t ramp_config,
   input  logic [8:0] ramp_beats,
   input  logic ramp_length_error,
+  input  logic config_load,
+  input  logic [2:0] config_hold_ramps,
+  input  logic ramp_complete,
   output logic record_valid,
   output record_t record,
   input  logic record_ready
@@ -31,7 +35,9 @@
     logic length_error;
   } arrival_t;
 
+  // The frozen flag leads, so that the other fields keep their bit positions.
   typedef struct packed {
+    logic frozen;
     logic [FLOOR_WIDTH-1:0] floor;
     logic interfered;
     logic acquiring;
@@ -283,6 +289,8 @@
   logic reacquire;
   logic [3:0] count_next;
   logic [FLOOR_WIDTH-1:0] noise;
+  logic [2:0] hold_count_q;
+  logic held;
 
   assign relearn = setup_q.relearn || relearn_carry_q;
   assign acquiring = !short_q && (relearn || !acquired_q);
@@ -295,6 +303,7 @@
   always_comb begin
     decision.floor = floor_q;
     decision.interfered = interfered;
+    decision.frozen = interfered || held;
     decision.acquiring = acquiring;
     decision.unity = !(interfered || clean) || noise == '0;
     decision.noise = (interfered || clean) ? noise : '0;
@@ -321,6 +330,48 @@
     end
   end
 
+  // Reference hold
+  // The hold_ramps register sits here beside its only reader. A well-formed ramp copies it as its last beat is
+  // taken. No configuration beat applies inside a ramp, so that is the value at its first beat, and the next
+  // well-formed ramp closes at least 256 cycles later, long after this ramp's decision.
+  logic [2:0] hold_ramps_q;
+  logic [2:0] ramp_hold_q;
+  logic [2:0] hold_left;
+  logic [2:0] hold_next;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold_ramps_q <= 3'd2;
+    end else if (config_load) begin
+      hold_ramps_q <= config_hold_ramps;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (ramp_complete) begin
+      ramp_hold_q <= hold_ramps_q;
+    end
+  end
+
+  // Hold counter
+  // It counts the well-formed ramps still to be held. A failing ramp keeps the longer of the hold left and its own,
+  // an acquiring ramp ends the hold, and a length-error ramp leaves it. It needs no reset, because the first
+  // well-formed ramp after reset acquires and clears it before any ramp reads it.
+  assign held = clean && hold_count_q != 3'd0;
+  assign hold_left = (hold_count_q == 3'd0) ? 3'd0 : hold_count_q - 3'd1;
+
+  always_comb begin
+    if (acquiring) begin
+      hold_next = 3'd0;
+    end else if (interfered) begin
+      hold_next = (ramp_hold_q > hold_left) ? ramp_hold_q : hold_left;
+    end else if (clean) begin
+      hold_next = hold_left;
+    end else begin
+      hold_next = hold_count_q;
+    end
+  end
+
   // Clean floor candidates
   // They are formed with the decision and C moves one cycle later, which only delays the next ramp's load.
   logic signed [CLEAN_WIDTH+1:0] margin;
@@ -348,6 +399,7 @@
     below_minimum_q <= margin[CLEAN_WIDTH+1];
     acquire_q <= acquiring;
     update_q <= acquiring || clean;
+    hold_count_q <= hold_next;
   end
 
   // Clean floor update
@@ -379,11 +431,11 @@
 
   always_comb begin
     record.interfered = head_result.interfered;
-    record.frozen = head_result.interfered;
+    record.frozen = head_result.frozen;
     record.acquiring = head_result.acquiring;
     record.length_error = head.length_error;
     record.unity_gain = head_result.unity;
-    record.write_reference = !head.length_error && !head_result.interfered;
+    record.write_reference = !head.length_error && !head_result.frozen;
     record.load_reference = head_result.acquiring;
     record.ref_shift = head.setup.ref_shift;
     record.gain_min = head.setup.gain_min;
--- a/rtl/jal_input.sv
+++ b/rtl/jal_input.sv
@@ -26,6 +26,9 @@
   output config_t ramp_config,
   output logic [8:0] ramp_beats,
   output logic ramp_length_error,
+  output logic config_load,
+  output logic [2:0] config_hold_ramps,
+  output logic ramp_complete,
   input  logic [1:0] read_ramp,
   input  logic [7:0] read_slot,
   input  logic ramp_done
@@ -69,7 +72,6 @@
   logic [$bits(config_t)-1:1] config_q;
   logic relearn_q;
   config_t settings_q;
-  logic config_load;
   logic config_clk;
   logic settings_clk;
   logic beats_clk;
@@ -218,6 +220,10 @@
 
   assign live_config = {config_q, relearn_q};
 
+  // Reference hold field, whose register the gate keeps
+  assign config_hold_ramps = head_q.data[74:72];
+  assign ramp_complete = consume && head_data && head_q.last && beats_q == 9'd255;
+
   // Per-ramp copy
   jal_clock_gate u_settings_gate (
     .clk(clk),
--- a/rtl/jalousie.sv
+++ b/rtl/jalousie.sv
@@ -44,6 +44,9 @@
   config_t ramp_config;
   logic [8:0] ramp_beats;
   logic ramp_length_error;
+  logic config_load;
+  logic [2:0] config_hold_ramps;
+  logic ramp_complete;
   logic record_valid;
   record_t record;
   logic record_ready;
@@ -103,6 +106,9 @@
     .ramp_config(ramp_config),
     .ramp_beats(ramp_beats),
     .ramp_length_error(ramp_length_error),
+    .config_load(config_load),
+    .config_hold_ramps(config_hold_ramps),
+    .ramp_complete(ramp_complete),
     .read_ramp(read_ramp),
     .read_slot(read_slot),
     .ramp_done(ramp_done)
@@ -141,6 +147,9 @@
     .ramp_config(ramp_config),
     .ramp_beats(ramp_beats),
     .ramp_length_error(ramp_length_error),
+    .config_load(config_load),
+    .config_hold_ramps(config_hold_ramps),
+    .ramp_complete(ramp_complete),
     .record_valid(record_valid),
     .record(record),
     .record_ready(record_ready)
