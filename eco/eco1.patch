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
--- a/tb/mxu_tb_host.sv
+++ b/tb/mxu_tb_host.sv
@@ -1243,11 +1243,14 @@
       send_config(12, 32'd0);
       expect_status(ERR_ROWS, "three errors in a row");
 
-      // A refused write leaves the register as it was, so this job has 16 rows
+      // A dropped write holds its code, so the LAUNCH is refused. After the
+      // STATUS the register is as it was, so this job has 16 rows.
       send_job(make_job(FMT_BF16, FMT_BF16, 16, 1, 0, 0, 0, 0, 0, 1'b1, 1'b1));
       send_config(REG_ROWS, 32'd200);
       send_launch();
-      expect_status(ERR_ROWS, "a job after a refused ROWS");
+      expect_status(ERR_ROWS, "a LAUNCH after a dropped ROWS");
+      send_launch();
+      expect_status(ERR_NONE, "a job after a dropped ROWS and STATUS");
 
       // Accumulator span, in both orders of writes
       send_job(make_job(FMT_BF16, FMT_BF16, 16, 1, 112, 0, 0, 0, 0, 1'b1, 1'b1));
@@ -1320,8 +1323,9 @@
       send_job(make_job(FMT_BF16, FMT_BF16, 8, 4, 32, 0, 224, 0, 240, 1'b1, 1'b1));
       expect_status(ERR_NONE, "a job over the ends of the banks");
 
-      // Refused ROWS and CHUNKS first after reset. The job must run on the
-      // reset values, 8 rows and one pass, and report ROWS.
+      // Dropped ROWS and CHUNKS first after reset. The LAUNCH is refused,
+      // and after the STATUS the job must run on the reset values, 8 rows
+      // and one pass.
       wait_idle();
       fill_a(1, 64, 8, FMT_BF16, PROFILE_MIXED);
       fill_b(1, 20, COLUMNS, FMT_BF16, PROFILE_MIXED, 1'b0);
@@ -1337,11 +1341,15 @@
       send_config(REG_FLAGS, 32'd3);
       send_launch();
       send_status();
+      send_launch();
+      send_status();
       rows = (inject == "config") ? 4 : 8;
       shape.delete();
-      shape_rows(shape, rows);
+      shape_status(shape, CODE_REFUSED);
       shape_status(shape, ERR_ROWS);
-      check_shape(shape, 400, "LAUNCH after a refused ROWS and CHUNKS from reset");
+      shape_rows(shape, rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 400, "LAUNCH after a dropped ROWS and CHUNKS from reset");
 
       // LAUNCH with every register at its reset value. Nothing drains, but
       // the STATUS must come back.
@@ -1355,7 +1363,7 @@
       check_shape(shape, 200, "LAUNCH with no CONFIG after reset");
       readback(0, 8);
 
-      // Refused ROWS and CHUNKS after a job of 24 rows and 3 passes
+      // Dropped ROWS and CHUNKS after a job of 24 rows and 3 passes
       job = make_job(FMT_BF16, FMT_BF16, 24, 3, 64, 0, 100, 0, 40, 1'b1, 1'b0);
       prepare(job, PROFILE_MIXED);
       send_job(job);
@@ -1365,10 +1373,14 @@
       send_config(REG_CHUNKS, 32'd0);
       send_launch();
       send_status();
+      send_launch();
+      send_status();
       shape.delete();
-      shape_rows(shape, 24);
+      shape_status(shape, CODE_REFUSED);
       shape_status(shape, ERR_ROWS);
-      check_shape(shape, 800, "LAUNCH after a refused ROWS and CHUNKS following M = 24, Kc = 3");
+      shape_rows(shape, 24);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 800, "LAUNCH after a dropped ROWS and CHUNKS following M = 24, Kc = 3");
     endtask
 
     // =========================================================================
@@ -1808,10 +1820,16 @@
         send_job(job);
       end else if (roll < 76) begin
         send_status();
-      end else if (roll < 86) begin
-        bad_packet();
       end else if (roll < 91) begin
-        send_beat(1'b0, random_beat());
+        if (roll < 86) begin
+          bad_packet();
+        end else begin
+          send_beat(1'b0, random_beat());
+        end
+        // Most errors are read back at once, so that later jobs are not all refused
+        if (random_percent(60)) begin
+          send_status();
+        end
       end else begin
         send_config(REG_FLAGS, 32'(random_range(0, 3)));
       end
@@ -1844,6 +1862,421 @@
     endtask
 
     // =========================================================================
+    // Refused LAUNCH
+    // =========================================================================
+
+    // The router is reset alone in the middle of a LOAD_A and sends the
+    // packet again from its header, so the tile sees a load cut short
+    task refused_cut_load();
+      job_t   job;
+      words_t words;
+      shape_t shape [$];
+
+      all_registers = 1'b1;
+      job = make_job(FMT_BF16, FMT_BF16, 16, 2, 0, 0, 0, 0, 0, 1'b1, 1'b1);
+      fill_b(job.b_bank, job.b_base, job.chunks * COLUMNS, job.b_format, PROFILE_MIXED, 1'b0);
+      words = random_words(job.rows * job.chunks, job.a_format);
+
+      // Six of sixteen payload beats, the router idle, then the whole packet
+      start_capture();
+      send_load_header(OP_LOAD_A, 0, job.a_bank, job.a_base, words.size() / 2);
+      for (int j = 0; j < 6; j++) begin
+        send_beat(1'b0, {words[2*j + 1], words[2*j]});
+      end
+      host_wait(30);
+      send_load(OP_LOAD_A, 0, job.a_bank, job.a_base, words);
+      send_job(job);
+      shape_status(shape, CODE_REFUSED);
+      check_shape(shape, 400, "drained LAUNCH after a resent LOAD_A");
+
+      // The STATUS reports the cut load, and the LAUNCH after it runs on the reload
+      start_capture();
+      send_status();
+      send_launch();
+      send_status();
+      shape.delete();
+      shape_status(shape, ERR_LENGTH);
+      shape_rows(shape, job.rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 800, "LAUNCH after the STATUS that reported the cut load");
+      all_registers = 1'b0;
+
+      // A LAUNCH header that cuts a load short records LENGTH itself
+      start_capture();
+      send_load_header(OP_LOAD_A, 0, 1, 200, 4);
+      send_beat(1'b0, random_beat());
+      send_launch();
+      send_status();
+      shape.delete();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_LENGTH);
+      check_shape(shape, 300, "LAUNCH header cutting a load short");
+
+      // With a code already held, the STATUS reports the older code
+      start_capture();
+      send_config(9, 32'd0);
+      send_load_header(OP_LOAD_A, 0, 1, 200, 4);
+      send_beat(1'b0, random_beat());
+      send_launch();
+      send_status();
+      shape.delete();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_REGISTER);
+      check_shape(shape, 300, "LAUNCH header cutting a load short with REGISTER held");
+    endtask
+
+    // Each dropped CONFIG refuses every LAUNCH up to the STATUS, and neither
+    // the drop nor the refusals change a register
+    task refused_dropped_config();
+      job_t        job;
+      shape_t      shape [$];
+      int          index [6] = '{REG_ROWS, REG_CHUNKS, REG_FORMAT, REG_FORMAT, REG_ACC_BASE, 9};
+      logic [31:0] value [6] = '{32'd200, 32'd0, 32'h3, 32'h4, 32'd200, 32'd1};
+      logic [3:0]  code [6]  = '{ERR_ROWS, ERR_CHUNKS, ERR_FORMAT, ERR_FORMAT, ERR_ACC_BASE, ERR_REGISTER};
+
+      job = make_job(FMT_E4M3, FMT_E5M2, 16, 2, 16, 1, 0, 1, 0, 1'b1, 1'b1);
+      prepare(job, PROFILE_MIXED);
+      send_job(job);
+
+      start_capture();
+      foreach (index[k]) begin
+        send_config(index[k], value[k]);
+        send_launch();
+        send_launch();
+        send_status();
+        shape_status(shape, CODE_REFUSED);
+        shape_status(shape, CODE_REFUSED);
+        shape_status(shape, code[k]);
+      end
+      send_launch();
+      send_status();
+      shape_rows(shape, job.rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 1200, "LAUNCH after a dropped CONFIG");
+    endtask
+
+    // A failing span refuses the LAUNCH and records its code only when none
+    // is held, and the refusal leaves the registers as they were
+    task refused_span();
+      job_t   job;
+      shape_t shape [$];
+
+      job = make_job(FMT_BF16, FMT_BF16, 16, 2, 0, 0, 0, 0, 0, 1'b1, 1'b1);
+      prepare(job, PROFILE_MIXED);
+      send_job(job);
+
+      start_capture();
+
+      // Accumulator span, alone, again on the same registers, and behind a held code
+      send_config(REG_ACC_BASE, 32'd120);
+      send_launch();
+      send_status();
+      send_launch();
+      send_status();
+      send_config(9, 32'd0);
+      send_launch();
+      send_status();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_ACC_SPAN);
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_ACC_SPAN);
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_REGISTER);
+      send_config(REG_ACC_BASE, 32'd0);
+
+      // A span
+      send_config(REG_A_SOURCE, {16'd0, 8'd230, 8'd0});
+      send_launch();
+      send_status();
+      send_config(REG_FORMAT, 32'h3);
+      send_launch();
+      send_status();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_A_SPAN);
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_FORMAT);
+      send_config(REG_A_SOURCE, 32'd0);
+
+      // B span
+      send_config(REG_B_SOURCE, {16'd0, 8'd250, 8'd0});
+      send_launch();
+      send_status();
+      send_config(REG_CHUNKS, 32'd0);
+      send_launch();
+      send_status();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_B_SPAN);
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_CHUNKS);
+
+      // Every span broken reports the accumulator span
+      send_config(REG_A_SOURCE, {16'd0, 8'd250, 8'd0});
+      send_config(REG_ACC_BASE, 32'd127);
+      send_launch();
+      send_status();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_ACC_SPAN);
+
+      // A header that cuts a load short records LENGTH before its span is checked
+      send_load_header(OP_LOAD_A, 0, 1, 200, 4);
+      send_beat(1'b0, random_beat());
+      send_launch();
+      send_status();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_LENGTH);
+
+      // The job as it stood
+      send_config(REG_ACC_BASE, 32'd0);
+      send_config(REG_A_SOURCE, 32'd0);
+      send_config(REG_B_SOURCE, 32'd0);
+      send_launch();
+      send_status();
+      shape_rows(shape, job.rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 1200, "LAUNCH failing its span check");
+    endtask
+
+    // Two accumulating jobs, the first one's A load cut short. The beats
+    // tell the host which job ran.
+    task refused_accumulate();
+      job_t   base;
+      job_t   first;
+      job_t   second;
+      shape_t shape [$];
+
+      base   = make_job(FMT_BF16, FMT_BF16, 16, 1, 32, 1, 0, 1, 0, 1'b1, 1'b0);
+      first  = make_job(FMT_BF16, FMT_BF16, 16, 2, 32, 0, 0, 0, 0, 1'b0, 1'b1);
+      second = make_job(FMT_BF16, FMT_BF16, 16, 1, 32, 0, 64, 0, 8, 1'b0, 1'b1);
+      prepare(base, PROFILE_MIXED);
+      send_job(base);
+      fill_b(first.b_bank, first.b_base, first.chunks * COLUMNS, first.b_format, PROFILE_MIXED, 1'b0);
+      prepare(second, PROFILE_MIXED);
+
+      // No STATUS between the jobs: both are refused
+      start_capture();
+      send_load_header(OP_LOAD_A, 0, first.a_bank, first.a_base, 16);
+      for (int j = 0; j < 8; j++) begin
+        send_beat(1'b0, random_beat());
+      end
+      send_job(first);
+      send_job(second);
+      send_status();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_LENGTH);
+      check_shape(shape, 400, "two accumulating jobs behind a cut load");
+
+      // STATUS after the first LAUNCH: only the second job runs, on the base rows
+      start_capture();
+      send_load_header(OP_LOAD_A, 0, first.a_bank, first.a_base, 16);
+      for (int j = 0; j < 8; j++) begin
+        send_beat(1'b0, random_beat());
+      end
+      send_job(first);
+      send_status();
+      send_job(second);
+      send_status();
+      shape.delete();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_LENGTH);
+      shape_rows(shape, second.rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 800, "two accumulating jobs with STATUS between them");
+
+      // Whole load, then both jobs
+      start_capture();
+      fill_a(first.a_bank, first.a_base, first.rows * first.chunks, first.a_format, PROFILE_MIXED);
+      send_job(first);
+      send_job(second);
+      send_status();
+      shape.delete();
+      shape_rows(shape, first.rows);
+      shape_rows(shape, second.rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 1200, "two accumulating jobs after the whole load");
+    endtask
+
+    // Without a STATUS the LAUNCH after a dropped CONFIG is refused. With a
+    // STATUS between them, the LAUNCH in the next beat runs the stale job.
+    task refused_stale_job();
+      job_t   job;
+      shape_t shape [$];
+
+      job = make_job(FMT_BF16, FMT_BF16, 24, 1, 64, 1, 32, 1, 16, 1'b1, 1'b1);
+      prepare(job, PROFILE_MIXED);
+      send_job(job);
+
+      start_capture();
+      send_config(REG_ROWS, 32'd200);
+      send_launch();
+      send_status();
+      send_config(REG_ROWS, 32'd200);
+      send_status();
+      send_launch();
+      send_status();
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_ROWS);
+      shape_status(shape, ERR_ROWS);
+      shape_rows(shape, job.rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 800, "LAUNCH in the beat after the STATUS that cleared ROWS");
+    endtask
+
+    // A LAUNCH with payload beats enters nothing, records LENGTH when no code
+    // is held, and its payload is discarded even where it looks like a header
+    task refused_malformed();
+      logic [127:0] beat;
+      shape_t       shape [$];
+
+      beat = header(OP_LAUNCH, 0);
+      start_capture();
+      send_beat(1'b1, header(OP_LAUNCH, 1));
+      send_beat(1'b0, beat);
+      send_status();
+      send_config(9, 32'd0);
+      send_beat(1'b1, header(OP_LAUNCH, 3));
+      for (int j = 0; j < 3; j++) begin
+        send_beat(1'b0, beat);
+      end
+      send_status();
+      send_beat(1'b1, header(OP_LAUNCH, 2));
+      send_beat(1'b0, beat);
+      send_beat(1'b0, header(OP_STATUS, 0));
+      send_launch();
+      send_status();
+      shape_status(shape, ERR_LENGTH);
+      shape_status(shape, ERR_REGISTER);
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_LENGTH);
+      check_shape(shape, 400, "LAUNCH with payload beats");
+    endtask
+
+    // Jobs queued before the error run. The refused LAUNCH waits for a free
+    // entry like a STATUS.
+    task refused_queued();
+      job_t   long_job;
+      job_t   waiting;
+      shape_t shape [$];
+
+      long_job = make_job(FMT_BF16, FMT_BF16, 64, 1, 0, 0, 0, 0, 0, 1'b1, 1'b1);
+      waiting  = make_job(FMT_E5M2, FMT_E4M3, 8, 2, 64, 1, 64, 1, 4, 1'b1, 1'b1);
+      prepare(long_job, PROFILE_MIXED);
+      prepare(waiting, PROFILE_MIXED);
+
+      start_capture();
+      out_ready_percent = 0;
+      send_job(long_job);
+      send_job(waiting);
+      queue_full       = 1'b1;
+      queue_full_takes = 0;
+      send_config(REG_ROWS, 32'd250);
+      fork
+        begin
+          repeat (3) begin
+            send_launch();
+          end
+          send_status();
+        end
+        begin
+          host_wait(400);
+          queue_full        = 1'b0;
+          out_ready_percent = 100;
+        end
+      join
+      shape_rows(shape, long_job.rows);
+      shape_rows(shape, waiting.rows);
+      repeat (3) begin
+        shape_status(shape, CODE_REFUSED);
+      end
+      shape_status(shape, ERR_ROWS);
+      check_shape(shape, 1200, "LAUNCH refused behind queued jobs");
+
+      // The LAUNCH after the STATUS runs
+      start_capture();
+      send_launch();
+      send_status();
+      shape.delete();
+      shape_rows(shape, waiting.rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 600, "LAUNCH after the STATUS that cleared ROWS");
+    endtask
+
+    // REFUSED beats between drained jobs under backpressure
+    task refused_order();
+      job_t   first;
+      job_t   second;
+      shape_t shape [$];
+
+      first  = make_job(FMT_E4M3, FMT_E4M3, 8, 2, 0, 1, 0, 1, 0, 1'b1, 1'b1);
+      second = make_job(FMT_E5M2, FMT_E5M2, 12, 1, 16, 0, 0, 0, 0, 1'b1, 1'b1);
+      prepare(first, PROFILE_MIXED);
+      prepare(second, PROFILE_MIXED);
+
+      start_capture();
+      out_ready_percent = 35;
+      send_job(first);
+      send_config(REG_CHUNKS, 32'd0);
+      send_launch();
+      send_status();
+      send_job(second);
+      send_config(REG_ACC_BASE, 32'd120);
+      send_launch();
+      send_launch();
+      send_status();
+      send_config(REG_ACC_BASE, 32'd16);
+      send_launch();
+      send_status();
+      shape_rows(shape, first.rows);
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_CHUNKS);
+      shape_rows(shape, second.rows);
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, CODE_REFUSED);
+      shape_status(shape, ERR_ACC_SPAN);
+      shape_rows(shape, second.rows);
+      shape_status(shape, ERR_NONE);
+      check_shape(shape, 3000, "REFUSED beats between drained jobs");
+    endtask
+
+    // +phase=NAME runs one phase alone
+    task test_refused();
+      string phases [9] = '{"cut_load", "dropped_config", "span", "accumulate", "stale_job",
+                            "malformed", "queued", "order", "random"};
+      string only;
+      bit    found;
+
+      if (!$value$plusargs("phase=%s", only)) begin
+        only = "";
+      end
+      found = only == "";
+      foreach (phases[k]) begin
+        if (only != "" && only != phases[k]) begin
+          continue;
+        end
+        found             = 1'b1;
+        out_ready_percent = 100;
+        gap_percent       = 0;
+        all_registers     = 1'b0;
+        $display("[cycle %0d] refused: phase %s", cycle, phases[k]);
+        case (phases[k])
+          "cut_load":       refused_cut_load();
+          "dropped_config": refused_dropped_config();
+          "span":           refused_span();
+          "accumulate":     refused_accumulate();
+          "stale_job":      refused_stale_job();
+          "malformed":      refused_malformed();
+          "queued":         refused_queued();
+          "order":          refused_order();
+          default:          test_random();
+        endcase
+        wait_idle();
+      end
+      if (!found) begin
+        fail($sformatf("unknown phase %s", only));
+      end
+    endtask
+
+    // =========================================================================
     // Test selection
     // =========================================================================
 
@@ -1859,6 +2292,7 @@
         "reset":        test_reset();
         "workload":     test_workload();
         "random":       test_random();
+        "refused":      test_refused();
         default: begin
           fail($sformatf("unknown test %s", name));
         end
--- a/tb/mxu_tb_model_pkg.sv
+++ b/tb/mxu_tb_model_pkg.sv
@@ -411,6 +411,10 @@
 
   beat_t expected [$];
 
+  // Code of a refused LAUNCH's beat. The bench keeps its own copy, because
+  // the design package of release 1.0 has none.
+  localparam logic [3:0] CODE_REFUSED = 4'd12;
+
   // Writes whose completion no port has shown yet. A reset makes their
   // targets unknown, because the tile may have dropped them.
   typedef enum int {EFFECT_A, EFFECT_B, EFFECT_ACC} effect_kind_t;
@@ -674,6 +678,21 @@
     end
   endfunction
 
+  function automatic beat_t status_beat(input logic [3:0] code);
+    beat_t beat;
+
+    beat        = '0;
+    beat.data   = {116'd0, 4'(COLUMNS), 4'd0, code};
+    beat.known  = 4'hF;
+    beat.last   = 1'b1;
+    beat.status = 1'b1;
+    beat.packet = packet_number;
+    return beat;
+  endfunction
+
+  // A failing span records its code only when none is held, as in release
+  // 1.0. The LAUNCH is then refused if any code is held, and its beat takes
+  // the place of the job's results.
   function automatic void launch();
     job_t job;
 
@@ -684,28 +703,27 @@
       raise_error(ERR_A_SPAN);
     end else if (job.b_base + job.chunks * COLUMNS > BANK_WORDS) begin
       raise_error(ERR_B_SPAN);
-    end else begin
-      jobs_launched++;
-      last_launch_packet = packet_number;
+    end
+
+    if (error_code != ERR_NONE) begin
+      jobs_refused++;
       if (list_jobs) begin
-        $display("[cycle %0d] packet %0d launches %s", cycle, packet_number, job_text(job));
+        $display("[cycle %0d] packet %0d refused with code %0d held", cycle, packet_number, error_code);
       end
-      run_job(job);
+      expected.push_back(status_beat(CODE_REFUSED));
       return;
     end
-    jobs_refused++;
+
+    jobs_launched++;
+    last_launch_packet = packet_number;
+    if (list_jobs) begin
+      $display("[cycle %0d] packet %0d launches %s", cycle, packet_number, job_text(job));
+    end
+    run_job(job);
   endfunction
 
   function automatic void status();
-    beat_t beat;
-
-    beat        = '0;
-    beat.data   = {116'd0, 4'(COLUMNS), 4'd0, error_code};
-    beat.known  = 4'hF;
-    beat.last   = 1'b1;
-    beat.status = 1'b1;
-    beat.packet = packet_number;
-    expected.push_back(beat);
+    expected.push_back(status_beat(error_code));
     status_decoded++;
     last_status_packet = packet_number;
     last_status_code   = error_code;
