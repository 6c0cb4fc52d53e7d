diff -ruN a/tb/melitaea_tb.sv b/tb/melitaea_tb.sv
--- a/tb/melitaea_tb.sv	2026-12-26 12:57:21.738681422 +0000
+++ b/tb/melitaea_tb.sv	2026-12-26 14:45:37.176879217 +0000
@@ -23,7 +23,7 @@
     localparam real EVENT_WINDOW = 800.0;
     localparam real RESET_WINDOW = 400.0;
     localparam real FOREVER = 1.0e18;
-    localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(LANES)};
+    localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h02, 8'(LANES)};
     localparam logic [31:0] CONTROL_RESET = 32'h0000_0002;
 
     localparam logic [7:0] CONTROL_OFFSET = 8'h00;
@@ -35,6 +35,26 @@
     localparam int TAP_LENGTH = 2;
     localparam int READOUT_OVERRUN = 3;
     localparam int CARRIER_ORDER = 4;
+    localparam int OUTPUT_CLIP = 5;
+    localparam int FLAGS = 5;
+    localparam logic [31:0] CLEAR_CLIP = 32'h20;
+
+    // A STATUS read that starts this long after the load of a clamped sample sees output_clip
+    localparam real CLIP_WINDOW = 300.0;
+
+    // Clamp groups of the clip case: three singles, three bursts, the singles of the clearing
+    // write sweep and the burst that rst_n cuts
+    localparam int CLIP_GROUPS = 39;
+    localparam int CLIP_SWEEP_FIRST = 6;
+    localparam int CLIP_SWEEP = 32;
+    localparam int CLIP_BURST = 12;
+    localparam int TRAIN_READS = 36;
+    localparam int CLIP_RESET_CYCLES = 60;
+
+    // Reads ahead of the clearing write in the sweep, which puts the write 80 to 220 ns after the
+    // load, where the carries of the single clamps land
+    localparam int SWEEP_FIRST_DELAY = 3;
+    localparam int SWEEP_DELAYS = 7;
 
     localparam int PACED = 0;
     localparam int EVERY_CYCLE = 1;
@@ -145,7 +165,7 @@
     );
 
     // Stimulus and expected vectors
-    logic [31:0] counts [0:7];
+    logic [31:0] counts [0:8];
     logic [25:0] rx_vector [0:DEPTH-1];
     logic [23:0] tx_vector [0:DEPTH-1];
     logic [24:0] symbol_vector [0:DEPTH-1];
@@ -156,6 +176,8 @@
     logic [31:0] set_vector [0:4*TABLE_DEPTH-1];
     logic [31:0] origin_vector [0:TABLE_DEPTH-1];
     logic [31:0] event_vector [0:3*TABLE_DEPTH-1];
+    logic [31:0] clip_vector [0:TABLE_DEPTH-1];
+    logic [1:0]  clip_parts [0:DEPTH-1];
 
     int rx_count = 0;
     int symbol_count = 0;
@@ -164,6 +186,10 @@
     int estimate_count = 0;
     int set_count = 0;
     int event_count = 0;
+    int clip_count = 0;
+    int clip_groups = 0;
+    int clip_group_first [0:TABLE_DEPTH-1];
+    int clip_group_length [0:TABLE_DEPTH-1];
     int tap_count = 0;
     int group_first [0:TABLE_DEPTH];
     int set_first [0:TABLE_DEPTH];
@@ -177,6 +203,8 @@
     // Run settings
     string test_name;
     string case_name;
+    int    case_serial = 0;
+    bit    clip_after = 0;
     int    seed = 0;
     bit    seed_given = 0;
     real   clk_period = 0.0;
@@ -307,10 +335,18 @@
     real snapshot_until [$];
     int  clk_reset_entry = 0;
     int  hclk_reset_entry = 0;
-    bit  flag_value [1:4];
-    bit  flag_unknown [1:4];
-    bit  flag_alternative [1:4];
-    real flag_until [1:4];
+    bit  flag_value [1:FLAGS];
+    bit  flag_unknown [1:FLAGS];
+    bit  flag_alternative [1:FLAGS];
+    real flag_until [1:FLAGS];
+
+    // Clamped samples seen in the tx_ output register
+    string case_root;
+    real clk_rise_time = 0.0;
+    int  clip_sent = 0;
+    int  rx_planned = 0;
+    int  clip_loaded = 0;
+    real clip_load_time [int];
 
     // Swap polls and watcher
     int  poll_ordinal [$];
@@ -398,13 +434,16 @@
     task automatic load_case(string name);
         string folder;
         int    total;
-        folder = {"tests/cases/", name, "/"};
+        int    sample;
+        folder = {case_root, "/", name, "/"};
+        case_serial++;
 
         // Read beat counts
         if (!file_exists({folder, "counts.hex"})) begin
             fail($sformatf("missing vector file %scounts.hex", folder));
             finish_run();
         end
+        counts[8] = 32'hFFFF_FFFF;
         $readmemh({folder, "counts.hex"}, counts);
         rx_count = counts[0];
         symbol_count = counts[2];
@@ -413,10 +452,16 @@
         estimate_count = counts[5];
         set_count = counts[6];
         event_count = counts[7];
+        if (counts[8] == 32'hFFFF_FFFF) begin
+            fail($sformatf("%s: counts.hex has no count of clamped samples", name));
+            finish_run();
+        end
+        clip_count = counts[8];
         if (counts[1] != counts[0])
             fail($sformatf("%s: %0d tx beats for %0d rx samples", name, counts[1], counts[0]));
         if (rx_count > DEPTH || symbol_count > DEPTH || carrier_count > DEPTH || estimate_count > DEPTH
-            || group_count > TABLE_DEPTH || set_count > TABLE_DEPTH || event_count > TABLE_DEPTH) begin
+            || group_count > TABLE_DEPTH || set_count > TABLE_DEPTH || event_count > TABLE_DEPTH
+            || clip_count > TABLE_DEPTH) begin
             fail($sformatf("%s is larger than the testbench tables", name));
             finish_run();
         end
@@ -440,6 +485,28 @@
             $readmemh({folder, "tap_origin.hex"}, origin_vector);
         if (need_file({folder, "events.hex"}, event_count))
             $readmemh({folder, "events.hex"}, event_vector);
+        if (need_file({folder, "clip.hex"}, clip_count))
+            $readmemh({folder, "clip.hex"}, clip_vector);
+
+        // Mark the clamped samples and group the consecutive ones
+        for (int sample = 0; sample < rx_count; sample++)
+            clip_parts[sample] = 2'b00;
+        clip_groups = 0;
+        for (int entry = 0; entry < clip_count; entry++) begin
+            sample = clip_vector[entry][27:0];
+            if (sample >= rx_count || clip_vector[entry][29:28] == 2'b00
+                || (entry > 0 && sample <= int'(clip_vector[entry-1][27:0]))) begin
+                fail($sformatf("%s: clip.hex entry %0d (%08h) is not a clamped sample in order", name, entry, clip_vector[entry]));
+                finish_run();
+            end
+            clip_parts[sample] = clip_vector[entry][29:28];
+            if (entry == 0 || sample != int'(clip_vector[entry-1][27:0]) + 1) begin
+                clip_group_first[clip_groups] = sample;
+                clip_group_length[clip_groups] = 0;
+                clip_groups++;
+            end
+            clip_group_length[clip_groups-1]++;
+        end
 
         // Index carrier groups
         total = 0;
@@ -479,8 +546,8 @@
         if (need_file({folder, "tap.hex"}, tap_count))
             $readmemh({folder, "tap.hex"}, tap_vector);
 
-        $display("case %s: %0d samples, %0d readout beats, %0d carriers in %0d groups, %0d estimates, %0d tap sets, %0d register writes",
-                 name, rx_count, symbol_count, carrier_count, group_count, estimate_count, set_count, event_count);
+        $display("case %s: %0d samples, %0d readout beats, %0d carriers in %0d groups, %0d estimates, %0d tap sets, %0d register writes, %0d clamped samples",
+                 name, rx_count, symbol_count, carrier_count, group_count, estimate_count, set_count, event_count, clip_count);
     endtask
 
     // Run configuration
@@ -535,6 +602,8 @@
             end
             "freeze_first":
                 case_name = "freeze_first";
+            "clip":
+                case_name = "clip";
             "reset_clk", "reset_hclk", "reset_both": ;
             "registers":
                 rx_limit = 0;
@@ -544,9 +613,22 @@
             end
         endcase
         rx_strict = !tx_random;
+
+        // Follow the registers run with the clip case
+        clip_after = $test$plusargs("clip");
+        if (clip_after && test_name != "registers") begin
+            fail($sformatf("+clip follows the registers test only, not %s", test_name));
+            finish_run();
+        end
+
+        // Read the cases that the patched model writes for the ECO bench
+        if (!$value$plusargs("cases=%s", case_root))
+            case_root = "build/eco/cases";
         if (!$value$plusargs("period_ns=%f", clk_period))
             clk_period = 8.51;
         $display("test %s, seed %0d, clk %0.3f ns, hclk 20 ns", test_name, seed, clk_period);
+        if (clip_after)
+            $display("the clip case follows the registers run");
     endtask
 
     task automatic set_limits();
@@ -575,6 +657,12 @@
             $display("sending %0d of the %0d samples", rx_limit, rx_count);
         end
 
+        rx_planned = rx_limit;
+        clip_sent = 0;
+        for (int entry = 0; entry < clip_count; entry++)
+            if (clip_vector[entry][27:0] < rx_limit)
+                clip_sent++;
+
         time_limit = 2.0e6 + real'(rx_limit) * 31.0 * clk_period;
         if (rx_mode == RANDOM_GAPS)
             time_limit *= 1.6;
@@ -642,7 +730,7 @@
         string text;
         string value;
         text = $sformatf("active_bank %0d", swaps_model[0]);
-        for (int flag = 1; flag <= 4; flag++) begin
+        for (int flag = 1; flag <= FLAGS; flag++) begin
             value = "0";
             if (flag_unknown[flag])
                 value = "either";
@@ -663,7 +751,7 @@
             CONTROL_OFFSET:
                 control_value = data & 32'h1F;
             STATUS_OFFSET:
-                for (int flag = 1; flag <= 4; flag++)
+                for (int flag = 1; flag <= FLAGS; flag++)
                     if (data[flag])
                         flag_clear(flag, at);
             default: ;
@@ -680,8 +768,8 @@
                 expected = $sformatf("%08h", control_value);
             end
             STATUS_OFFSET: begin
-                good = value[31:5] == 0 && bank_acceptable(value[0], at);
-                for (int flag = 1; flag <= 4; flag++)
+                good = value[31:6] == 0 && bank_acceptable(value[0], at);
+                for (int flag = 1; flag <= FLAGS; flag++)
                     good &= flag_acceptable(flag, value[flag], at);
                 expected = status_text();
             end
@@ -856,6 +944,7 @@
         poll_ordinal.delete();
         poll_due.delete();
         poll_epoch.delete();
+        clip_load_time.delete();
         for (int swap = 0; swap < TABLE_DEPTH; swap++)
             swap_seen[swap] = 0;
     endfunction
@@ -863,7 +952,7 @@
     function automatic void begin_clk_reset();
         rst_n = 1'b0;
         clear_epoch();
-        for (int flag = 1; flag <= 4; flag++)
+        for (int flag = 1; flag <= FLAGS; flag++)
             if (flag_until[flag] > $realtime)
                 flag_unknown[flag] = 1'b1;
         clk_reset_entry = snapshot_until.size();
@@ -879,7 +968,7 @@
     function automatic void begin_hclk_reset();
         hresetn = 1'b0;
         control_value = CONTROL_RESET;
-        for (int flag = 1; flag <= 4; flag++) begin
+        for (int flag = 1; flag <= FLAGS; flag++) begin
             flag_unknown[flag] = flag_until[flag] > $realtime;
             flag_value[flag] = 1'b0;
         end
@@ -916,6 +1005,7 @@
             #(half);
             clk_observe();
             clk = 1'b1;
+            clk_rise_time = $realtime;
             #(half);
             clk = 1'b0;
             clk_drive();
@@ -1059,6 +1149,13 @@
                     if (latency != SAMPLE_LATENCY)
                         fail($sformatf("tx beat %0d presented %0d cycles after its input register cycle, expected %0d", tx_checked, latency, SAMPLE_LATENCY));
                 end
+
+                // Take the clip event of a clamped sample at the edge that loaded it
+                if (tx_checked < rx_count && clip_parts[tx_checked] != 2'b00) begin
+                    clip_loaded++;
+                    clip_load_time[tx_checked] = clk_rise_time;
+                    flag_event(OUTPUT_CLIP);
+                end
             end
         end
         if (tx_tvalid && tx_tready) begin
@@ -1555,10 +1652,14 @@
     task automatic wait_case_done();
         fork
             begin
+                int serial;
+                serial = case_serial;
                 while (rx_sent < rx_limit)
                     @(bench_changed);
                 repeat (200000) @(posedge clk);
-                if (!case_complete()) begin
+
+                // Leave a case that has been followed by another one
+                if (case_serial == serial && !case_complete()) begin
                     fail($sformatf("outputs incomplete 200000 cycles after the last sample: %s", progress()));
                     finish_run();
                 end
@@ -1570,19 +1671,36 @@
     endtask
 
     task automatic final_registers();
+        string clip_expected;
+
+        // Take the expected flag before the clearing write changes the model
+        clip_expected = flag_unknown[OUTPUT_CLIP] ? "either" : $sformatf("%0d", flag_value[OUTPUT_CLIP]);
+        if (clip_sent == 0)
+            clip_expected = "0";
         ahb_acquire();
         queue_transfer(1'b0, CONTROL_OFFSET, 0);
         queue_transfer(1'b0, STATUS_OFFSET, 0);
         queue_transfer(1'b0, SWAPS_OFFSET, 0);
         queue_transfer(1'b0, ID_OFFSET, 0);
-        queue_transfer(1'b1, STATUS_OFFSET, 32'h1E);
+        queue_transfer(1'b1, STATUS_OFFSET, 32'h3E);
         queue_transfer(1'b0, STATUS_OFFSET, 0);
         ahb_run(1'b0);
         $display("final registers: CONTROL %08h, STATUS %08h, SWAPS %08h, ID %08h",
                  transfer_result[0], transfer_result[1], transfer_result[2], transfer_result[3]);
         ahb_release();
+        check_clip_end(transfer_result[1][OUTPUT_CLIP], clip_expected);
     endtask
 
+    // Compare output_clip at the end of a run with the clamps of the model
+    function automatic void check_clip_end(bit value, string expected);
+        $display("output_clip: %0d clamped samples in the %0d that the run takes from the model's case, %0d loaded, STATUS[5] %0d, expected %s",
+                 clip_sent, rx_planned, clip_loaded, value, expected);
+        if (clip_sent == 0 && value)
+            fail("output_clip set at the end of the run, although the model clamps no sample of the case");
+        else if (expected != "either" && expected != $sformatf("%0d", value))
+            fail($sformatf("output_clip %0d at the end of the run, expected %s from the clamped samples", value, expected));
+    endfunction
+
     task automatic finish_run();
         if (finished)
             return;
@@ -1967,52 +2085,457 @@
         repeat (8) @(negedge clk);
     endtask
 
-    // Main sequence
-    initial begin : control
-        configure();
-        load_case(case_name);
-        set_limits();
+    // Output clip flag
 
-        // Start the watchdog
+    // Wait for the transfer of an rx sample that is still ahead
+    task automatic clip_wait_sample(int sample, string step);
+        if (rx_sent > sample)
+            fail($sformatf("clip: %s starts after sample %0d was accepted", step, sample));
+        while (!(rx_sent > sample)) @(bench_changed);
+    endtask
+
+    // Find the first clamped sample loaded after a time, or -1
+    function automatic int clip_loaded_after(real at);
+        foreach (clip_load_time[sample])
+            if (clip_load_time[sample] > at)
+                return sample;
+        return -1;
+    endfunction
+
+    function automatic string clip_text(int sample);
+        case (clip_parts[sample])
+            2'b01: return "I alone";
+            2'b10: return "Q alone";
+            default: return "I and Q";
+        endcase
+    endfunction
+
+    // Check the STATUS reads in transfers first to last - 1 against the load of a clamped sample
+    // Reads that start CLIP_WINDOW or more after the load edge must see output_clip, and with
+    // early set, reads that start before it must not. Returns the delay to the first read that
+    // saw it.
+    function automatic real clip_check_reads(int first, int last, int sample, bit early, string what);
+        real load;
+        real seen;
+        bit  covered;
+        bit  value;
+        if (!clip_load_time.exists(sample)) begin
+            fail($sformatf("clip: %s: sample %0d was not seen in the tx_ output register", what, sample));
+            return -1.0;
+        end
+        load = clip_load_time[sample];
+        seen = -1.0;
+        covered = 1'b0;
+        for (int slot = first; slot < last; slot++) begin
+            value = transfer_result[slot][OUTPUT_CLIP];
+            if (transfer_time[slot] >= load + CLIP_WINDOW)
+                covered = 1'b1;
+            if (early && value && transfer_time[slot] < load) begin
+                fail($sformatf("clip: %s: STATUS read at %0.1f ns returned output_clip 1 before sample %0d was loaded at %0.1f ns",
+                               what, transfer_time[slot], sample, load));
+                return -1.0;
+            end
+            if (!value && transfer_time[slot] >= load + CLIP_WINDOW) begin
+                fail($sformatf("clip: %s: STATUS read at %0.1f ns returned output_clip 0, %0.1f ns after sample %0d was loaded",
+                               what, transfer_time[slot], transfer_time[slot] - load, sample));
+                return -1.0;
+            end
+            if (!value && seen >= 0.0) begin
+                fail($sformatf("clip: %s: output_clip cleared itself at %0.1f ns", what, transfer_time[slot]));
+                return -1.0;
+            end
+            if (value && seen < 0.0)
+                seen = transfer_time[slot] - load;
+        end
+        if (!covered)
+            fail($sformatf("clip: %s: the reads end before %0.0f ns after the load of sample %0d", what, CLIP_WINDOW, sample));
+        return seen;
+    endfunction
+
+    // Read STATUS once and check output_clip
+    task automatic clip_expect(bit expected, string what);
+        ahb_acquire();
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        ahb_release();
+        if (transfer_result[0][OUTPUT_CLIP] != expected)
+            fail($sformatf("clip: output_clip %0d %s, expected %0d", transfer_result[0][OUTPUT_CLIP], what, expected));
+    endtask
+
+    // Clear output_clip with no event in flight, so that it reads 0 at once
+    task automatic clip_clear(string what);
+        ahb_acquire();
+        queue_transfer(1'b1, STATUS_OFFSET, CLEAR_CLIP);
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        ahb_release();
+        if (transfer_result[1][OUTPUT_CLIP])
+            fail($sformatf("clip: output_clip still set after a write of 1 %s", what));
+    endtask
+
+    // Read STATUS in every hclk cycle from one sample before a clamped one until well past its load
+    task automatic clip_train(int group, string what);
+        int  sample;
+        real seen;
+        sample = clip_group_first[group];
+        ahb_acquire();
+        clip_wait_sample(sample - 1, what);
+        for (int read = 0; read < TRAIN_READS; read++)
+            queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        ahb_release();
+        seen = clip_check_reads(0, TRAIN_READS, sample, 1'b1, what);
+        $display("%0.1f us: %s: sample %0d clamped (%s), output_clip read 1 from %0.1f ns after its load",
+                 $realtime / 1000.0, what, sample, clip_text(sample), seen);
+    endtask
+
+    // Clear output_clip in the middle of a burst, which must set it again
+    task automatic clip_clear_in_burst(int group, string what);
+        int  sample;
+        int  next;
+        real seen;
+        sample = clip_group_first[group] + CLIP_BURST / 2;
+        ahb_acquire();
+        clip_wait_sample(sample, what);
+        queue_transfer(1'b1, STATUS_OFFSET, CLEAR_CLIP);
+        for (int read = 0; read < TRAIN_READS; read++)
+            queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        ahb_release();
+
+        // The write clears at the end of its data phase, one hclk period after its address phase
+        next = clip_loaded_after(transfer_time[0] + 20.0);
+        if (next < 0) begin
+            fail($sformatf("clip: %s: no clamped sample loaded after the write", what));
+            return;
+        end
+        seen = clip_check_reads(1, TRAIN_READS + 1, next, 1'b0, what);
+        $display("%0.1f us: %s: written 1 to clear in the burst, sample %0d set output_clip again, read 1 from %0.1f ns after its load",
+                 $realtime / 1000.0, what, next, seen);
+    endtask
+
+    // Raise carrier_order beside output_clip and clear each of them alone
+    task automatic clip_other_flag();
+        carrier_inject_value = {1'b1, 11'd1, 20'h0};
+        carrier_inject_pending = 1'b1;
+        while (carrier_inject_pending) @(bench_changed);
+        repeat (20) @(posedge hclk);
+        ahb_acquire();
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        queue_transfer(1'b1, STATUS_OFFSET, CLEAR_CLIP);
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        queue_transfer(1'b1, STATUS_OFFSET, 32'h10);
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        ahb_release();
+        if (transfer_result[0][5:4] != 2'b11)
+            fail($sformatf("clip: STATUS %08h with carrier_order and output_clip raised", transfer_result[0]));
+        if (transfer_result[2][5:4] != 2'b01)
+            fail($sformatf("clip: STATUS %08h after a write of 1 to bit 5 alone", transfer_result[2]));
+        if (transfer_result[4][5:4] != 2'b00)
+            fail($sformatf("clip: STATUS %08h after a write of 1 to bit 4 alone", transfer_result[4]));
+        $display("%0.1f us: carrier_order and output_clip cleared one at a time", $realtime / 1000.0);
+    endtask
+
+    // Reset hclk in the middle of a burst
+    // The first access after the release must see the reset value, and a sample clamped after the
+    // release must set output_clip again.
+    task automatic clip_hresetn(int group);
+        int  sample;
+        int  next;
+        real released;
+        real seen;
+        sample = clip_group_first[group] + CLIP_BURST / 2;
+        ahb_acquire();
+        clip_wait_sample(sample - 1, "hresetn");
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        if (!transfer_result[0][OUTPUT_CLIP])
+            fail("clip: output_clip clear in the burst before hresetn");
+        @(posedge hclk);
+        #2;
+        begin_hclk_reset();
+        repeat (2) @(posedge hclk);
+        #2;
+        end_hclk_reset();
+        released = $realtime;
+        transfer_count = 0;
+        for (int read = 0; read < TRAIN_READS; read++)
+            queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b1);
+        ahb_release();
+        if (transfer_result[0][OUTPUT_CLIP])
+            fail("clip: output_clip set in the first access after hresetn");
+        next = clip_loaded_after(released);
+        if (next < 0) begin
+            fail("clip: no clamped sample loaded after the hresetn release");
+            return;
+        end
+        seen = clip_check_reads(0, TRAIN_READS, next, 1'b0, "hresetn");
+        $display("%0.1f us: hresetn in the burst cleared output_clip, sample %0d set it again, read 1 from %0.1f ns after its load",
+                 $realtime / 1000.0, next, seen);
+    endtask
+
+    // Clear output_clip near the carry of one clamped sample
+    // No read shows the flag between the write's address edge and its data phase, so a carry at
+    // either edge looks the same before the write. Only a carry in the write's own cycle
+    // survives and is seen by the read right after it, and the sweep must meet that case.
+    task automatic clip_clear_sweep(int group, int delay, inout int met, inout int before_count);
+        int  sample;
+        bit  read_before;
+        bit  read_after;
+        bit  value;
+        bit  rose;
+        sample = clip_group_first[group];
+        ahb_acquire();
+        clip_wait_sample(sample, "clearing write sweep");
+        for (int read = 0; read < delay; read++)
+            queue_transfer(1'b0, STATUS_OFFSET, 0);
+        queue_transfer(1'b1, STATUS_OFFSET, CLEAR_CLIP);
+        for (int read = 0; read < 20; read++)
+            queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        read_before = transfer_result[delay-1][OUTPUT_CLIP];
+        read_after = transfer_result[delay+1][OUTPUT_CLIP];
+        rose = 1'b0;
+        for (int slot = delay + 1; slot < transfer_count; slot++) begin
+            value = transfer_result[slot][OUTPUT_CLIP];
+            if (read_before && value)
+                fail($sformatf("clip: sweep %0d: output_clip set at %0.1f ns after a write of 1 that followed its carry",
+                               delay, transfer_time[slot]));
+            if (rose && !value)
+                fail($sformatf("clip: sweep %0d: output_clip cleared itself at %0.1f ns", delay, transfer_time[slot]));
+            rose |= value;
+        end
+        if (read_after)
+            met++;
+        if (read_before)
+            before_count++;
+
+        // Clear the flag for the next try
+        transfer_count = 0;
+        queue_transfer(1'b1, STATUS_OFFSET, CLEAR_CLIP);
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        ahb_release();
+        if (transfer_result[1][OUTPUT_CLIP])
+            fail($sformatf("clip: sweep %0d: output_clip still set after a write of 1", delay));
+    endtask
+
+    // Reset clk in the middle of the last burst
+    // Hold rst_n for a read and a clearing write inside it. The read shows that the set flag
+    // stays, and the write clears it, so that the event of the sample loaded at the reset edge
+    // would show if it had not been dropped.
+    task automatic clip_rst_n(int group);
+        int sample;
+        sample = clip_group_first[group] + CLIP_BURST / 2;
+        clip_wait_sample(sample, "rst_n");
+        @(negedge clk);
+        @(posedge clk);
+        #2;
+        if (!clip_load_time.exists(sample - 1) || clip_parts[sample] == 2'b00)
+            fail($sformatf("clip: rst_n does not meet the load of clamped sample %0d", sample));
+        begin_clk_reset();
+
+        // Send nothing after the release, because all taps then read zero
+        rx_limit = 0;
+        symbol_limit = 0;
+        estimate_limit = 0;
+        carrier_limit = 0;
+        set_limit = 0;
+        event_limit = 0;
+        $display("%0.1f us: rst_n asserted at the load of sample %0d (%s)", $realtime / 1000.0, sample, clip_text(sample));
         fork
             begin
-                #(time_limit);
-                fail($sformatf("watchdog after %0.0f ns: %s", time_limit, progress()));
-                finish_run();
+                repeat (CLIP_RESET_CYCLES) @(posedge clk);
+                #2;
+                end_clk_reset();
             end
         join_none
+        ahb_acquire();
+        repeat (16) @(posedge hclk);
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        queue_transfer(1'b1, STATUS_OFFSET, CLEAR_CLIP);
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        if (rst_n !== 1'b0)
+            fail("clip: rst_n released before the clearing write");
+        while (rst_n !== 1'b1)
+            @(posedge clk);
+        if (!transfer_result[0][OUTPUT_CLIP])
+            fail("clip: output_clip cleared by rst_n");
+        if (transfer_result[2][OUTPUT_CLIP])
+            fail("clip: output_clip still set after a write of 1 in rst_n");
+        repeat (40) @(posedge hclk);
+        transfer_count = 0;
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        ahb_release();
+        if (transfer_result[0][OUTPUT_CLIP])
+            fail($sformatf("clip: output_clip set after rst_n, so the event of sample %0d was carried", sample));
+        $display("%0.1f us: rst_n kept output_clip and dropped the event of sample %0d", $realtime / 1000.0, sample);
+    endtask
+
+    task automatic run_clip();
+        int parts;
+        int met;
+        int before_count;
+        int expected_length;
+
+        // Check the clamp groups of the case
+        for (int group = 0; group < clip_groups; group++) begin
+            parts = 0;
+            for (int sample = clip_group_first[group]; sample < clip_group_first[group] + clip_group_length[group]; sample++)
+                parts |= 1 << clip_parts[sample];
+            expected_length = (group >= 3 && group < CLIP_SWEEP_FIRST) || group == CLIP_GROUPS - 1 ? CLIP_BURST : 1;
+            if (clip_group_length[group] != expected_length || (group < CLIP_SWEEP_FIRST && parts != 1 << (group % 3 + 1))
+                || (group == CLIP_GROUPS - 1 && parts != 4'b1110)) begin
+                fail($sformatf("clip: clamp group %0d of the case has %0d samples with parts %b", group,
+                               clip_group_length[group], parts[3:1]));
+                finish_run();
+            end
+        end
+        if (clip_groups != CLIP_GROUPS) begin
+            fail($sformatf("clip: the case has %0d clamp groups, expected %0d", clip_groups, CLIP_GROUPS));
+            finish_run();
+        end
+
+        // Read ID and the flag before the first clamp
+        ahb_acquire();
+        queue_transfer(1'b0, ID_OFFSET, 0);
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        ahb_release();
+        expect_read(0, 32'h4D43_0204, "ID");
+        if (transfer_result[1][OUTPUT_CLIP])
+            fail("clip: output_clip set after reset");
+        $display("%0.1f us: ID %08h, %0d clamped samples in %0d groups ahead", $realtime / 1000.0, transfer_result[0],
+                 clip_count, clip_groups);
+
+        // Rail values without a clamp
+        clip_wait_sample(clip_group_first[0] - 12, "rail values");
+        clip_expect(1'b0, "after rounded differences of 2047 and -2048, ties included");
+        $display("%0.1f us: no output_clip after the rail values", $realtime / 1000.0);
+
+        // Singles of I, Q and both
+        clip_train(0, "single");
+        ahb_acquire();
+        queue_transfer(1'b1, STATUS_OFFSET, 32'hFFFF_FFDF);
+        queue_transfer(1'b0, STATUS_OFFSET, 0);
+        ahb_run(1'b0);
+        ahb_release();
+        if (!transfer_result[1][OUTPUT_CLIP])
+            fail("clip: output_clip cleared by a write of 0 to bit 5");
+        clip_clear("after the single");
+        clip_train(1, "single");
+        clip_other_flag();
+        clip_train(2, "single");
+        clip_clear("after the single");
+
+        // Bursts of I, Q and both
+        for (int group = 3; group < 5; group++) begin
+            clip_train(group, "burst");
+            clip_clear_in_burst(group, "burst");
+            clip_wait_sample(clip_group_first[group] + CLIP_BURST + 2, "clear after the burst");
+            clip_clear("after the burst");
+        end
+        clip_train(5, "burst");
+        clip_hresetn(5);
+        clip_wait_sample(clip_group_first[5] + CLIP_BURST + 2, "clear after the burst");
+        clip_clear("after the burst");
+
+        // Clearing writes near the carry
+        met = 0;
+        before_count = 0;
+        for (int try_index = 0; try_index < CLIP_SWEEP; try_index++)
+            clip_clear_sweep(CLIP_SWEEP_FIRST + try_index, SWEEP_FIRST_DELAY + try_index % SWEEP_DELAYS, met, before_count);
+        $display("%0.1f us: clearing write sweep: carried in the write's cycle in %0d of %0d tries, before the write in %0d",
+                 $realtime / 1000.0, met, CLIP_SWEEP, before_count);
+        if (met == 0)
+            fail("clip: no clearing write met the carry of a clip event in its own cycle");
+
+        // rst_n in the last burst
+        clip_train(CLIP_GROUPS - 1, "mixed burst");
+        clip_rst_n(CLIP_GROUPS - 1);
+    endtask
+
+    task automatic power_on_reset();
 
         // Reset the register model
         control_value = CONTROL_RESET;
         swaps_model = 0;
-        for (int flag = 1; flag <= 4; flag++) begin
+        for (int flag = 1; flag <= FLAGS; flag++) begin
             flag_value[flag] = 1'b0;
             flag_unknown[flag] = 1'b0;
             flag_until[flag] = 0.0;
         end
 
-        // Reset both domains at power-on
+        // Reset both domains
+        // Release clk from a process of its own rather than from a fork that joins, because the
+        // coverage build of the simulator splits long blocks and loses the join there.
         #1;
         begin_clk_reset();
         begin_hclk_reset();
+
+        // Restart the streams that the test_mode check stopped
+        streams_paused = 1'b0;
         fork
             begin
                 repeat (8) @(posedge clk);
                 #2;
                 end_clk_reset();
             end
+        join_none
+        repeat (4) @(posedge hclk);
+        #2;
+        end_hclk_reset();
+        wait (rst_n);
+    endtask
+
+    // Run the clip case after the registers run
+    // Both domains are reset first, so that the case starts from the state of its own run.
+    task automatic run_clip_after_registers();
+        $display("%0.1f us: clip case after the registers run", $realtime / 1000.0);
+        case_name = "clip";
+        rx_limit = -1;
+        load_case(case_name);
+        set_limits();
+        time_limit += $realtime;
+        power_on_reset();
+        $display("%0.1f us: both domains reset for the clip case", $realtime / 1000.0);
+
+        run_clip();
+        wait_case_done();
+        final_registers();
+        $display("%0.1f us: case %s complete: %s", $realtime / 1000.0, case_name, progress());
+    endtask
+
+    // Main sequence
+    initial begin : control
+        configure();
+        load_case(case_name);
+        set_limits();
+
+        // Start the watchdog
+        // The clip case after the registers run moves the deadline on.
+        fork
             begin
-                repeat (4) @(posedge hclk);
-                #2;
-                end_hclk_reset();
+                #(time_limit);
+                while ($realtime < time_limit)
+                    #(time_limit - $realtime + 1.0);
+                fail($sformatf("watchdog after %0.0f ns: %s", time_limit, progress()));
+                finish_run();
             end
-        join
+        join_none
+
+        power_on_reset();
 
         case (test_name)
             "reset_clk": run_reset_clk();
             "reset_hclk": run_reset_hclk();
             "reset_both": run_reset_both();
             "registers": run_registers();
+            "clip": run_clip();
             default: ;
         endcase
 
@@ -2021,6 +2544,8 @@
         $display("%0.1f us: case %s complete: %s", $realtime / 1000.0, case_name, progress());
         if (test_name == "registers")
             run_test_mode();
+        if (clip_after)
+            run_clip_after_registers();
         finish_run();
     end
 
