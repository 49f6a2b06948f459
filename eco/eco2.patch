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
diff --git a/tb/kampar_mxu_tb.sv b/tb/kampar_mxu_tb.sv
index afc69fb..2829b93 100644
--- a/tb/kampar_mxu_tb.sv
+++ b/tb/kampar_mxu_tb.sv
@@ -90,6 +90,22 @@ module kampar_mxu_tb;
     if (bus.out_last !== head.last) begin
       fail($sformatf("packet %0d: out_last %b, expected %b", head.packet, bus.out_last, head.last));
     end
+
+    // Status and REFUSED beats field by field
+    if (head.status) begin
+      if (bus.out_data[3:0] !== head.data[3:0]) begin
+        fail($sformatf("packet %0d: status code %0d, expected %0d", head.packet, bus.out_data[3:0], head.data[3:0]));
+      end
+      if (bus.out_data[15:12] !== head.data[15:12]) begin
+        fail($sformatf("packet %0d: revision %0d in a status beat, expected %0d",
+                       head.packet, bus.out_data[15:12], head.data[15:12]));
+      end
+      if ({bus.out_data[127:16], bus.out_data[11:4]} !== {head.data[127:16], head.data[11:4]}) begin
+        fail($sformatf("packet %0d: status beat %h, expected %h", head.packet, bus.out_data, head.data));
+      end
+      return;
+    end
+
     for (int lane = 0; lane < 4; lane++) begin
       if (head.known[lane] && bus.out_data[32*lane +: 32] !== head.data[32*lane +: 32]) begin
         fail($sformatf("packet %0d, %0d beats left: lane %0d is %h, expected %h",
diff --git a/tb/mxu_tb_host.sv b/tb/mxu_tb_host.sv
index 7a0ca15..d2ab91e 100644
--- a/tb/mxu_tb_host.sv
+++ b/tb/mxu_tb_host.sv
@@ -323,7 +323,7 @@ package mxu_tb_host_pkg;
     // Jobs
     // =========================================================================
 
-    task send_job(input job_t job);
+    task send_registers(input job_t job);
       logic [31:0] value;
 
       for (int index = 0; index < REGISTER_COUNT; index++) begin
@@ -332,6 +332,10 @@ package mxu_tb_host_pkg;
           send_config(index, value);
         end
       end
+    endtask
+
+    task send_job(input job_t job);
+      send_registers(job);
       send_launch();
     endtask
 
@@ -446,7 +450,7 @@ package mxu_tb_host_pkg;
     endfunction
 
     function void shape_status(ref shape_t shape [$], input logic [3:0] code);
-      shape.push_back('{last: 1'b1, status: 1'b1, data: {116'd0, 4'(COLUMNS), 4'd0, code}});
+      shape.push_back('{last: 1'b1, status: 1'b1, data: {112'd0, TILE_REVISION, 4'(COLUMNS), 4'd0, code}});
     endfunction
 
     task start_capture();
@@ -1746,7 +1750,7 @@ package mxu_tb_host_pkg;
       int           start;
       int           count;
 
-      case (random_range(0, 9))
+      case (random_range(0, 10))
         0: begin
           opcode = 4'(random_range(6, 15));
           count  = random_range(0, 3);
@@ -1786,6 +1790,12 @@ package mxu_tb_host_pkg;
           send_config(REG_A_SOURCE, {16'd0, 8'(value), 7'd0, 1'(random_next())});
           send_launch();
         end
+        9: begin
+          index        = random_range(0, REGISTER_COUNT - 1);
+          value        = job_register[index];
+          value[31:16] = 16'(random_range(1, 65535));
+          send_config(index, value);
+        end
         default: begin
           beat        = header(OP_LOAD_A, 4);
           beat[31:24] = 8'(random_range(0, 200));
@@ -2276,6 +2286,432 @@ package mxu_tb_host_pkg;
       end
     endtask
 
+    // =========================================================================
+    // Reserved bits of a CONFIG value
+    // =========================================================================
+
+    // The job of every phase accumulates onto known rows and drains, so that
+    // a change of any register shows in its results or in its beat count
+    function job_t reserved_job();
+      return make_job(FMT_BF16, FMT_BF16, 16, 2, 16, 0, 0, 0, 0, 1'b0, 1'b1);
+    endfunction
+
+    // A legal value of each register that differs from the job's
+    function logic [31:0] other_value(input int index);
+      case (index)
+        REG_FORMAT:   return 32'h5;
+        REG_ROWS:     return 32'd8;
+        REG_CHUNKS:   return 32'd1;
+        REG_ACC_BASE: return 32'd40;
+        REG_A_SOURCE: return {16'd0, 8'd64, 8'd1};
+        REG_B_SOURCE: return {16'd0, 8'd8, 8'd1};
+        default:      return 32'd1;
+      endcase
+    endfunction
+
+    function string register_name(input int index);
+      string names [REGISTER_COUNT] = '{"FORMAT", "ROWS", "CHUNKS", "ACC_BASE", "A_SOURCE", "B_SOURCE", "FLAGS"};
+
+      return (index < REGISTER_COUNT) ? names[index] : $sformatf("index %0d", index);
+    endfunction
+
+    // Both banks of A and B known
+    task reserved_setup();
+      for (int bank = 0; bank < 2; bank++) begin
+        fill_a(bank, 0, BANK_WORDS, FMT_BF16, PROFILE_PLAIN);
+        fill_b(bank, 0, 8 * COLUMNS, FMT_BF16, PROFILE_PLAIN, 1'b0);
+      end
+      sync();
+    endtask
+
+    // Beats that never leave fail the phase, and the next phase still runs
+    task settle(input int bound);
+      int limit;
+
+      limit = cycle + bound;
+      while (expected.size() != 0 && cycle < limit) begin
+        @(negedge bus.clk);
+      end
+      if (expected.size() != 0) begin
+        fail($sformatf("%0d expected beats never left, the first of packet %0d",
+                       expected.size(), expected[0].packet));
+        expected.delete();
+      end
+    endtask
+
+    task capture_settled();
+      settle(500);
+      port_beats.delete();
+      port_capture = 1'b1;
+    endtask
+
+    // No code held, no beat on its way, every accumulator row cleared and
+    // every register as the job has it, so that a phase that failed leaves
+    // nothing to the next
+    task reserved_restore();
+      int quiet;
+      int limit;
+
+      send_status();
+      settle(500);
+      quiet = 0;
+      limit = cycle + 2000;
+      while (quiet < 4 * COLUMNS + 16 && cycle < limit) begin
+        @(negedge bus.clk);
+        quiet = (bus.out_valid === 1'b1) ? 0 : quiet + 1;
+      end
+      expected.delete();
+
+      all_registers = 1'b1;
+      send_job(make_job(FMT_BF16, FMT_BF16, ACC_ROWS, 1, 0, 0, 0, 0, 0, 1'b1, 1'b0));
+      send_registers(reserved_job());
+      all_registers = 1'b0;
+      send_status();
+      settle(500);
+    endtask
+
+    // One CONFIG, a LAUNCH in the next beat and a STATUS, judged at the port
+    task dropped_config(input int index, input logic [31:0] value, input logic [3:0] code,
+                        input string what);
+      shape_t shape [$];
+
+      capture_settled();
+      send_config(index, value);
+      send_launch();
+      send_status();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, code);
+      check_shape(shape, 300, what);
+    endtask
+
+    // The job on the registers as they stood before the dropped CONFIG packets
+    task job_as_before(input string what);
+      job_t   job;
+      shape_t shape [$];
+
+      job = reserved_job();
+      capture_settled();
+      send_launch();
+      send_status();
+      shape_rows(shape, job.rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 600, what);
+    endtask
+
+    // The first status beat after a reset and a REFUSED beat carry the revision
+    task reserved_revision();
+      shape_t shape [$];
+
+      pulse_reset(1);
+      wait_released();
+      capture_settled();
+      send_status();
+      send_config(10, 32'd0);
+      send_launch();
+      send_status();
+      shape_status(shape, ERR_NONE);
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_REGISTER);
+      check_shape(shape, 300, "status and REFUSED beats after a reset");
+      foreach (port_beats[k]) begin
+        if (port_beats[k].data[15:12] !== TILE_REVISION) begin
+          fail($sformatf("revision: beat %0d has revision %0d, expected %0d",
+                         k, port_beats[k].data[15:12], TILE_REVISION));
+        end
+      end
+    endtask
+
+    // A reserved bit alone in each register. The register keeps its value,
+    // which the job after the STATUS shows.
+    task reserved_legal();
+      for (int index = 0; index < REGISTER_COUNT; index++) begin
+        dropped_config(index, other_value(index) | (32'h1 << (16 + 2 * index)), CODE_RESERVED,
+                       {"reserved bit in ", register_name(index)});
+        job_as_before({"job after a reserved bit in ", register_name(index)});
+      end
+    endtask
+
+    // A field out of range, or a packet of the wrong length, comes first
+    task reserved_illegal();
+      int           index [6] = '{REG_FORMAT, REG_FORMAT, REG_ROWS, REG_ROWS, REG_CHUNKS, REG_ACC_BASE};
+      logic [31:0]  value [6] = '{32'h0001_0003, 32'hFFFF_0004, 32'h8000_0007, 32'h0100_0081,
+                                  32'h0020_0000, 32'hFFFF_0080};
+      logic [3:0]   code [6]  = '{ERR_FORMAT, ERR_FORMAT, ERR_ROWS, ERR_ROWS, ERR_CHUNKS, ERR_ACC_BASE};
+      logic [127:0] beat;
+      shape_t       shape [$];
+
+      foreach (index[k]) begin
+        dropped_config(index[k], value[k], code[k],
+                       $sformatf("illegal %s %h with a reserved bit", register_name(index[k]), value[k]));
+      end
+
+      capture_settled();
+      beat        = header(OP_CONFIG, 1);
+      beat[19:16] = 4'(REG_ROWS);
+      beat[63:32] = 32'h0004_0008;
+      send_raw(beat, 1);
+      send_launch();
+      send_status();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_LENGTH);
+      check_shape(shape, 300, "CONFIG of one payload beat with a reserved bit");
+      job_as_before("job after illegal fields with reserved bits");
+    endtask
+
+    // Indices 7 to 15 give REGISTER whatever the value holds
+    task reserved_register();
+      for (int index = 7; index < 16; index++) begin
+        dropped_config(index, (index % 2 == 0) ? (32'h1 << (index + 16)) : (32'hFFFF_0000 | 32'(index)),
+                       ERR_REGISTER, $sformatf("index %0d with reserved bits", index));
+      end
+      job_as_before("job after indices 7 to 15");
+    endtask
+
+    // Each reserved bit alone, in turn over the registers, then all of them
+    task reserved_bits();
+      int index;
+
+      for (int position = 16; position < 32; position++) begin
+        index = position % REGISTER_COUNT;
+        dropped_config(index, other_value(index) | (32'h1 << position), CODE_RESERVED,
+                       $sformatf("bit %0d in %s", position, register_name(index)));
+      end
+      for (index = 0; index < REGISTER_COUNT; index++) begin
+        dropped_config(index, other_value(index) | 32'hFFFF_0000, CODE_RESERVED,
+                       {"bits 31 to 16 in ", register_name(index)});
+      end
+      job_as_before("job after every reserved bit");
+    endtask
+
+    // The LAUNCH follows the dropped CONFIG as closely as the ingress allows,
+    // also right after a legal write of the same register
+    task reserved_next_cycle();
+      shape_t shape [$];
+      int     config_cycle;
+      int     gap;
+      int     widest;
+
+      widest = 0;
+      capture_settled();
+      for (int index = 0; index < REGISTER_COUNT; index++) begin
+        send_config(index, other_value(index) | (32'h1 << (31 - index)));
+        config_cycle = cycle;
+        send_launch();
+        gap    = cycle - config_cycle;
+        widest = (gap > widest) ? gap : widest;
+        send_status();
+        shape_status(shape, CODE_REFUSED);
+        shape_status(shape, CODE_RESERVED);
+      end
+      check_shape(shape, 1000, "LAUNCH in the beat after a dropped CONFIG");
+      $display("reserved: LAUNCH taken within %0d cycles of a dropped CONFIG", widest);
+      if (widest > 2) begin
+        fail($sformatf("reserved: LAUNCH taken %0d cycles after a dropped CONFIG", widest));
+      end
+
+      capture_settled();
+      send_config(REG_ROWS, 32'd24);
+      send_config(REG_ROWS, 32'h0001_0008);
+      send_launch();
+      send_status();
+      send_launch();
+      send_status();
+      shape.delete();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, CODE_RESERVED);
+      shape_rows(shape, 24);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 600, "ROWS written, then dropped in the next beat");
+    endtask
+
+    // A CONFIG header that cuts a load short records LENGTH first
+    task cut_by_config(input int index, input logic [31:0] value);
+      send_load_header(OP_LOAD_A, 0, 1, 200, 4);
+      send_beat(1'b0, random_beat());
+      send_config(index, value);
+    endtask
+
+    task reserved_cut_load();
+      job_t   job;
+      shape_t shape [$];
+
+      // Legal fields with reserved bits: LENGTH held and the register kept
+      job = reserved_job();
+      capture_settled();
+      cut_by_config(REG_ROWS, 32'h0100_0008);
+      send_status();
+      send_launch();
+      send_status();
+      shape_status(shape, ERR_LENGTH);
+      shape_rows(shape, job.rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 600, "load cut by a CONFIG with a reserved bit");
+
+      // The same with a LAUNCH in the next beat
+      capture_settled();
+      cut_by_config(REG_CHUNKS, 32'h8000_0001);
+      send_launch();
+      send_status();
+      shape.delete();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_LENGTH);
+      check_shape(shape, 300, "load cut by a CONFIG with a reserved bit, then LAUNCH");
+
+      // A code held before the load, an illegal field and an index above 6
+      capture_settled();
+      send_config(9, 32'd0);
+      cut_by_config(REG_FORMAT, 32'h0004_0005);
+      send_status();
+      cut_by_config(REG_ROWS, 32'hFFFF_0007);
+      send_status();
+      cut_by_config(12, 32'h0010_0000);
+      send_status();
+      shape.delete();
+      shape_status(shape, ERR_REGISTER);
+      shape_status(shape, ERR_LENGTH);
+      shape_status(shape, ERR_LENGTH);
+      check_shape(shape, 400, "loads cut by CONFIG packets with reserved bits");
+
+      // Without reserved bits the CONFIG that cuts the load is written
+      capture_settled();
+      cut_by_config(REG_ROWS, 32'd24);
+      send_status();
+      send_launch();
+      send_status();
+      shape.delete();
+      shape_status(shape, ERR_LENGTH);
+      shape_rows(shape, 24);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 600, "load cut by a legal CONFIG");
+    endtask
+
+    // STATUS reads code 13 and clears it. The first code since the last
+    // STATUS is the one held, and jobs queued before the drop run.
+    task reserved_status();
+      shape_t shape [$];
+      job_t   job;
+
+      job = reserved_job();
+      capture_settled();
+      send_config(REG_ACC_BASE, 32'h0002_0028);
+      send_status();
+      send_status();
+      shape_status(shape, CODE_RESERVED);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 300, "STATUS reads and clears RESERVED");
+      job_as_before("job after RESERVED was read");
+
+      // Later errors, a failing span and a stray payload beat behind RESERVED
+      capture_settled();
+      send_config(REG_FLAGS, 32'h0400_0002);
+      send_config(REG_ROWS, 32'd200);
+      send_config(11, 32'd0);
+      send_config(REG_ACC_BASE, 32'd127);
+      send_launch();
+      send_beat(1'b0, random_beat());
+      send_status();
+      shape.delete();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, CODE_RESERVED);
+      check_shape(shape, 300, "RESERVED held over later errors");
+      send_config(REG_ACC_BASE, 32'(job.acc_base));
+
+      // Older codes held over RESERVED
+      capture_settled();
+      send_config(REG_CHUNKS, 32'd0);
+      send_config(REG_CHUNKS, 32'h0001_0003);
+      send_status();
+      send_raw(header(4'd9, 0), 0);
+      send_config(REG_FORMAT, 32'h1000_0000);
+      send_status();
+      shape.delete();
+      shape_status(shape, ERR_CHUNKS);
+      shape_status(shape, ERR_OPCODE);
+      check_shape(shape, 300, "older codes held over RESERVED");
+
+      // A queued job runs, the LAUNCH after the drop does not
+      capture_settled();
+      send_launch();
+      send_config(REG_B_SOURCE, {16'h0800, 8'd8, 8'd1});
+      send_launch();
+      send_status();
+      send_launch();
+      send_status();
+      shape.delete();
+      shape_rows(shape, job.rows);
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, CODE_RESERVED);
+      shape_rows(shape, job.rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 1200, "job queued before a dropped CONFIG");
+    endtask
+
+    // Bits of [15:0] that no field names are ignored, and the job uses the
+    // fields written with them
+    task reserved_unnamed();
+      logic [31:0] value [REGISTER_COUNT] = '{32'h0000_FFF5, 32'h0000_FF18, 32'h0000_FF01, 32'h0000_FF20,
+                                              32'h0000_20FE, 32'h0000_08FF, 32'h0000_FFFE};
+      shape_t      shape [$];
+
+      capture_settled();
+      foreach (value[index]) begin
+        send_config(index, value[index]);
+      end
+      send_status();
+      send_launch();
+      send_status();
+      shape_status(shape, ERR_NONE);
+      shape_rows(shape, 24);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 600, "values with unnamed bits of [15:0] set");
+    endtask
+
+    // +phase=NAME runs one phase alone
+    task test_reserved();
+      string phases [9] = '{"revision", "legal", "illegal", "register", "bits", "next_cycle",
+                            "cut_load", "status", "unnamed"};
+      string only;
+      bit    found;
+      int    failures_before;
+
+      if (!$value$plusargs("phase=%s", only)) begin
+        only = "";
+      end
+      found             = only == "";
+      out_ready_percent = 100;
+      gap_percent       = 0;
+      reserved_setup();
+      foreach (phases[k]) begin
+        if (only != "" && only != phases[k]) begin
+          continue;
+        end
+        found = 1'b1;
+        $display("[cycle %0d] reserved: phase %s", cycle, phases[k]);
+        reserved_restore();
+        failures_before = failures;
+        case (phases[k])
+          "revision":   reserved_revision();
+          "legal":      reserved_legal();
+          "illegal":    reserved_illegal();
+          "register":   reserved_register();
+          "bits":       reserved_bits();
+          "next_cycle": reserved_next_cycle();
+          "cut_load":   reserved_cut_load();
+          "status":     reserved_status();
+          default:      reserved_unnamed();
+        endcase
+        settle(500);
+        if (failures == failures_before) begin
+          $display("[cycle %0d] reserved: phase %s passed", cycle, phases[k]);
+        end else begin
+          $display("[cycle %0d] reserved: phase %s FAILED, %0d checks", cycle, phases[k], failures - failures_before);
+        end
+      end
+      if (!found) begin
+        fail($sformatf("unknown phase %s", only));
+      end
+    endtask
+
     // =========================================================================
     // Test selection
     // =========================================================================
@@ -2293,6 +2729,7 @@ package mxu_tb_host_pkg;
         "workload":     test_workload();
         "random":       test_random();
         "refused":      test_refused();
+        "reserved":     test_reserved();
         default: begin
           fail($sformatf("unknown test %s", name));
         end
diff --git a/tb/mxu_tb_model_pkg.sv b/tb/mxu_tb_model_pkg.sv
index 031ff06..7968b99 100644
--- a/tb/mxu_tb_model_pkg.sv
+++ b/tb/mxu_tb_model_pkg.sv
@@ -415,6 +415,11 @@ package mxu_tb_model_pkg;
   // the design package of release 1.0 has none.
   localparam logic [3:0] CODE_REFUSED = 4'd12;
 
+  // Revision in status beats and the code of a reserved CONFIG bit, both of
+  // ECO 2, kept here for the same reason
+  localparam logic [3:0] TILE_REVISION = 4'd1;
+  localparam logic [3:0] CODE_RESERVED = 4'd13;
+
   // Writes whose completion no port has shown yet. A reset makes their
   // targets unknown, because the tile may have dropped them.
   typedef enum int {EFFECT_A, EFFECT_B, EFFECT_ACC} effect_kind_t;
@@ -606,6 +611,12 @@ package mxu_tb_model_pkg;
         return;
       end
     endcase
+
+    // Reserved bits, checked after the fields
+    if (value[31:16] != '0) begin
+      raise_error(CODE_RESERVED);
+      return;
+    end
     job_register[index] = value;
   endfunction
 
@@ -682,7 +693,7 @@ package mxu_tb_model_pkg;
     beat_t beat;
 
     beat        = '0;
-    beat.data   = {116'd0, 4'(COLUMNS), 4'd0, code};
+    beat.data   = {112'd0, TILE_REVISION, 4'(COLUMNS), 4'd0, code};
     beat.known  = 4'hF;
     beat.last   = 1'b1;
     beat.status = 1'b1;
