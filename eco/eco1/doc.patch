diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -58,7 +58,7 @@
    * - ``res_pass``
      - out
      - ``clk``
-     - the record has no violation and no error
+     - the record has no error and its totals are within ``ALLOW``
    * - ``res_error``
      - out
      - ``clk``
@@ -197,7 +197,10 @@
 then make the coarse compare queue a column that has no violation, which
 costs refetch bandwidth but changes no count. Every hit counts one violation of that region for the column.
 The record's totals are the sums of its columns' violations. ``res_pass`` is
-1 when all three totals are 0 and ``res_error`` is 0.
+1 when ``res_error`` is 0 and each total is at most its field of ``ALLOW``
+(``res_above`` <= ``ALLOW[19:0]``, ``res_center`` <= ``ALLOW[39:20]``,
+``res_below`` <= ``ALLOW[59:40]``). With ``ALLOW`` at 0, its value after a
+main reset, a record passes only when all three totals are 0.
 
 Sample stream
 -------------
@@ -430,13 +433,38 @@
    * - 0x0003
      - ID
      - R
-     - 0x4D54_4500_0001_0018: bits 23:16 version 1, bits 7:0 queue depth
+     - 0x4D54_4500_0002_0018: bits 23:16 version 2, bits 7:0 queue depth
+   * - 0x0004
+     - ALLOW
+     - R/W
+     - bits 19:0 allowed violations of the above region per record, bits
+       39:20 of the center region, bits 59:40 of the below region. Other bits
+       read 0. Set to 0 by a main reset and kept by a ring reset alone.
+
+Addresses 0x0005 and above are unmapped and give ERROR.
 
 ABORT_CUT is set when an abort ends a begun record. RESET_DROP is set when a
 beat is dropped after a main reset. A write of ABORT with RUN = 1 aborts and
 leaves the engine stopped, and ALIGNED takes effect only without ABORT. After ABORT, a write of RUN = 1 restarts the
 engine, and any drop still in progress continues.
 
+Allowance and results
+~~~~~~~~~~~~~~~~~~~~~
+
+Each result is judged against one value of ``ALLOW``, the one held in the
+``clk`` cycle before the edge that raises ``res_valid`` for it. A write of
+``ALLOW`` takes effect at one ``clk`` edge for all 60 bits. A result whose
+``res_valid`` rises at that same edge is judged with the old value, and a
+result whose ``res_valid`` rises at any later edge with the new one. No
+result sees some fields old and some new.
+
+The write crosses from ``ring_clk``, so its edge cannot be seen at the ports.
+A result given before the write's last request byte is sent uses the old
+value. A result given after the first byte of the write's response uses the
+new value. A result in between may use either, and the order is free. To
+apply a new allowance to a whole record, write ``ALLOW`` between records,
+for example while the engine is idle.
+
 Handshake and access timing
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -467,7 +495,7 @@
 A main reset alone
 
 * stops and empties the engine (``RUN`` = 0), clears the sticky bits of
-  STATUS and RECORDS, and drops any result not yet given,
+  STATUS, RECORDS and ALLOW, and drops any result not yet given,
 * keeps the span words and every per-column counter, column 0 included,
 * arms the drop after reset (see above),
 * leaves the ring node forwarding frames. A request that reaches the node
