--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -273,7 +273,8 @@
      - 0x5E
    * - 0
      - 23:16
-     - flags: bit 16 first frame, bit 17 singular, bit 18 converged, bit 19 clamped
+     - flags: bit 16 first frame, bit 17 singular, bit 18 converged, bit 19 clamped,
+       bits 20, 21 and 22 singular at quarter, half and full resolution
    * - 0
      - 15:0
      - frame number
@@ -317,6 +318,10 @@
 full-resolution iteration, also when that iteration was the last allowed. Clamped: an
 update or a parameter hit its range.
 
+Bits 20, 21 and 22 tell which levels ended on a singular system (quarter, half and full
+resolution), and bit 17 is their OR. A skipped level leaves its bit clear. A level that
+ends singular after earlier iterations of its own sets its bit as well.
+
 The turnaround is counted from the last sample read of one iteration to the first
 sample read of the next iteration of the same frame, level changes included. The
 iteration length is counted from the first to the last sample read of one
