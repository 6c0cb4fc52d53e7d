diff -ru a/rtl/melitaea.sv b/rtl/melitaea.sv
--- a/rtl/melitaea.sv	2026-12-26 12:49:07.748564520 +0000
+++ b/rtl/melitaea.sv	2026-12-26 12:49:08.130176664 +0000
@@ -90,6 +90,7 @@
     logic [5:0]          tag;
     logic                readout_overrun_event;
     logic                carrier_order_event;
+    logic                clip_event;
     logic [3:0]          control_step;
     logic                control_freeze;
 
@@ -127,7 +128,8 @@
         .strobe_count(strobe_count),
         .cancelled_valid(cancelled_valid),
         .cancelled(cancelled),
-        .broadcast(broadcast)
+        .broadcast(broadcast),
+        .clip_event(clip_event)
     );
 
     walk_control #(
@@ -263,7 +265,8 @@
         .tap_late_event(tap_late_event),
         .tap_length_event(tap_length_event),
         .readout_overrun_event(readout_overrun_event),
-        .carrier_order_event(carrier_order_event)
+        .carrier_order_event(carrier_order_event),
+        .clip_event(clip_event)
     );
 
 endmodule
diff -ru a/rtl/registers.sv b/rtl/registers.sv
--- a/rtl/registers.sv	2026-12-26 12:49:07.748505058 +0000
+++ b/rtl/registers.sv	2026-12-26 12:49:08.129631522 +0000
@@ -25,11 +25,12 @@
     input  logic        tap_late_event,
     input  logic        tap_length_event,
     input  logic        readout_overrun_event,
-    input  logic        carrier_order_event
+    input  logic        carrier_order_event,
+    input  logic        clip_event
 );
 
     localparam logic [4:0] CONTROL_RESET = 5'h02;
-    localparam logic [7:0] VERSION = 8'h01;
+    localparam logic [7:0] VERSION = 8'h02;
     localparam logic [15:0] SIGNATURE = 16'h4D43;
     localparam logic [31:0] ID_VALUE = {SIGNATURE, VERSION, 8'(LANES)};
 
@@ -46,10 +47,10 @@
     logic [4:0]              control;
     logic [4:0]              control_next;
     logic                    control_clk;
-    logic [3:0]              sticky;
-    logic [3:0]              sticky_next;
-    logic [3:0]              sticky_clear;
-    logic [3:0]              sticky_set;
+    logic [4:0]              sticky;
+    logic [4:0]              sticky_next;
+    logic [4:0]              sticky_clear;
+    logic [4:0]              sticky_set;
     logic                    sticky_enable;
     logic                    sticky_clk;
     logic                    bank_copy;
@@ -69,8 +70,8 @@
     logic                    control_word_clk;
     logic                    control_capture;
     logic                    control_copy_clk;
-    logic [3:0]              events;
-    logic [3:0]              pending_events;
+    logic [4:0]              events;
+    logic [4:0]              pending_events;
     logic                    pending_enable;
     logic                    pending_clk;
     logic                    status_request;
@@ -79,7 +80,7 @@
     logic                    status_acknowledge_sync;
     logic [STATUS_GUARD-1:0] status_acknowledge_history;
     logic                    status_reload;
-    logic [20:0]             status_word;
+    logic [21:0]             status_word;
     logic                    status_word_clk;
     logic                    status_capture;
 
@@ -126,8 +127,8 @@
     end
 
     // Sticky STATUS flags, where a carried event beats a clearing write
-    assign sticky_clear = write_status ? ahb_hwdata[4:1] : 4'b0;
-    assign sticky_set = status_capture ? status_word[3:0] : 4'b0;
+    assign sticky_clear = write_status ? ahb_hwdata[5:1] : 5'b0;
+    assign sticky_set = status_capture ? {status_word[21], status_word[3:0]} : 5'b0;
     assign sticky_next = (sticky & ~sticky_clear) | sticky_set;
     assign sticky_enable = write_status | status_capture;
 
@@ -140,7 +141,7 @@
 
     always_ff @(posedge sticky_clk or negedge hresetn) begin
         if (!hresetn) begin
-            sticky <= 4'b0;
+            sticky <= 5'b0;
         end else begin
             sticky <= sticky_next;
         end
@@ -173,7 +174,7 @@
         if (address_in_range) begin
             case (ahb_haddr[3:2])
                 2'd0: read_value = {27'h0, control_next};
-                2'd1: read_value = {27'h0, sticky_next, bank_next};
+                2'd1: read_value = {26'h0, sticky_next, bank_next};
                 2'd2: read_value = {16'h0, swaps_next};
                 default: read_value = ID_VALUE;
             endcase
@@ -266,7 +267,7 @@
     end
 
     // Collect events until a snapshot carries them
-    assign events = {carrier_order_event, readout_overrun_event, tap_length_event, tap_late_event};
+    assign events = {clip_event, carrier_order_event, readout_overrun_event, tap_length_event, tap_late_event};
     assign pending_enable = status_reload | (|events);
 
     clock_gate u_pending_gate (
@@ -278,9 +279,9 @@
 
     always_ff @(posedge pending_clk or negedge reset_n) begin
         if (!reset_n) begin
-            pending_events <= 4'b0;
+            pending_events <= 5'b0;
         end else if (status_reload) begin
-            pending_events <= 4'b0;
+            pending_events <= 5'b0;
         end else begin
             pending_events <= pending_events | events;
         end
@@ -316,9 +317,10 @@
         .gated_clk(status_word_clk)
     );
 
-    // Keep the snapshot out of reset so an rst_n pulse cannot change it under an hclk-side capture
+    // Keep the snapshot out of reset so an rst_n pulse cannot change it under an hclk-side capture.
+    // The clip flag sits above the older bits so that they keep their places.
     always_ff @(posedge status_word_clk) begin
-        status_word <= {active_bank, swap_count, pending_events | events};
+        status_word <= {pending_events[4] | events[4], active_bank, swap_count, pending_events[3:0] | events[3:0]};
     end
 
     // Status loop, hclk side
diff -ru a/rtl/sample_path.sv b/rtl/sample_path.sv
--- a/rtl/sample_path.sv	2026-12-26 12:49:07.748409860 +0000
+++ b/rtl/sample_path.sv	2026-12-26 13:59:48.343550853 +0000
@@ -23,7 +23,8 @@
     output logic [3:0]  strobe_count,
     output logic        cancelled_valid,
     output logic [23:0] cancelled,
-    output logic [19:0] broadcast
+    output logic [19:0] broadcast,
+    output logic        clip_event
 );
 
     logic        rx_clk;
@@ -49,6 +50,8 @@
 
     logic [11:0] difference_real;
     logic [11:0] difference_imag;
+    logic        clamped_real;
+    logic        clamped_imag;
 
     logic        output_clk;
 
@@ -146,6 +149,8 @@
     // Subtract and round
     assign difference_real = cancel(rx_data[11:0], correction_real, round_up_real, round_tie_real);
     assign difference_imag = cancel(rx_data[23:12], correction_imag, round_up_imag, round_tie_imag);
+    assign clamped_real = clamped(rx_data[11:0], correction_real, round_up_real, round_tie_real);
+    assign clamped_imag = clamped(rx_data[23:12], correction_imag, round_up_imag, round_tie_imag);
 
     // Load the tx port register
     clock_gate u_output_gate (
@@ -167,6 +172,15 @@
         end
     end
 
+    // Flag a clamped sample as it loads
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            clip_event <= 1'b0;
+        end else begin
+            clip_event <= sample_accept && (clamped_real || clamped_imag);
+        end
+    end
+
     // Copy the cancelled sample for capture and the lanes
     // The copy lets the port register sit at its pins.
     always_ff @(posedge output_clk) begin
@@ -227,6 +241,28 @@
         end
     endfunction
 
+    // A correction outside 13 bits always clamps, because the received part has 12. The
+    // rest is the carry out of the low 11 bits and a 3-bit sum of the bits above, which
+    // keeps the test shallower than the subtract itself.
+    function automatic logic clamped(
+        input logic [11:0] received,
+        input logic [21:0] correction,
+        input logic        round_up,
+        input logic        round_tie
+    );
+        logic        odd;
+        logic        carry;
+        logic        wide;
+        logic [11:0] low;
+        logic [2:0]  top;
+        odd = received[0] ^ correction[0];
+        carry = round_up || (round_tie && odd);
+        wide = correction[21:12] != {10{correction[12]}};
+        low = {1'b0, received[10:0]} + {1'b0, correction[10:0]} + 12'(carry);
+        top = {3{received[11]}} + {correction[12], correction[12:11]} + {2'b00, low[11]};
+        clamped = wide || (top != 3'b111 && top != 3'b000);
+    endfunction
+
     function automatic logic [9:0] operand(input logic [11:0] sample);
         logic signed [12:0] biased;
         biased = 13'(signed'(sample)) + 13'sd2;
