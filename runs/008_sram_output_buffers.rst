Run 008: repair after routing with estimates of the new nets
=============================================================

Commit ``3261e5f``. The stages to detailed routing were taken from run 007's
build folder, whose inputs they share (the content keys matched, and make
ran only the repair after routing and what follows), at the same thread
count (``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``). It is therefore
not a clean run, and release 1.0 stays run 007.

What changed since run 007
--------------------------

The repair after routing (``flow/eco.tcl``, ``flow/eco_sizing.tcl``):

* After the repairs, every net that they made or whose pins they changed is
  estimated from its placement, since the timer otherwise counts it with no
  wire (``EST-0027``).
* Each SRAM output over its capacitance limit gets an ``sg13g2_buf_4`` at its
  pin (``ECO_MACRO_BUFFER``).
* The driver of any net but a clock net that then breaks a slew or
  capacitance limit is sized up a step at a time, with one step more as
  margin.

A first try stopped in the new step, which named an SRAM by the timer's name
where the database escapes the brackets (``no instance
u_sample_buffer.pair_bank[1].lower.sram_macro in the database``); the
repair stage was started again at commit ``3261e5f``.

Repair after routing
--------------------

::

   eco: routed: slow setup WNS -0.292 ns, TNS -0.499 ns; fast hold WNS -0.097 ns, TNS -1.546 ns
   eco: repair_design added 33 buffers and resized 30 cells
   eco: setup repair added 0 buffers and resized 2 cells
   eco: hold repair added 1245 buffers and resized 0 cells
   eco: 2528 new or changed nets estimated from their placement
   eco: 4 SRAM outputs over the capacitance limit buffered: ...pair_bank\[1\].lower.macro_read_data\[15\] ...
   eco: 0 drivers sized up by 0 steps; limit violations left: 0 on new or changed nets, 0 on the others
   eco: antenna round 1: 9 nets violate
   eco: antenna round 2: 0 nets violate
   eco: after the repair: slow setup WNS -0.021 ns, TNS -0.021 ns; fast hold WNS 0.060 ns, TNS 0.000 ns
   eco: after the repair: slow corner, 16 slew and 0 capacitance violations
   eco: after the repair: typ corner, 6 slew and 0 capacitance violations
   eco: the stage took 74.4 min

.. list-table::
   :header-rows: 1

   * - figure, after the repair stage's own extraction
     - run 007
     - run 008
   * - setup, slow (ns)
     - -0.047
     - -0.021
   * - hold, fast (ns)
     - +0.037
     - +0.060
   * - slew violations, slow / typical
     - 17 / 6
     - 16 / 6
   * - capacitance violations, slow
     - 5
     - 0
   * - router markers after the stage
     - 10 (Metal5 shorts)
     - 4

The buffers at the four SRAM outputs removed the capacitance misses, and
the setup miss on the SRAM read path shrank from -0.047 to -0.021 ns: the
macro drives the buffer alone, which shortens its own output delay by more
than the buffer adds.

The sizing step found no violation on its estimates and sized nothing,
while the same nets after routing break their limits as in run 007
(``wire25517/X`` at 1.45 ns, ``A_DIN[12]`` of ``pair_bank[1].lower`` at
0.94 ns). A placement estimate of run 007's database in a session of its own
shows ``A_DIN[25]`` at 0.720 ns against 0.595 ns (*Run 007*, *Repair after
routing*), so the estimates made inside the stage did not reach the timer's
corners, which read each corner's extraction by ``read_spef -corner``. Why
was not found; a session that estimated one net after reading a corner's
SPEF stopped with a crash in the estimator (``computeAverageCutResistance``).
The slew misses stay open.

Sign-off
--------

Sign-off ran at commit ``3261e5f``, whose pending list is run 005's, so an
item that now passes shows as "remove the row"::

   SIGNOFF FAIL mte (not signed off): 24 passed; failed: routing, lvs, clocks, electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The electrical check fails only on that row; its slew items stay open as in
run 007.

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - setup ``func`` slow (ns)
     - -0.047 (2 endpoints)
     - -0.021 (1 endpoint, the same SRAM read)
   * - capacitance over the limit, slow
     - 5 SRAM read data outputs
     - none (the pending row reads "nothing fails ... remove the row")
   * - slew over the limit, slow / typical
     - 17 / 6 pins
     - 16 / 6 pins (worst ``place21537/A`` 1.453 ns; ``A_DIN[12]`` 0.554 ns at typical)
   * - clock pins over 150 ps at typical
     - 3 (210.3 ps)
     - 2 (205.9 ps, ``u_coarse.push_entry[4]``)
   * - routing
     - 2 Metal5 shorts
     - 1 Metal5 short, ``net18705`` to ``net18711`` at (528.1, 1246.6) um
   * - LVS
     - 1 short
     - 1 short, the same two nets

DRC passes (the kit's deck, no waiver), as do antennas, IR and the goals.
The project's own checks on this layout: the scan shift and the four-state
check pass, and their twins fail; the trunk report fails with 39 segments
off the rule, as in run 007; the clock report gives an insertion delay of
3.326 ns and a skew of 0.971 ns (earliest 2.354 ns at the min-max stage 1
registers, latest at ``pair_bank[1].upper.write_data_q[17]``), against
3.275 and 0.914 ns in run 007 (the two runs differ only from the repair
stage on, which routes every net, clock nets included, afresh); the views
check fails on the hold figure at ``ring_node_id`` (+0.107 ns slow, +0.057 ns
typical), as in run 007.

A first attempt of this run, whose repair stage had stopped on the
database name, was not stopped: the flow went on from the unrepaired route
through the final stages and a sign-off of that layout in the same build
folder, and ended at 14:13, while the second attempt's repair stage ran.
The second attempt's final stage wrote its layout at 13:59 and its sign-off
began at 14:01 on that layout, emptying the sign-off folder; its steps after
sign-off began after the first attempt had ended. The figures above are the
second attempt's.

