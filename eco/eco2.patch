diff --git a/rtl/mxu_decoder.sv b/rtl/mxu_decoder.sv
index 66c8075..d71e886 100644
--- a/rtl/mxu_decoder.sv
+++ b/rtl/mxu_decoder.sv
@@ -134,6 +134,12 @@ module mxu_decoder
                        && ((value_a_format == FMT_BF16) == (value_b_format == FMT_BF16));
   assign rows_ok        = value[7:0] >= 8'd8 && value[7:0] <= 8'd128;
 
+  // Bits [31:16] are reserved in every job register (ECO 2). They are
+  // checked after the index and the fields.
+  logic reserved_set;
+
+  assign reserved_set = value[31:16] != 16'd0;
+
   always_comb begin
     config_code = ERR_NONE;
     case (index)
@@ -146,6 +152,9 @@ module mxu_decoder
       REG_FLAGS:    config_code = ERR_NONE;
       default:      config_code = ERR_REGISTER;
     endcase
+    if (config_code == ERR_NONE && reserved_set) begin
+      config_code = ERR_RESERVED;
+    end
   end
 
   // LAUNCH span checks, in the order of their error codes. The result is
diff --git a/rtl/mxu_pkg.sv b/rtl/mxu_pkg.sv
index 8c100f8..2c4773a 100644
--- a/rtl/mxu_pkg.sv
+++ b/rtl/mxu_pkg.sv
@@ -66,7 +66,10 @@ package mxu_pkg;
   // Status code of a refused LAUNCH (ECO 1); never held as the error code
   localparam logic [3:0] ERR_REFUSED  = 4'd12;
 
+  // Reserved bits of a CONFIG value set (ECO 2)
+  localparam logic [3:0] ERR_RESERVED = 4'd13;
+
   // Metal revision in bits [15:12] of status and REFUSED beats
-  localparam logic [3:0] REVISION     = 4'd0;
+  localparam logic [3:0] REVISION     = 4'd1;
 
 endpackage
