diff --git a/rtl/bmt_pkg.sv b/rtl/bmt_pkg.sv
index 2a6efe6..1f1e55b 100644
--- a/rtl/bmt_pkg.sv
+++ b/rtl/bmt_pkg.sv
@@ -31,7 +31,7 @@ package bmt_pkg;
 
   // register map
   localparam logic [7:0] ID_BLOCK = 8'hB3;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL = 16'h0001;
   localparam logic [15:0] ADDR_GAIN_ANGLE = 16'h0002;
diff --git a/rtl/bmt_record.sv b/rtl/bmt_record.sv
index c8f948a..cb20ed5 100644
--- a/rtl/bmt_record.sv
+++ b/rtl/bmt_record.sv
@@ -9,7 +9,8 @@ module bmt_record
   output logic        beam_valid,
   output logic [63:0] beam_record,
   input  logic        beam_ready,
-  output logic        ev_drop
+  output logic        ev_drop,
+  output logic        ev_full
 );
 
   localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
@@ -17,6 +18,7 @@ module bmt_record
   // the head is entry 0 and drives the port
   logic [63:0]           entry [QUEUE_DEPTH];
   logic [COUNT_BITS-1:0] count;
+  logic [COUNT_BITS-1:0] count_next;
   logic [COUNT_BITS-1:0] kept;
   logic                  pop;
   logic                  accept;
@@ -25,15 +27,20 @@ module bmt_record
   assign pop = beam_valid & beam_ready;
   assign kept = count - COUNT_BITS'(pop);
   assign accept = push && kept != COUNT_BITS'(QUEUE_DEPTH);
+  assign count_next = kept + COUNT_BITS'(accept);
   assign beam_record = entry[0];
 
+  // The queue becomes full at this edge. The count never passes eight, so
+  // its top bit alone marks a full queue.
+  assign ev_full = count_next[COUNT_BITS-1] && !count[COUNT_BITS-1];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       count <= '0;
       beam_valid <= 1'b0;
       ev_drop <= 1'b0;
     end else begin
-      count <= kept + COUNT_BITS'(accept);
+      count <= count_next;
       beam_valid <= kept != '0 || accept;
       ev_drop <= push & ~accept;
     end
diff --git a/rtl/bmt_regs.sv b/rtl/bmt_regs.sv
index f9b9ecf..5b344d1 100644
--- a/rtl/bmt_regs.sv
+++ b/rtl/bmt_regs.sv
@@ -20,6 +20,7 @@ module bmt_regs (
   input  logic         ev_framing,
   input  logic         ev_job,
   input  logic         ev_drop,
+  input  logic         ev_full,
   input  logic         ev_rsat,
   output logic         rq_valid,
   output logic         rq_write,
@@ -291,12 +292,12 @@ module bmt_regs (
   assign sweep_period = control;
 
   // status, an event in the cycle of a clearing write stays set
-  logic [3:0] status;
-  logic [3:0] status_event;
-  logic [3:0] status_clear;
+  logic [4:0] status;
+  logic [4:0] status_event;
+  logic [4:0] status_clear;
 
-  assign status_event = {ev_rsat, ev_framing, ev_short, ev_drop};
-  assign status_clear = (take_write && addr == ADDR_STATUS) ? wdata[3:0] : 4'd0;
+  assign status_event = {ev_full, ev_rsat, ev_framing, ev_short, ev_drop};
+  assign status_clear = (take_write && addr == ADDR_STATUS) ? wdata[4:0] : 5'd0;
 
   // bit 15 of a status write clears every counter in the same cycle
   logic clear_counters;
@@ -305,7 +306,7 @@ module bmt_regs (
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      status <= 4'd0;
+      status <= 5'd0;
     end else begin
       status <= (status & ~status_clear) | status_event;
     end
@@ -406,7 +407,7 @@ module bmt_regs (
         ADDR_CONTROL: register_data = {12'd0, control};
         ADDR_GAIN_ANGLE: register_data = gain_angle;
         ADDR_GAIN_RATE: register_data = gain_rate;
-        ADDR_STATUS: register_data = {12'd0, status};
+        ADDR_STATUS: register_data = {11'd0, status};
         ADDR_DROP_COUNT: register_data = counter[0];
         ADDR_SHORT_COUNT: register_data = counter[1];
         ADDR_FRAMING_COUNT: register_data = counter[2];
diff --git a/rtl/bmt_update.sv b/rtl/bmt_update.sv
index 3faedaf..027734d 100644
--- a/rtl/bmt_update.sv
+++ b/rtl/bmt_update.sv
@@ -21,6 +21,7 @@ module bmt_update
   output logic [511:0] rq_rdata,
   output logic         ev_job,
   output logic         ev_drop,
+  output logic         ev_full,
   output logic         ev_rsat,
   output logic         beam_valid,
   output logic [63:0]  beam_record,
@@ -279,7 +280,8 @@ module bmt_update
     .beam_valid  (beam_valid),
     .beam_record (beam_record),
     .beam_ready  (beam_ready),
-    .ev_drop     (ev_drop)
+    .ev_drop     (ev_drop),
+    .ev_full     (ev_full)
   );
 
 endmodule
diff --git a/rtl/garwolin_bmt.sv b/rtl/garwolin_bmt.sv
index 985f325..63a6555 100644
--- a/rtl/garwolin_bmt.sv
+++ b/rtl/garwolin_bmt.sv
@@ -168,6 +168,7 @@ module garwolin_bmt (
   logic [511:0] rq_rdata;
   logic         ev_job;
   logic         ev_drop;
+  logic         ev_full;
   logic         ev_rsat;
 
   bmt_update u_update (
@@ -191,6 +192,7 @@ module garwolin_bmt (
     .rq_rdata     (rq_rdata),
     .ev_job       (ev_job),
     .ev_drop      (ev_drop),
+    .ev_full      (ev_full),
     .ev_rsat      (ev_rsat),
     .beam_valid   (beam_valid),
     .beam_record  (beam_record),
@@ -278,6 +280,7 @@ module garwolin_bmt (
     .ev_framing    (ev_framing),
     .ev_job        (ev_job),
     .ev_drop       (ev_drop),
+    .ev_full       (ev_full),
     .ev_rsat       (ev_rsat),
     .rq_valid      (rq_valid),
     .rq_write      (rq_write),
