diff -ruN a/rtl/jtl_apb_regs.sv b/rtl/jtl_apb_regs.sv
--- a/rtl/jtl_apb_regs.sv
+++ b/rtl/jtl_apb_regs.sv
@@ -77,7 +77,7 @@
 
   // ERROR BITS AS A REGISTER WORD
   function automatic logic [31:0] error_word(events_t bits);
-    error_word = {16'h0000, bits.lane_skew, 5'h00, bits.dropped, bits.unpack_miss, bits.sysref_window};
+    error_word = {8'h00, bits.lane_lost, bits.lane_skew, 5'h00, bits.dropped, bits.unpack_miss, bits.sysref_window};
   endfunction
 
   // ACCESS
@@ -221,7 +221,7 @@
   events_t error_clear;
   events_t error_set;
 
-  assign write_bits = '{sysref_window: apb_pwdata[0], unpack_miss: apb_pwdata[1], dropped: apb_pwdata[2], lane_skew: apb_pwdata[15:8]};
+  assign write_bits = '{lane_lost: apb_pwdata[23:16], sysref_window: apb_pwdata[0], unpack_miss: apb_pwdata[1], dropped: apb_pwdata[2], lane_skew: apb_pwdata[15:8]};
   assign error_clear = (write_access && index == ERROR) ? write_bits : '0;
   assign error_set = status_valid ? events : '0;
 
diff -ruN a/rtl/jtl_lane_in.sv b/rtl/jtl_lane_in.sv
--- a/rtl/jtl_lane_in.sv
+++ b/rtl/jtl_lane_in.sv
@@ -9,6 +9,7 @@
   output logic [7:0]  write_address,
   output logic [31:0] write_data,
   output logic        in_sync,          // sync state before the word in the port register
+  output logic        sync_lost,        // in sync, and the port register holds no valid word
   output logic        somf_now,         // port register holds a valid start of multiframe
   output logic [8:0]  written,          // words of the current multiframe written, bit 8 sticky
   output logic [8:0]  somf_age_next,    // cycles from the latest start of multiframe to the port cycle
@@ -43,6 +44,7 @@
   logic [8:0] written_next;
 
   assign somf_now = port_valid && port_somf;
+  assign sync_lost = in_sync && !port_valid;
   assign sync_next = port_valid && (port_somf || in_sync);
   assign write_enable = sync_next;
   assign write_address = port_somf ? 8'd0 : written[7:0];
diff -ruN a/rtl/jtl_lmfc.sv b/rtl/jtl_lmfc.sv
--- a/rtl/jtl_lmfc.sv
+++ b/rtl/jtl_lmfc.sv
@@ -15,6 +15,7 @@
   input  logic [LANES-1:0] lane_sync,         // lane sync state, valid while its write gate is open
   output status_t          status,
   output logic             sysref_window_event,
+  output logic [LANES-1:0] active_lanes,      // lanes of the active set, none with ENABLE at 0
   output logic [LANES-1:0] write_enable,
   output logic [LANES-1:0] read_enable,
   output logic [LANES-1:0] stage_enable,
@@ -554,6 +555,7 @@
   assign status.scheduled = change_scheduled;
   assign status.running = active.mode.enable;
   assign status.lane_sync = lane_sync & write_enable;
+  assign active_lanes = active.lane_mask;
   assign status.sysref_phase = sysref_phase;
   assign status.sysref_edges = sysref_edges;
   assign status.active = active.mode;
diff -ruN a/rtl/jtl_pkg.sv b/rtl/jtl_pkg.sv
--- a/rtl/jtl_pkg.sv
+++ b/rtl/jtl_pkg.sv
@@ -51,6 +51,7 @@
 
   // EVENTS, ONE-CYCLE PULSES ON DCLK
   typedef struct packed {
+    logic [7:0]  lane_lost;     // lane of the active set left sync
     logic        sysref_window; // SYSREF edge outside the window
     logic        unpack_miss;   // a row needed a position outside the candidate list
     logic        dropped;       // valid data in the empty multiframe of a mode change
diff -ruN a/rtl/kilgore_jtl.sv b/rtl/kilgore_jtl.sv
--- a/rtl/kilgore_jtl.sv
+++ b/rtl/kilgore_jtl.sv
@@ -81,6 +81,7 @@
   logic             read_empty_ahead;
   logic [LANES-1:0] read_lanes;
   logic [LANES-1:0] lane_sync;
+  logic [LANES-1:0] active_lanes;
   status_t          dclk_status;
   logic             sysref_window_event;
   logic [LANES-1:0] write_enable;
@@ -101,6 +102,7 @@
     .read_empty_ahead    (read_empty_ahead),
     .read_lanes          (read_lanes),
     .lane_sync           (lane_sync),
+    .active_lanes        (active_lanes),
     .status              (dclk_status),
     .sysref_window_event (sysref_window_event),
     .write_enable        (write_enable),
@@ -115,6 +117,7 @@
   logic [31:0]      stage_valid;
   logic [LANES-1:0] lane_skew;
   logic [LANES-1:0] lane_dropped;
+  logic [LANES-1:0] lane_lost;
 
   for (genvar p = 0; p < LANES; p++) begin : gen_lane
     logic        clk_write;
@@ -124,6 +127,7 @@
     logic [7:0]  write_address;
     logic [31:0] write_data;
     logic        somf_now;
+    logic        sync_lost;
     logic [8:0]  written;
     logic [8:0]  somf_age_next;
     logic [8:0]  second_age_next;
@@ -159,12 +163,17 @@
       .write_address   (write_address),
       .write_data      (write_data),
       .in_sync         (lane_sync[p]),
+      .sync_lost       (sync_lost),
       .somf_now        (somf_now),
       .written         (written),
       .somf_age_next   (somf_age_next),
       .second_age_next (second_age_next)
     );
 
+    // The write gate is open for every lane of the active set, so the sync
+    // register does fall at the edge that ends this cycle.
+    assign lane_lost[p] = sync_lost && active_lanes[p];
+
     jtl_lane_buffer u_lane_buffer (
       .clk_write       (clk_write),
       .clk_read        (clk_read),
@@ -266,6 +275,7 @@
   assign dclk_events.unpack_miss = unpack_miss;
   assign dclk_events.dropped = |lane_dropped;
   assign dclk_events.lane_skew = lane_skew;
+  assign dclk_events.lane_lost = lane_lost;
 
   jtl_apb_regs u_apb_regs (
     .pclk            (pclk),
