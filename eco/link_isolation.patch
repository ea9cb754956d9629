--- a/rtl/top/angle_link.sv
+++ b/rtl/top/angle_link.sv
@@ -89,10 +89,12 @@
 
   assign raw = {det_credit, pk_valid, pk_row, pk_doppler, pk_azimuth, pk_elevation, pk_power, pk_last, slot_free, bist_done, bist_fail};
 
-  // each link registers the isolation next to its clamps, one cycle after the sequencer
+  // each link registers the isolation next to its clamps, one cycle after the
+  // sequencer; the keep attribute stops synthesis from merging the four links'
+  // equal registers into one, which would drive the clamps of every link
   logic isolate_q;
 
-  always_ff @(posedge clk) begin
+  (* keep *) always_ff @(posedge clk) begin
     if (!rst_n) begin
       isolate_q <= 1'b1;
     end else begin
