diff --git a/rtl/lbc_coef_writer.sv b/rtl/lbc_coef_writer.sv
index 99e5b3b..7f6f627 100644
--- a/rtl/lbc_coef_writer.sv
+++ b/rtl/lbc_coef_writer.sv
@@ -7,6 +7,7 @@ module lbc_coef_writer (
   output logic                busy,
   output logic                done,
   output logic                timed_out,
+  output logic [1:0]          stalled,
   output logic [1:0]          tap_ce,
   output logic [1:0][5:0]     tap_addr,
   input  logic [1:0][27:0]    tap_rdata,
@@ -20,10 +21,12 @@ module lbc_coef_writer (
   logic [1:0]  channel_done;
   logic [1:0]  channel_stalled;
   logic        stall_limit;
+  logic [1:0]  stalled_limit;
 
   assign stall_limit = |channel_stalled;
   assign done = running && (&channel_done);
   assign timed_out = running && stall_limit;
+  assign stalled = stalled_limit;
 
   always_ff @(posedge clk) begin
     if (rst || abort) begin
@@ -119,6 +122,11 @@ module lbc_coef_writer (
     assign stall_expired = {1'b0, stall_count} + 17'd1 >= {1'b0, timeout};
     assign channel_stalled[channel] = stalled && stall_expired;
 
+    // A channel's count has moved on by one in the cycle after its expiry,
+    // so there it has reached max(timeout, 1) exactly on the channels that
+    // timed out.
+    assign stalled_limit[channel] = stall_count != 16'd0 && stall_count >= timeout;
+
     always_ff @(posedge clk) begin
       if (rst || !stalled) begin
         stall_count <= '0;
diff --git a/rtl/lbc_regs.sv b/rtl/lbc_regs.sv
index 1c1a08d..f128680 100644
--- a/rtl/lbc_regs.sv
+++ b/rtl/lbc_regs.sv
@@ -17,6 +17,7 @@ module lbc_regs (
   input  logic [1:0]            req_phase,
   input  logic                  cancel_pending,
   input  logic [3:0]            outcome,
+  input  logic [1:0]            coef_stall,
   input  logic                  set_done,
   input  logic                  set_error,
   input  logic                  set_phase,
@@ -314,7 +315,7 @@ module lbc_regs (
   always_comb begin
     case (reg_index)
       4'd0: reg_data = 32'h4C424301;
-      4'd2: reg_data = {20'd0, outcome, 1'b0, cancel_pending, req_phase, phase_req, aligned, pattern_run, busy};
+      4'd2: reg_data = {18'd0, coef_stall, outcome, 1'b0, cancel_pending, req_phase, phase_req, aligned, pattern_run, busy};
       4'd3: reg_data = {29'd0, irq_status};
       4'd4: reg_data = {29'd0, irq_enable};
       4'd5: reg_data = {24'd0, capture_beat};
diff --git a/rtl/lbc_sequencer.sv b/rtl/lbc_sequencer.sv
index 57b0a81..bcf22f9 100644
--- a/rtl/lbc_sequencer.sv
+++ b/rtl/lbc_sequencer.sv
@@ -40,7 +40,9 @@ module lbc_sequencer (
   output logic        writer_start,
   output logic        writer_abort,
   input  logic        writer_done,
-  input  logic        writer_timeout
+  input  logic        writer_timeout,
+  input  logic [1:0]  writer_stalled,
+  output logic [1:0]  coef_stall
 );
 
   localparam logic [3:0] OUTCOME_OK = 4'd1;
@@ -121,6 +123,19 @@ module lbc_sequencer (
     end
   end
 
+  // Channels that stalled, for STATUS. The mask is loaded with the registered
+  // timeout, in the cycle in which OUTCOME takes COEF_TIMEOUT, and reads 0
+  // under any other outcome, so the field changes exactly when OUTCOME does.
+  logic [1:0] stall_mask;
+
+  always_ff @(posedge clk) begin
+    if (writer_timeout_seen) begin
+      stall_mask <= writer_stalled;
+    end
+  end
+
+  assign coef_stall = outcome == OUTCOME_COEF_TIMEOUT ? stall_mask : 2'b00;
+
   // end of a calibration
   logic       start_ok;
   logic       capture_ok;
diff --git a/rtl/monsoon_lbc.sv b/rtl/monsoon_lbc.sv
index b9ff69a..8fb8ff4 100644
--- a/rtl/monsoon_lbc.sv
+++ b/rtl/monsoon_lbc.sv
@@ -184,6 +184,7 @@ module monsoon_lbc #(
   logic [1:0]            req_phase;
   logic                  cancel_pending;
   logic [3:0]            outcome;
+  logic [1:0]            coef_stall;
   logic                  set_done;
   logic                  set_error;
   logic                  set_phase;
@@ -237,6 +238,7 @@ module monsoon_lbc #(
     .req_phase       (req_phase),
     .cancel_pending  (cancel_pending),
     .outcome         (outcome),
+    .coef_stall      (coef_stall),
     .set_done        (set_done),
     .set_error       (set_error),
     .set_phase       (set_phase),
@@ -299,6 +301,7 @@ module monsoon_lbc #(
   logic       writer_busy;
   logic       writer_done;
   logic       writer_timeout;
+  logic [1:0] writer_stalled;
 
   lbc_sequencer u_sequencer (
     .clk               (core_clk),
@@ -342,7 +345,9 @@ module monsoon_lbc #(
     .writer_start      (writer_start),
     .writer_abort      (writer_abort),
     .writer_done       (writer_done),
-    .writer_timeout    (writer_timeout)
+    .writer_timeout    (writer_timeout),
+    .writer_stalled    (writer_stalled),
+    .coef_stall        (coef_stall)
   );
 
   // Memory windows wait for every unit to drain, because the units may
@@ -552,6 +557,7 @@ module monsoon_lbc #(
     .busy       (writer_busy),
     .done       (writer_done),
     .timed_out  (writer_timeout),
+    .stalled    (writer_stalled),
     .tap_ce     (writer_tap_ce),
     .tap_addr   (writer_tap_addr),
     .tap_rdata  (tap_rdata),
