ECO 1: the denominator's valid bit of trk_corr follows f_ce[DEN_CHANNEL].

den_valid[0] had the same next state and reset as f_ce[DEN_CHANNEL], and
synthesis merged the two registers into the flop of f_ce. The proof
against the RTL (signoff rtl) failed on that merge, and about 9,870
register next states failed with it (runs/024). The patch drops the copy and
takes den_valid one cycle after f_ce[DEN_CHANNEL], which is the old
den_valid[1]. It assumes NUM_CHANNELS of at least 3, as DEN_CHANNEL does.
make eco-rtl applies it to a copy of rtl/ in build/eco/rtl.

--- a/rtl/trk_corr.v
+++ b/rtl/trk_corr.v
@@ -548,7 +548,7 @@
   // denominator: read B, add lambda, normalize, send to the reciprocal
   wire read_b;
   reg  [4:0] den_row [0:1];
-  reg  [1:0] den_valid;
+  reg        den_valid;
 
   // B is read with channel C - 3, so its reciprocal meets the normalized P
   // of the same bin whatever C is.
@@ -556,9 +556,11 @@
 
   always @(posedge clk) begin
     if (rst || abort) begin
-      den_valid <= 2'd0;
+      den_valid <= 1'b0;
     end else begin
-      den_valid <= {den_valid[0], read_b};
+      // a copy of f_ce[DEN_CHANNEL] one cycle late, since synthesis
+      // merges a separate register with f_ce and the proof then fails
+      den_valid <= f_ce[DEN_CHANNEL];
     end
   end
 
@@ -596,7 +598,7 @@
       den_stage <= 4'd0;
       recip_valid <= 1'b0;
     end else begin
-      den_stage <= {den_stage[4:2], den_valid[1]};
+      den_stage <= {den_stage[4:2], den_valid};
       recip_valid <= den_stage[5];
     end
   end
