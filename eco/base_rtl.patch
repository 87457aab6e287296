release 1.1's terms: the base of the top's functional ECO is built from a copy of rtl/ with this change, which takes the two terms of the ECO out again

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -140,9 +140,7 @@
   logic        launch;
 
   assign commit = write_select[COMMIT] && hwdata[0];
-  // after a pixel reset the last copy goes again only if none is in transfer or held, since the pixel
-  // side takes a request only once it shows alive, and so that request is taken after the reset
-  assign resend = alive_seen && !alive_before && copy_valid && !pending && !cfg_req;
+  assign resend = alive_seen && !alive_before && copy_valid;
   assign launch = pending && !cfg_req && !ack_seen;
 
   sync_2ff u_ack_sync (
--- a/rtl/cfg_receiver.sv
+++ b/rtl/cfg_receiver.sv
@@ -19,7 +19,6 @@
 
   // handshake
   logic        req_seen;
-  logic        req_live;
   logic        capture;
   logic [17:0] received;
   logic        received_enable;
@@ -30,17 +29,14 @@
     .q   (req_seen)
   );
 
-  // a request is taken only once alive has risen, so that the fabric sees alive before any
-  // acknowledgment after a pixel reset and knows that the copy arrived after it
-  assign req_live = req_seen && alive;
-  assign capture = req_live && !cfg_ack;
+  assign capture = req_seen && !cfg_ack;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_ack <= 1'b0;
     end else if (capture) begin
       cfg_ack <= 1'b1;
-    end else if (!req_live) begin
+    end else if (!req_seen) begin
       cfg_ack <= 1'b0;
     end
   end
