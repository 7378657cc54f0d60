Run 028: clean run of 9e9f5ef, and the trim held to the registers' slack
=========================================================================

Run 028 took a clean clone of ``9e9f5ef`` (the strip spine at the strip's
north end, and the trunk diodes placed again from their buffers' legal
places) in a new folder with an empty build folder, and ran ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` from 09:27 to 11:48 (141 minutes). The
tree stage's database equals trial ``tF``'s byte for byte (``4_1_cts.odb``),
so the stages before it repeat at 8 threads as in runs 017 to 023.

Its verdict is ``SIGNOFF FAIL mte (not signed off)``, on one check,
``slack``, and the project's trunk report fails on one segment. Both come
from the trim after routing, not from the tree or the first routes: the
detailed routes before the repair pass the trunk report, and the repair
leaves setup at +0.134 ns and hold at +0.054 ns. Commit ``5b51978`` mends
the three causes below; its first trim round on run 028's repaired
database is under `Trial of the mended trim`_.

Tree stage and global routes
----------------------------

``make clock-report`` on ``5_1_grt.odb`` (parasitics from the global
routes):

.. list-table::
   :header-rows: 1

   * - figure
     - run 028, global routes
   * - insertion delay / skew
     - 2.696 / 0.642 ns
   * - earliest / 1% / mean / 99% / latest
     - 2.055 / 2.177 / 2.343 / 2.524 / 2.696 ns
   * - earliest sink
     - ``u_counter_bank.banks[0].sram.sram_macro/A_CLK`` (a read clock pin,
       0.117 ns before its capture registers)
   * - latest sinks
     - five ``u_coarse.push_entry`` registers at 2.672 to 2.696 ns, each
       behind three fine pads in front of its leaf's chain driver
   * - setup / hold, global routes
     - -0.021 ns / +0.025 ns

The tail of ``u_coarse.push_entry`` registers is the one that trial ``tD``
showed (*Runs 024 and 025: the trim on the final wires, and the strip spine
off the trunk rule*). On the detailed routes before the repair
(``5_2_route_pre_eco.odb``) ``scripts/trunk_report.tcl`` passes: 80
segments on the rule, 4 pin escapes, 119 vias; the spine and its diodes
hold on the routed wires.

Repair and the trim rounds
--------------------------

.. list-table::
   :header-rows: 1

   * - step
     - run 028
   * - detailed routes, extracted
     - setup -0.236 ns, hold -0.279 ns
   * - repair after routing
     - 22 SRAM outputs buffered, 1 clock buffer at far leaf sinks, 484 hold
       buffers; setup +0.134 ns, hold +0.054 ns; every clock net routed
       again (0 of 2,207 keep their wires)
   * - round 1, before
     - 1.867 to 2.583 ns, skew 0.717 ns; 1% and 99% by 2.003 and 2.389 ns
   * - round 1
     - 5 capture gates raised; window 2.083 to 2.583 ns, 43 early pad
       points, 45 cells; 52 cells added, 2,191 nets routed again
   * - round 1, after
     - 2.037 to 2.584 ns, skew 0.547 ns; setup -0.025 ns, hold -0.007 ns
   * - round 2
     - 6 hold delay cells, 1 capture gate raised, 7 early and 2 late pad
       points; 14 cells added, 2 removed, 2,142 nets routed again
   * - round 2, after
     - 2.019 to 2.584 ns, skew 0.565 ns; setup -0.019 ns, hold -0.024 ns

Sign-off and the project's checks
---------------------------------

.. image:: 028_layout_final.png

* ``SIGNOFF FAIL mte (not signed off)``: every check passes but
  ``slack``. Setup at the slow corner: -0.019 ns, one endpoint,
  ``u_input.beat_data[87]`` to ``u_minmax.stage1_high[1][5]``. Hold in
  ``func``: -0.024 ns fast, -0.016 ns typical, -0.005 ns slow, at
  ``pair_bank[0].lower.read_addr_q[1]`` to its SRAM's ``B_ADDR[1]`` (4, 3
  and 1 endpoints). ``shift`` passes at every corner.
* Clock report: insertion delay 2.584 ns, skew 0.565 ns, both within their
  limits; earliest ``u_span_table.odd_table.sram_macro/A_CLK`` at 2.019 ns,
  1% and 99% by 2.060 and 2.411 ns. Sign-off's own: latency 2.054 ns,
  skew 0.507 ns.
* Trunk report: fails on one segment, a 1.26 um Metal2 jog of
  ``clk_trunk_turn_west_net`` at (759.74, 804.20) um above the pin of
  ``diode_clk_branch_west``, 1.09 um past the pin where the report allows
  1 um.
* Power 40.45 mW; 36,855 placed cells; IR drop 0.123%; DRC 0 markers;
  LVS clean; scan shift, the four-state check and the views check pass,
  each with its failing twin failing.

Causes
------

* Setup. The trim put one fine cell, ``clk_pad_eco_46``
  (``sg13g2_buf_1``), in front of ``clkbuf_4_3_0_clk_branch_strip_2``,
  the leaf of ``u_input.beat_data`` registers whose paths run across the die
  to ``u_minmax``. Before the trim those paths had 0.206 ns; a fine cell is
  counted as 0.105 ns (``CLOCK_FINE_STEP``), but before a leaf's
  ``sg13g2_buf_16`` it took 0.179 ns, and the trim never read the data
  paths from the registers that it delayed.
* Hold. Each round put its hold cells first and trimmed after them. The
  second round moved ``pair_bank[0].lower``'s read clock pin 0.127 ns later
  to its aim, and its read address, launched from a register on another
  leaf, lost that much hold.
* Trunk. Each round routes the trunk nets afresh on their guides. The
  repair's route of every net left the diode's via stack clean (the same
  stage on a copy of the build folder, ``make route`` with no trim round,
  passes the trunk report); the first round's route reached the diode by
  the jog.
* A smaller fault of the same kind: round 2 took one fine cell (0.105 ns)
  off the odd span table's read clock pin, which stood 0.038 ns after its
  aim, and left it 0.065 ns before the window and the earliest sink.

Trial of the mended trim
------------------------

Commit ``5b51978`` changes ``flow/eco_clock.tcl`` only (and three settings
of the repair after routing):

* Each pad point's new cells are read back once they stand: while the worst
  setup slack of the paths from its registers is under 0.05 ns
  (``ECO_TRIM_SETUP_MARGIN``), they come off again, nearest first. A
  capture gate's raise is held to the same slack from its registers.
* A point after its aim loses fine cells only for half a step or more, and
  only while the paths into its registers keep the margin.
* The late tail comes first: a register point more than the tolerance after
  the 99% figure loses fine cells in front of its chain (one chain once),
  where every sink below it stays inside the window's new start and the
  paths into its registers keep the margin. The window then ends at the
  latest register left.
* Hold cells follow the trim in each round.
* A trunk net left with a segment below Metal4 and more than 1 um from its
  pins is routed again with every net whose global route passes within
  3 um of it (``ECO_TRUNK_REACH``), up to two times; a segment still left
  fails the round, and the database before it stands.

A trial kept the trunk nets' wires in the round instead: the router cut
``clk_trunk_turn_east_net`` from 1,373.64 to 79.08 um and the round
stopped, as in run 021's first try, so the trunk nets stay in each
round's route.

Run 029 in the index: round 1 of ``5b51978`` on run 028's repaired database (a copy of the build
folder with ``make route`` at 8 threads and no trim round, which repeats
run 028's repair; then ``flow/eco_clock.tcl`` as its first round):

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - late tail
     - six chains lose 8 fine cells (two each in front of the chains of
       ``clkbuf_leaf_32`` and ``clkbuf_leaf_20`` of the east branch), the
       latest register from 2.583 to 2.441 ns
   * - trim
     - window 1.941 to 2.441 ns: 6 early pad points (SRAM clock pins), 8
       cells; 5 capture gates raised (7 cells); 2 hold delay cells
   * - routing
     - 17 cells added and 8 removed, 2,150 nets routed again; one antenna
       round; the turn-west jog came back, and one trunk round with 39
       neighbours left no segment off the layers
   * - after
     - 1.957 to 2.442 ns, skew 0.486 ns; setup +0.125 ns, hold +0.011 ns;
       8.8 minutes

Runs 030 and 031: release 1.4
-----------------------------

Both run ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on commit
``5b51978``, side by side from 12:51. Run 030 took run 028's build folder,
pulled to ``5b51978``; the stage keys up to detailed routing are unchanged,
so ``make`` went on from the repair after routing. Run 031 took a clean
clone of ``5b51978`` in a new folder with an empty build folder; its tree
stage's database equals run 028's (``4_1_cts.odb``), and its final
database, netlist and DEF equal run 030's byte for byte (the GDS differs in
its header), as do the sign-off figures. Run 031 is the clean run of
release 1.4.

.. list-table::
   :header-rows: 1

   * - step
     - runs 030 and 031
   * - repair after routing
     - setup +0.134 ns, hold +0.054 ns (the same lines as run 028)
   * - round 1, before
     - 1.867 to 2.583 ns, skew 0.717 ns; 1% and 99% by 2.003 and 2.389 ns
   * - round 1
     - late tail: six chains lose 8 fine cells, the latest register from
       2.583 to 2.441 ns; 5 capture gates raised; window 1.941 to 2.441 ns,
       6 early pad points (SRAM clock pins), 8 cells; 2 hold delay cells;
       17 cells added and 8 removed, 2,150 nets routed again; one trunk
       round (``clk_trunk_turn_west_net``'s Metal2 jog, 39 neighbours)
   * - round 1, after
     - 1.957 to 2.442 ns, skew 0.486 ns; setup +0.125 ns, hold +0.011 ns
   * - round 2
     - skew within the aim, no trim; ``pair_bank[0].lower``'s capture gate
       raised by 0.069 ns, 2 hold delay cells; 3 cells added, 2,120 nets
       routed again; no trunk segment off the layers
   * - round 2, after
     - 1.957 to 2.442 ns, skew 0.485 ns; setup +0.130 ns, hold +0.023 ns

.. image:: 031_layout_final.png

* ``SIGNOFF PASS mte: 29 passed`` (not applicable: frozen, rebuilt,
  levels, faults, record). Setup +0.130 ns slow, +2.583 ns typical,
  +3.277 ns fast in ``func``; hold +0.111, +0.055 and +0.023 ns. ``shift``:
  setup +2.034 ns, hold +0.030 ns at worst.
* Clock report: insertion delay 2.442 ns, skew 0.485 ns, both within their
  limits; earliest ``pair_bank[0].lower.sram_macro/A_CLK`` at 1.957 ns,
  latest ``u_coarse.push_entry[59]`` at 2.442 ns, mean 2.202 ns, 1% and
  99% by 2.007 and 2.399 ns; SRAM clock pins 1.957 to 2.159 ns. Sign-off's
  own: latency 2.047 ns, skew 0.421 ns.
* Trunk report: PASS, 80 segments on the rule, 6 pin escapes, 119 vias.
* Sample buffer read paths (``make read-paths`` on run 031's final
  database): +0.137 to +0.341 ns, the worst ``pair_bank[0].upper``
  (run 021: +0.121 ns); single-port macros +0.439 to +0.657 ns.
* Power 40.38 mW on the workload (clock 20.82 mW), against run 021's
  41.62 mW; 36,808 placed cells; wire 2,780,818 um; IR drop 0.123%
  (1.48 mV); DRC 0 markers; LVS clean; antennas none.
* Scan shift, the four-state check, the views check: pass, each with its
  failing twin failing. ``make signoff``: 13 passed, 0 failed.
* ``signoff run signoff/mte.toml --release --out build/signoff/release -j 4``
  on run 031's build: ``SIGNOFF PASS mte: 30 passed; not applicable:
  frozen, rebuilt, levels, faults`` (the kit's extra rules not run, over
  10,000 cells; density not checked).
