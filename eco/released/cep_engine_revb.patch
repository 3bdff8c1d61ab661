--- a/rtl/cep_engine.sv
+++ b/rtl/cep_engine.sv
@@ -40,6 +40,7 @@
   logic [15:0][15:0]             transition;
   logic [15:1]                   accept;
   logic [14:0]                   window;
+  logic [7:0]                    cap;
 
   // pipeline control
   logic                          stall;
@@ -153,6 +154,7 @@
     .transition       (transition),
     .accept           (accept),
     .window           (window),
+    .cap              (cap),
     .count_event      (store),
     .record_mask      (d_record_mask),
     .evict            (d_evict),
@@ -315,6 +317,7 @@
     .advance            (advance),
     .transition         (transition),
     .accept             (accept),
+    .cap                (cap),
     .s_valid            (s_valid),
     .s_key              (s_key),
     .s_time             (s_time),
--- a/rtl/cep_engine_advance.sv
+++ b/rtl/cep_engine_advance.sv
@@ -9,6 +9,7 @@
 
   input  logic [15:0][15:0]                 transition,
   input  logic [15:1]                       accept,
+  input  logic [7:0]                        cap,
 
   input  logic                              s_valid,
   input  logic [31:0]                       s_key,
@@ -53,6 +54,7 @@
   logic                           previous;
   logic                           key_match;
   logic [15:0]                    event_low_time;
+  logic                           cap_active;
   logic [RUN_SLOTS-1:0]           stored_live;
   logic [RUN_SLOTS-1:0][15:1]     candidate;
   logic [RUN_SLOTS-1:0][15:1]     arrival;
@@ -76,6 +78,7 @@
   assign previous = s_bypass ? s_bypass_previous : s_previous;
   assign key_match = s_bypass ? s_bypass_key_match : s_key_match;
   assign event_low_time = s_time[15:0];
+  assign cap_active = cap != 8'd0;
 
   // advance each run
   always_comb begin
@@ -85,6 +88,7 @@
       logic        in_window;
       logic        epoch_live;
       logic        live;
+      logic        capped;
       logic        moves;
       logic [15:1] next_states;
       logic [15:1] own_state;
@@ -106,9 +110,11 @@
       live = stored_live[r] && key_match;
 
       // find the next states
-      moves = s_transition_any[state[r]];
-      next_states = transition[state[r]][15:1] & s_enabled[15:1];
+      // A run whose count has reached a nonzero cap makes no repeat, and one left without an arrival is kept.
+      capped = cap_active && runs[r][27:20] >= cap;
       own_state = 15'd1 << (state[r] - 4'd1);
+      next_states = transition[state[r]][15:1] & s_enabled[15:1] & ~(capped ? own_state : 15'd0);
+      moves = capped ? |next_states : s_transition_any[state[r]];
 
       arrival[r] = (live && moves) ? next_states : 15'd0;
       candidate[r] = arrival[r] | ((live && !moves) ? own_state : 15'd0);
--- a/rtl/cep_engine_registers.sv
+++ b/rtl/cep_engine_registers.sv
@@ -16,6 +16,7 @@
   output logic [15:0][15:0] transition,
   output logic [15:1]       accept,
   output logic [14:0]       window,
+  output logic [7:0]        cap,
 
   input  logic              count_event,
   input  logic [15:1]       record_mask,
@@ -39,6 +40,7 @@
   logic [15:0]       predicate_write;
   logic [15:0]       transition_write;
   logic [31:0]       read_data;
+  logic [7:0]        cap_data;
 
   logic [31:0]       event_count;
   logic [31:0]       match_count;
@@ -124,16 +126,21 @@
     .value   (accept)
   );
 
-  // Bits 31:24 of the control register stay free for a later field.
+  // take the cap from the port
+  // The access register keeps only bits 15:0, so the cap loads from the port one cycle after the request,
+  // while the master still holds the word. The master keeps its last word through a reset, so reset forces
+  // the cap's data to zero while the gate is open.
+  assign cap_data = rst_n ? cfg_wdata[31:24] : 8'd0;
+
   cep_engine_gated_register #(
-    .WIDTH (15)
+    .WIDTH (23)
   ) u_control (
     .clk     (clk),
     .rst_n   (rst_n),
     .scan_en (scan_en),
     .write   (write_strobe && select_control),
-    .data    (access_data[14:0]),
-    .value   (window)
+    .data    ({cap_data, access_data[14:0]}),
+    .value   ({cap, window})
   );
 
   // count events and runs
@@ -182,7 +189,7 @@
     else if (select_accept)
       read_data = {16'd0, accept, 1'b0};
     else if (select_control)
-      read_data = {17'd0, window};
+      read_data = {cap, 9'd0, window};
     else if (access_address[1:0] == 2'd0)
       read_data = event_count;
     else if (access_address[1:0] == 2'd1)
