--- a/rtl/cep_engine_registers.sv
+++ b/rtl/cep_engine_registers.sv
@@ -34,6 +34,7 @@
   logic              select_accept;
   logic              select_control;
   logic              select_counter;
+  logic              select_peak;
   logic              register_hit;
   logic              write_strobe;
   logic [15:0]       register_select;
@@ -51,6 +52,7 @@
   logic [3:0]        match_increment;
   logic              eviction_increment;
   logic [3:0]        dropped_increment;
+  logic [3:0]        drop_peak;
 
   // capture the access
   // Address and data load only with a request and stay stable behind the gated table clocks.
@@ -76,8 +78,9 @@
   assign select_accept = access_address == 8'h20;
   assign select_control = access_address == 8'h21;
   assign select_counter = access_address[7:2] == 6'b001100;
+  assign select_peak = access_address == 8'h34;
   assign register_hit = select_predicate || select_transition || select_accept || select_control
-                     || select_counter;
+                     || select_counter || select_peak;
   assign write_strobe = access_valid && access_write;
 
   assign register_select = 16'd1 << access_address[3:0];
@@ -179,6 +182,14 @@
     end
   end
 
+  // keep the largest drop of one event
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      drop_peak <= '0;
+    else if (dropped_increment > drop_peak)
+      drop_peak <= dropped_increment;
+  end
+
   // select the read data
   always_comb begin
     read_data = '0;
@@ -190,6 +201,8 @@
       read_data = {16'd0, accept, 1'b0};
     else if (select_control)
       read_data = {cap, 9'd0, window};
+    else if (select_peak)
+      read_data = {28'd0, drop_peak};
     else if (access_address[1:0] == 2'd0)
       read_data = event_count;
     else if (access_address[1:0] == 2'd1)
