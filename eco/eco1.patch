--- a/rtl/mxu_decoder.sv
+++ b/rtl/mxu_decoder.sv
@@ -273,6 +273,10 @@
   assign b_load_bank      = load_bank_q;
   assign b_load_address   = address_q;
 
+  logic [3:0] error_q;
+  logic [3:0] pending_code;
+  logic [3:0] beat_code;
+
   // ---------------------------------------------------------------------------
   // Accepted packets
   // ---------------------------------------------------------------------------
@@ -280,14 +284,20 @@
   logic config_accept;
   logic load_accept;
   logic launch_accept;
+  logic launch_refused;
   logic status_accept;
   logic push;
 
-  assign config_accept = header_fire && is_config && length_ok && config_code == ERR_NONE;
-  assign load_accept   = header_fire && is_load && length_ok && load_span_ok;
-  assign launch_accept = header_fire && is_launch && length_ok && launch_code_q == ERR_NONE;
-  assign status_accept = header_fire && is_status && length_ok;
-  assign push          = launch_accept || status_accept;
+  // A LAUNCH is refused while an error is pending, or when its own span
+  // check fails (ECO 1). It enters the queue as a status entry with code
+  // REFUSED, so that a beat leaves where the job's results would have.
+  assign config_accept  = header_fire && is_config && length_ok && config_code == ERR_NONE;
+  assign load_accept    = header_fire && is_load && length_ok && load_span_ok;
+  assign launch_accept  = header_fire && is_launch && length_ok && launch_code_q == ERR_NONE
+                       && pending_code == ERR_NONE;
+  assign launch_refused = header_fire && is_launch && length_ok && !launch_accept;
+  assign status_accept  = header_fire && is_status && length_ok;
+  assign push           = launch_accept || launch_refused || status_accept;
 
   // ---------------------------------------------------------------------------
   // Packet framing
@@ -327,10 +337,6 @@
   // Error code
   // ---------------------------------------------------------------------------
 
-  logic [3:0] error_q;
-  logic [3:0] pending_code;
-  logic [3:0] beat_code;
-
   // A header that cuts its predecessor short records LENGTH before it is
   // decoded itself, so a STATUS arriving that way reports the truncation.
   always_comb begin
@@ -430,8 +436,8 @@
   // ---------------------------------------------------------------------------
 
   always_comb begin
-    new_entry.status   = status_accept;
-    new_entry.code     = pending_code;
+    new_entry.status   = status_accept || launch_refused;
+    new_entry.code     = launch_refused ? ERR_REFUSED : pending_code;
     new_entry.a_format = a_format_q;
     new_entry.b_format = b_format_q;
     new_entry.last_row  = rows_q - 8'd1;
--- a/rtl/mxu_pkg.sv
+++ b/rtl/mxu_pkg.sv
@@ -63,4 +63,7 @@
   localparam logic [3:0] ERR_B_SPAN   = 4'd10;
   localparam logic [3:0] ERR_LOAD_SPAN = 4'd11;
 
+  // Status code of a refused LAUNCH (ECO 1); never held as the error code
+  localparam logic [3:0] ERR_REFUSED  = 4'd12;
+
 endpackage
