--- a/rtl/cp_sync.sv
+++ b/rtl/cp_sync.sv
@@ -3,8 +3,8 @@
 // acquisition both halves go to the correlator for words 0 to ACQ_WORDS - 1. We then wait for the prefix
 // position p and drop words until the first word with index ACQ_WORDS or more and w mod 20 = p, which
 // starts symbol 0. In sync every symbol is four prefix words dropped one per cycle and 16 kept words of two
-// cycles each. A gap flag on a symbol's first word marks that symbol, and on any other word it is a loss
-// of sync, with that word taken as word 0 of the new acquisition.
+// cycles each. A gap flag on a symbol's first word marks that symbol, and on any other word, acquisition
+// included, it is a loss of sync, with that word taken as word 0 of the new acquisition.
 module cp_sync
   import ofdmrx_pkg::*;
 (
@@ -84,7 +84,7 @@
   // A word is taken on its first cycle, so take covers every word once. The word that causes a loss stays
   // in the FIFO for one more cycle, which gives its upper half to the new acquisition.
   assign take = available && (((state == ACQUIRE || in_body) && !second_half) || state == ALIGN || in_prefix);
-  assign loss = take && gap && (state == ALIGN || (state == SYMBOL && position != 5'd0));
+  assign loss = take && gap && (state == ACQUIRE || state == ALIGN || (state == SYMBOL && position != 5'd0));
   assign take_kept = take && in_body && !loss;
   assign drop = take && !loss && (state == ACQUIRE || state == ALIGN || in_prefix);
   assign acq_upper = (state == ACQUIRE) && second_half;
