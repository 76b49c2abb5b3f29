--- a/tb/spol_tb.sv
+++ b/tb/spol_tb.sv
@@ -8,6 +8,7 @@
   localparam int RING_RESET_CYCLES = 8;
   localparam int RING_QUIET_CYCLES = 3;
   localparam logic [63:0] INVALID_WORD = 64'h8000_8000_8000_8000;
+  localparam int BLANK_FLOOR = 6;
 
   // ring status codes
   localparam int NO_RESPONSE = -1;
@@ -99,6 +100,7 @@
   );
 
   string test_name = "";
+  string case_folder = "tests/cases/spol";
   int unsigned run_seed = 1;
   int errors = 0;
   int checks = 0;
@@ -164,13 +166,13 @@
     string folder;
     int pointer;
     for (int i = 0; i < MAX_PARAMS; i++) params[i] = 32'd0;
-    folder = {"tests/cases/spol/", test_name};
+    folder = {case_folder, "/", test_name};
     $readmemh({folder, "/params.hex"}, params);
     $readmemh({folder, "/expect.hex"}, expect_words);
-    $readmemh("tests/cases/spol/coef_a.hex", coef_a);
-    $readmemh("tests/cases/spol/coef_b.hex", coef_b);
-    $readmemh("tests/cases/spol/leak_a.hex", leak_a);
-    $readmemh("tests/cases/spol/leak_b.hex", leak_b);
+    $readmemh({case_folder, "/coef_a.hex"}, coef_a);
+    $readmemh({case_folder, "/coef_b.hex"}, coef_b);
+    $readmemh({case_folder, "/leak_a.hex"}, leak_a);
+    $readmemh({case_folder, "/leak_b.hex"}, leak_b);
     // a two-state simulation has no unknown value to mark the end of a table, so the sizes come with the case
     coef_a_size = params[3];
     coef_b_size = params[4];
@@ -320,13 +322,29 @@
     integration_frames = 2 * param(step, 14) * param(step, 16);
   endtask
 
+  // fe_blank at the start of each half of the running integration
+  localparam int MAX_HALVES = 16;
+  int half_blanked [MAX_HALVES];
+  bit half_open [MAX_HALVES];
+  bit half_blanked_again [MAX_HALVES];
+
+  task automatic note_blanking(input int index, input bit blank);
+    if (index >= MAX_HALVES) return;
+    if (!blank) half_open[index] = 1'b1;
+    else if (half_open[index]) half_blanked_again[index] = 1'b1;
+    else half_blanked[index]++;
+  endtask
+
   task automatic frame_boundary(input bit diode, input bit blank);
     bit start;
     bit expected_diode;
     bit expected_blank;
     int half;
     int blanked;
-    start = diode && !frame_diode && frame_blank;
+    // With every spectrum of a half blanked, each diode cycle rises from a blanked off frame, so a start is
+    // taken only once the running integration has ended.
+    start = diode && !frame_diode && frame_blank
+            && !(active_step >= 0 && frame_in_integration >= 0 && frame_in_integration + 1 < integration_frames);
     if (start) begin
       if (next_step < 0) begin
         fail($sformatf("frame %0d: an integration started that the testbench did not enable", frame));
@@ -336,6 +354,11 @@
       load_stimulus(active_step);
       frame_in_integration = 0;
       integrations++;
+      for (int i = 0; i < MAX_HALVES; i++) begin
+        half_blanked[i] = 0;
+        half_open[i] = 1'b0;
+        half_blanked_again[i] = 1'b0;
+      end
       if (end_cycle > 0 && pause_cycles < 0) pause_cycles = cycle - end_cycle;
       if (first_start_cycle < 0) first_start_cycle = cycle;
       $display("%0.1f ns: integration %0d starts at frame %0d (step %0d)", $realtime, integrations, frame, active_step);
@@ -352,6 +375,7 @@
       blanked = param(active_step, 15);
       expected_diode = (frame_in_integration % (2 * half)) < half;
       expected_blank = (frame_in_integration % half) < blanked;
+      note_blanking(frame_in_integration / half, blank);
     end
     checks++;
     if (diode !== expected_diode || blank !== expected_blank) begin
@@ -1088,6 +1112,9 @@
              step, band, counts[31:16], counts[15:0], N - wrong, N);
   endtask
 
+  logic [31:0] dump_counts [2];
+  logic [63:0] dump_words [$];
+
   task automatic dump_body(input int step);
     logic [63:0] words [$];
     logic [31:0] count0;
@@ -1096,6 +1123,7 @@
     logic [31:0] status;
     int waited;
     int limit;
+    dump_words.delete();
     limit = (2 * param(step, 14) * param(step, 16) + 24) * N + 10 * N + 4 * (param(step, 9) >> 16) + 4000;
     if ((param(step, 9) & 32'hF) == 1) limit += 20 * N;
     waited = 0;
@@ -1126,6 +1154,9 @@
     counts_sum += count0[31:16] + count0[15:0] + count1[31:16] + count1[15:0];
     check_band(step, 0, count0, 0, words);
     check_band(step, 1, count1, N, words);
+    dump_counts[0] = count0;
+    dump_counts[1] = count1;
+    dump_words = words;
   endtask
 
   bit dump_go = 1'b0;
@@ -1415,7 +1446,7 @@
     // reset values
     reg_check(0, TOP_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after reset");
     reg_check(0, TOP_DIODE_HALF, 32'd16, 32'hFFFF_FFFF, "DIODE_HALF after reset");
-    reg_check(0, TOP_BLANK, 32'd4, 32'hFFFF_FFFF, "BLANK after reset");
+    reg_check(0, TOP_BLANK, 32'(BLANK_FLOOR), 32'hFFFF_FFFF, "BLANK after reset");
     reg_check(0, TOP_CYCLES, 32'd1, 32'hFFFF_FFFF, "CYCLES after reset");
     reg_check(0, TOP_THRESHOLD, 32'd0, 32'hFFFF_FFFF, "THRESHOLD after reset");
     reg_check(0, TOP_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after reset");
@@ -1437,7 +1468,7 @@
     reg_write(0, TOP_BLANK, 32'h0000_0107);
     reg_check(0, TOP_BLANK, 32'h0000_0007, 32'hFFFF_FFFF, "BLANK");
     reg_write(0, TOP_BLANK, 32'd2);
-    reg_check(0, TOP_BLANK, 32'd4, 32'hFFFF_FFFF, "BLANK written as 2");
+    reg_check(0, TOP_BLANK, 32'(BLANK_FLOOR), 32'hFFFF_FFFF, "BLANK written as 2");
     reg_write(0, TOP_CYCLES, 32'h0003_0009);
     reg_check(0, TOP_CYCLES, 32'h0000_0009, 32'hFFFF_FFFF, "CYCLES");
     reg_write(0, TOP_THRESHOLD, 32'hDEAD_BEEF);
@@ -1574,6 +1605,8 @@
       arm(step);
       reg_write(0, TOP_CTRL, 32'd1);
       wait_start(integrations + 1);
+      // two frames later, so that the restart reaches the integrated spectra of the first half
+      wait_frames(2);
       reg_write(hop_of_stream(stream), CH_CTRL, ctrl_value(step, stream, 1'b0));
       stop_frame = transfer_done_frame;
       send_frame = frame_in_integration;
@@ -1582,8 +1615,9 @@
                $realtime, node_name(hop_of_stream(stream)), stop_frame, stop_frame + 1);
       // spectra before the stop must all be blanked for the outcomes of a late first spectrum to apply
       checks++;
-      if (stop_frame + 1 > 4) fail($sformatf("the stop reached %s only in frame %0d", node_name(hop_of_stream(stream)),
-                                             stop_frame + 1));
+      if (stop_frame + 1 > BLANK_FLOOR) begin
+        fail($sformatf("the stop reached %s only in frame %0d", node_name(hop_of_stream(stream)), stop_frame + 1));
+      end
       band_first_low[band] = send_frame + 3;
       band_first_high[band] = transfer_done_frame + 4;
       band_first_low[1 - band] = 0;
@@ -1923,7 +1957,7 @@
 
     // BLANK written as 1
     reg_write(0, TOP_BLANK, 32'd1);
-    reg_check(0, TOP_BLANK, 32'd4, 32'hFFFF_FFFF, "BLANK written as 1");
+    reg_check(0, TOP_BLANK, 32'(BLANK_FLOOR), 32'hFFFF_FFFF, "BLANK written as 1");
     integrate(2);
 
     // ring reset while a coefficient write crosses
@@ -1949,6 +1983,71 @@
     report_outcomes();
   endtask
 
+  // BLANK against its floor
+
+  task automatic check_blanking(input int step);
+    int half;
+    int cycles;
+    int blanked;
+    int integrated;
+    int invalid;
+    logic [31:0] counts;
+    half = param(step, 1) == 0 ? 1 : int'(param(step, 1));
+    cycles = param(step, 3) == 0 ? 1 : int'(param(step, 3));
+    blanked = int'(param(step, 2) & 32'hFF);
+    if (blanked < BLANK_FLOOR) blanked = BLANK_FLOOR;
+    if (blanked > half) blanked = half;
+    integrated = half - blanked;
+    for (int index = 0; index < 2 * cycles && index < MAX_HALVES; index++) begin
+      expect_number($sformatf("step %0d: frames with fe_blank high at the start of half %0d", step, index),
+                    half_blanked[index], blanked);
+      checks++;
+      if (half_blanked_again[index]) fail($sformatf("step %0d: fe_blank rose again inside half %0d", step, index));
+    end
+    counts = {16'(integrated * cycles), 16'(integrated * cycles)};
+    expect_equal($sformatf("step %0d: COUNT0 with %0d of %0d spectra blanked per half", step, blanked, half),
+                 dump_counts[0], counts);
+    expect_equal($sformatf("step %0d: COUNT1 with %0d of %0d spectra blanked per half", step, blanked, half),
+                 dump_counts[1], counts);
+    if (integrated == 0) begin
+      invalid = 0;
+      foreach (dump_words[i]) if (dump_words[i] === INVALID_WORD) invalid++;
+      expect_number($sformatf("step %0d: invalid Stokes words with every spectrum blanked", step), invalid, 2 * N);
+    end
+    $display("%0.1f ns: step %0d: DIODE_HALF %0d, BLANK written %0d, %0d spectra blanked and %0d integrated per half",
+             $realtime, step, half, param(step, 2), blanked, integrated);
+  endtask
+
+  task automatic run_blank();
+    logic [31:0] upper;
+    int value;
+    int stored;
+    power_on();
+    check_ids();
+    reg_check(0, TOP_BLANK, 32'(BLANK_FLOOR), 32'hFFFF_FFFF, "BLANK after reset");
+
+    // every value around the floor and the largest, with the unlisted bits set
+    for (int index = 0; index <= 8; index++) begin
+      value = index == 8 ? 255 : index;
+      stored = value < BLANK_FLOOR ? BLANK_FLOOR : value;
+      upper = mix(run_seed, 81, index, 0) | 32'h0000_0100;
+      reg_write(0, TOP_BLANK, {upper[31:8], 8'(value)});
+      reg_check(0, TOP_BLANK, 32'(stored), 32'hFFFF_FFFF, $sformatf("BLANK written as %0d", value));
+    end
+
+    // a core reset returns the floor
+    core_reset(CORE_RESET_CYCLES);
+    wait_cycles(FRAME_START_EDGE + 4);
+    reg_check(0, TOP_BLANK, 32'(BLANK_FLOOR), 32'hFFFF_FFFF, "BLANK after a core reset");
+
+    // a half longer than the floor, then one that the floor blanks whole
+    load_memories();
+    for (int step = 0; step < dump_steps; step++) begin
+      integrate(step);
+      check_blanking(step);
+    end
+  endtask
+
   // sequence
 
   bit cases_loaded = 1'b0;
@@ -2020,7 +2119,15 @@
 
   initial begin
     wait (cases_loaded);
-    if (!(test_name inside {"workload", "ring", "r1", "r3", "r4", "r5", "r6", "cases"})) begin
+    if (test_name == "blank") begin
+      if (errors == 0) run_blank();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (cases_loaded);
+    if (!(test_name inside {"workload", "ring", "r1", "r3", "r4", "r5", "r6", "cases", "blank"})) begin
       fail($sformatf("no run named %s", test_name));
       run_finished = 1'b1;
     end
@@ -2038,6 +2145,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", run_seed));
     void'($value$plusargs("period_ns=%f", clk_period));
+    void'($value$plusargs("cases=%s", case_folder));
     ring_phase = 1.0 + real'(mix(run_seed, 3, 5, 7) % 2900) / 100.0;
     if (test_name == "") test_name = "workload";
     $display("%0.1f ns: run %s, seed %0d, FFT_LEN %0d, clk %0.2f ns, ring_clk %0.2f ns at phase %0.2f ns", $realtime,
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -50,8 +50,8 @@
   localparam logic [15:0] CH_COEF = 16'h0100;
 
   // settings written after every core reset
-  localparam int DIODE_HALF = 5;
-  localparam int BLANK = 4;
+  localparam int DIODE_HALF = 7;
+  localparam int BLANK = 6;
   localparam int CYCLES = 1;
   localparam int INTEGRATION_FRAMES = 2 * DIODE_HALF * CYCLES;
 
@@ -351,7 +351,7 @@
         q = frame - integration_frame;
         if (q < INTEGRATION_FRAMES) begin
           expect_diode = (q % (2 * DIODE_HALF)) < DIODE_HALF;
-          expect_blank = (q % DIODE_HALF) < ((BLANK > 4) ? BLANK : 4);
+          expect_blank = (q % DIODE_HALF) < ((BLANK > 6) ? BLANK : 6);
         end else begin
           integrating = 1'b0;
           if (words_pending != 0) fail($sformatf("an integration ended with %0d words of the last dump owed",
@@ -560,7 +560,7 @@
     expect_register(0, TOP_ID, {16'h5350, 16'(N)}, when);
     expect_register(0, TOP_CTRL, 32'd0, when);
     expect_register(0, TOP_DIODE_HALF, 32'd16, when);
-    expect_register(0, TOP_BLANK, 32'd4, when);
+    expect_register(0, TOP_BLANK, 32'(BLANK), when);
     expect_register(0, TOP_CYCLES, 32'd1, when);
     if (!(skip_probe && target_hop == 0)) expect_register(0, TOP_THRESHOLD, 32'd0, when);
     expect_register(0, TOP_STATUS, 32'd0, when);
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -174,7 +174,7 @@
     repeat (4) @(negedge ring_clk);
 
     // partitions running and one integration with its dump, on memories that were never written
-    ring_write(0, 16'h0002, 32'd6);
+    ring_write(0, 16'h0002, 32'd8);
     ring_write(0, 16'h0004, 32'd1);
     for (int hop = 1; hop <= PARTITIONS; hop++) ring_write(hop, 16'h0001, 32'h0000_0001);
     ring_write(0, 16'h0001, 32'h0000_0001);
--- a/tests/unit/topctl/spol_regs_tb.sv
+++ b/tests/unit/topctl/spol_regs_tb.sv
@@ -139,7 +139,7 @@
     expect_read(16'h0000, {16'h5350, 16'(N)});
     expect_read(16'h0001, 32'd0);
     expect_read(16'h0002, 32'd16);
-    expect_read(16'h0003, 32'd4);
+    expect_read(16'h0003, 32'd6);
     expect_read(16'h0004, 32'd1);
     expect_read(16'h0005, 32'd0);
     expect_read(16'h0006, 32'd0);
@@ -164,7 +164,7 @@
     end
     for (int value_written = 0; value_written < 8; value_written++) begin
       write_register(16'h0003, 32'hFFFF_FF00 | value_written);
-      expect_read(16'h0003, (value_written < 4) ? 32'd4 : value_written);
+      expect_read(16'h0003, (value_written < 6) ? 32'd6 : value_written);
     end
     write_register(16'h0003, 32'h0000_01FF);
     expect_read(16'h0003, 32'h0000_00FF);
@@ -290,7 +290,7 @@
     rst_n = 1'b0;
     @(negedge clk);
     rst_n = 1'b1;
-    expect_read(16'h0003, 32'd4);
+    expect_read(16'h0003, 32'd6);
     expect_read(16'h0007, 32'd0);
     expect_read(16'h000C, 32'd0);
     expect_read(16'h1005, 32'hB1B2_B3B4);
--- a/tests/unit/topctl/spol_smoke_tb.sv
+++ b/tests/unit/topctl/spol_smoke_tb.sv
@@ -4,7 +4,7 @@
   localparam int E0 = spol_pkg::FRAME_START_EDGE;
   localparam int DIODE_HALF = 8;
   localparam int CYCLES = 1;
-  localparam int BLANK = 4;
+  localparam int BLANK = 6;
   localparam int TONE_BIN = 5;
 
   logic        clk = 1'b0;
