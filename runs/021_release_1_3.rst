Run 021: release 1.3, clean run of a09625c
==========================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``a09625c`` on an empty build folder, without a stop (started 00:48,
ended 02:28, 100 min in all). Then, on the same build folder,
``signoff run signoff/mte.toml --release --out build/signoff/release -j 4``,
``make cell-census`` and ``make gate-enables``. Commit ``a09625c`` is
release 1.3. Against release 1.2 it carries the clock balance
on a window and the repair's trim on the routed wires (*Run 019: clock
balance on a window*), the armed immediate assertions with
``make bench-random-start`` in CI, and the views check that drives the clock
pins.

The sign-off verdict is ``SIGNOFF PASS mte: 29 passed``, and with
``--release`` it is ``SIGNOFF PASS mte: 30 passed``. Of the project's own
steps, the clock report fails on skew (0.620 ns against 0.6 ns) and every
other one passes, so ``make signoff`` ended with exit status 2 and the block
is not signed off against that requirement. The clock report's insertion
delay, 2.726 ns, now meets its 3.0 ns, which release 1.2 missed.

.. list-table:: The clock job
   :header-rows: 1

   * -
     - release 1.1 (run 011)
     - run 016
     - run 017
     - release 1.3 (run 021)
   * - balance target
     -
     - 2.534 ns
     - 2.954 ns
     - window end 2.621 ns
   * - insertion / skew (clock report)
     - 3.253 / 0.898 ns
     - 2.705 / 0.706 ns
     - 3.020 / 0.463 ns
     - 2.726 / 0.620 ns
   * - clk pads
     - 796
     - 990
     - 1,666
     - 1,850: 1,594 ``buf_1``, 180 ``buf_2``, 45 ``buf_4``, 29 ``buf_8``, 2 ``buf_16``
   * - hold buffers of the repair after routing
     - 1,244
     - 705
     - 1,304
     - 930
   * - workload power, typical
     - 47.27 mW
     - 48.74 mW
     - 56.11 mW
     - 41.62 mW

The first three columns are those of *Run 019: clock balance on a window*.
For run 021 the balance target is the end of the window that the tree stage
balances into (``clock_balance: clk window 2.281 to 2.621 ns`` in the
stage's log), the pads are the cells named ``clk_pad_*`` in the final
database by master, and the hold buffers are those of the line
``eco: hold repair added ... buffers`` of the repair after routing.

.. image:: 021_layout_final.png

Stages
------

The flow's log prints each database's SHA-1 at the end of its stage. Up to
global routing they equal run 019's (``3_place.odb`` ``b4efdc74``,
``4_1_cts.odb`` ``286d7634``, ``5_1_grt.odb`` ``650baa8f``), since the
commits after ``9b6a1de`` change only the repair after routing.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 10.9 min
     - ``1_synth.odb`` ``294a1560``, ``3_place.odb`` ``b4efdc74``
   * - clock tree
     - 18.7 min
     - window 2.281 to 2.621 ns from
       ``clkbuf_3_0_0_clk_branch_strip_net_regs``, 46 clock gates moved to
       the middle of their loads; setup -0.000 ns, hold +0.044 ns
   * - global routing
     - 4.9 min
     - setup +0.027 ns, hold +0.015 ns
   * - detailed routing
     - 25.6 min
     - 0 violations, 16 diodes at global routing; ``5_2_route_pre_eco.odb`` ``bca6647f``
   * - repair after routing
     - 10.8 min
     - see below
   * - fill, final report and GDS
     - 2.8 min
     - ``5_3_fillcell.odb`` ``e65d552e``
   * - sign-off
     - DRC the last check, 1,285 s
     - 29 checks pass

The stage times are the flow log's. The machine ran other work beside run
021, so they are not compared with run 018's.

Repeat of the preview
---------------------

Before run 021, the repair after routing of ``a09625c`` was run once on run
019's routed database (``5_2_route_pre_eco.odb`` SHA-1 ``bca6647f`` in run
019's flow log) at 6 threads, followed by fill, GDS and the project's own
steps, as a preview. Its sign-off did not run, since a lock left by a
stopped run held ``build/signoff/full``. The project's steps that compare
with sign-off (the summary and the views check) therefore read the report
of the earlier repair of ``c3340a0`` in that folder, and their figures are
not used here.

Run 021 repeats the preview. Its flow log gives ``5_2_route_pre_eco.odb``
the SHA-1 ``bca6647f2f07e06b52d3`` in the ``sha1sum`` column at the end of
detailed routing, run 019's. The ``eco:`` and ``clock_balance:`` lines of its
``5_2_eco.log`` (1,467 lines) equal the preview's line for line, but for the
stage's time (10.8 min at 8 threads against 15.6 min at 6), and fill gives
``5_3_fillcell.odb`` ``e65d552e`` in both. The final database
``6_final.odb`` (SHA-1 ``a90607f0``) and ``6_final.sdc`` (``3022d065``) are
byte for byte the preview's copies, so every figure of the final layout
that the preview read is run 021's too.

.. list-table::
   :header-rows: 1

   * - figure
     - preview (run 019's routes, 6 threads)
     - run 021
   * - ``5_2_route_pre_eco.odb``
     - ``bca6647f`` (run 019)
     - ``bca6647f``
   * - trim on the routed wires
     - 2.301 to 2.661 ns: 704 early, 1,139 cells added
     - 2.301 to 2.661 ns: 704 early, 1,139 cells added
   * - clock buffers at far leaf sinks
     - 6
     - 6
   * - hold repair
     - 930 buffers
     - 930 buffers
   * - marker rounds
     - round 1, 0 nets
     - round 1, 0 nets
   * - after the repair: setup / hold
     - +0.121 / +0.040 ns
     - +0.121 / +0.040 ns
   * - clock report: insertion / skew
     - 2.726 / 0.620 ns
     - 2.726 / 0.620 ns
   * - clock report: earliest / 1% / mean / 99% / latest
     - 2.106 / 2.259 / 2.384 / 2.647 / 2.726 ns
     - 2.106 / 2.259 / 2.384 / 2.647 / 2.726 ns
   * - sample buffers' ``B_CLK``
     - 2.106 to 2.174 ns
     - 2.106 to 2.174 ns (five of six)
   * - ``clk_pad_*`` cells
     - 1,850
     - 1,850

The repair after routing
------------------------

From the stage's log, ``build/flow/logs/ihp-sg13g2/mte/base/5_2_eco.log``
of the run::

   eco: routed: slow setup WNS -0.149 ns, TNS -0.270 ns; fast hold WNS -0.127 ns, TNS -0.533 ns
   eco: routed: slow corner, 12 slew and 2 capacitance violations
   eco: 6 clock buffers put at far leaf sinks
   clock_balance: clk trim round 0 in 2.301 to 2.661 ns: 1193 pad points, 704 early, 0 late, added 1139 cells, removed 0
   eco: hold repair added 930 buffers and resized 0 cells
   eco: marker round 1: 0 nets in the markers: 
   eco: 0 of 3428 clock nets kept their wires; 54702 shapes 386567.53 um before, 67888 shapes 395041.19 um after
   eco: after the repair: slow setup WNS 0.121 ns, TNS 0.000 ns; fast hold WNS 0.040 ns, TNS 0.000 ns
   eco: after the repair: slow corner, 0 slew and 0 capacitance violations
   eco: after the repair: typ corner, 0 slew and 0 capacitance violations
   eco: after the repair: fast corner, 0 slew and 0 capacitance violations

The six clock buffers stand halfway to far sinks: two on the span write data
clock ``clknet_5_20_0_u_registers.data_clk`` and four in front of the west
strip's leaf buffers, whose inputs read 0.811 to 0.857 ns of slew at the
typical corner on the routed wires. The trim aims every register into
0.36 ns before the latest register (2.661 ns on the stage's extraction) and
lets each SRAM clock pin take only what it lacks to come within 0.48 ns of
it, so to 2.181 ns. The first marker round found no marker, so the later
rounds at 15 and 30 um did not run.

Sign-off
--------

The verdict as printed::

   SIGNOFF PASS mte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - source
   * - setup, ``func``: slow, typical, fast
     - +0.121, +2.650, +3.275 ns
     - sign-off ``slack``
   * - hold, ``func``: slow, typical, fast
     - +0.111, +0.071, +0.040 ns
     - sign-off ``slack``
   * - setup, ``shift``: slow, typical, fast
     - +1.896, +4.433, +5.891 ns
     - sign-off ``slack``
   * - hold, ``shift``: slow, typical, fast
     - +0.111, +0.071, +0.040 ns
     - sign-off ``slack``
   * - clock latency and skew of ``clk``, slow
     - 2.216 and 0.485 ns; port skew 0.319 ns
     - sign-off ``clocks``
   * - clock latency of ``ring_clk``: slow, typical, fast
     - 1.236, 0.806, 0.558 ns
     - sign-off ``clocks``
   * - clock pin slew, typical
     - 83.3 ps at most (limit 150 ps)
     - sign-off ``clocks``
   * - insertion delay of ``clk``
     - 2.726 ns (passes, limit 3.0 ns)
     - ``make clock-report``
   * - skew of ``clk``
     - 0.620 ns (fails, limit 0.6 ns)
     - ``make clock-report``
   * - ``clk`` arrival: earliest, 1%, mean, 99%, latest
     - 2.106, 2.259, 2.384, 2.647, 2.726 ns
     - ``make clock-report``
   * - ten earliest sinks
     - five sample buffers' ``B_CLK`` (2.106 to 2.174 ns), the ``A_CLK`` of
       ``pair_bank[0].upper`` (2.202 ns) and of counter bank 1 (2.212 ns), two
       span write data registers ``u_registers.span_wdata`` (2.205 ns) and
       ``u_input.beat_data[167]`` (2.222 ns)
     - ``make clock-report``
   * - ten latest sinks
     - nine ``u_input.beat_data`` registers (bits 4, 11 and 28 to 34) and
       ``pair_bank[0].upper.write_data_q[0]``, at 2.683 to 2.726 ns; the latest
       is ``u_input.beat_data[34]``
     - ``make clock-report``
   * - trunk report
     - none off the rule: 67 segments (6,512.0 um) on it, and 3 pin escapes within the allowance (1.39 um)
     - ``make trunk-report``
   * - power, workload, typical corner
     - 41.62 mW, of it 22.05 mW clock and 5.63 mW macros
     - sign-off ``power``
   * - static IR drop
     - ``VDD`` 0.160% (1.92 mV), ``VSS`` 0.112% (1.34 mV)
     - sign-off ``ir``
   * - placed cells, cell area
     - 38,557, 771,762 um2
     - sign-off ``placement``
   * - wire length
     - 2,797,732 um
     - sign-off ``routing``
   * - DRC, LVS, antennas
     - 0 markers (1,285 s), clean, none
     - sign-off ``drc``, ``lvs``, ``antenna``
   * - scan shift through ten chains
     - passes on the final netlist; the twin fails
     - ``make scan-shift-final``
   * - four-state check
     - passes; the twin fails
     - ``make fourstate``
   * - views check, slow
     - pass: outputs within 0.004 ns, inputs at most 0.006 ns above
     - ``make views-check``
   * - views check, typical
     - pass: outputs within 0.007 ns, inputs at most 0.004 ns above
     - ``make views-check``
   * - views check, fast
     - pass: outputs within 0.005 ns, inputs at most 0.003 ns above
     - ``make views-check``

The step list that ``make signoff`` writes::

   pass signoff-full
   pass scan-shift-final
   pass scan-shift-final-bad
   pass fourstate
   pass fourstate-bad
   pass trunk-report
   pass trunk-report-bad
   fail clock-report
   pass clock-report-bad
   pass pictures
   pass views
   pass views-check
   pass views-check-bad

Each ``-bad`` step passes when its check fails on the bad input. Against the
preview, sign-off's own figures are new, since the preview's sign-off did
not run. Against run 018 (release 1.2), setup at the slow corner rose from
+0.067 to +0.121 ns and hold at the fast corner fell from +0.071 to
+0.040 ns, the workload power fell from 56.11 to 41.62 mW (clock from 36.54
to 22.05 mW), and sign-off's own clock skew rose from 0.434 to 0.485 ns.
Sign-off's ``mutants`` check caught 97% of all mutants (limit 85%) and 100%
of the control mutants, against 100% and 100% in run 018.

Clock report
------------

``make clock-report`` reads the ``clk`` sinks of the final layout at
``slow_1p08V_125C`` with the derates, on an extraction made as sign-off
makes it. Its verdict lines::

   PASS insertion delay 2.726 ns is within 3.000 ns
   FAIL skew 0.620 ns is over 0.600 ns

The report reads the 6,564 ``clk`` sinks, 16 SRAM clock pins among them,
and every figure equals the preview's. The five earliest sinks are the
``B_CLK`` pins of five of the six sample buffers, at 2.106 to 2.174 ns
(``pair_bank[1].lower`` at 2.263 ns), and the earliest register is
``u_registers.span_wdata[45]`` at 2.205 ns. The registers alone therefore
spread over 0.521 ns, within the limit, and the skew miss of 0.020 ns comes
from the SRAM clock pins.

They lead the window on purpose. The repair after routing lets an SRAM
clock pin come only within 0.48 ns of the latest register, so that the read
paths of the sample buffers meet setup (commit ``a09625c``, after one of
them missed by 0.079 ns with the pins trimmed into the 0.36 ns window). On
the stage's extraction the latest register was at 2.661 ns, so the pins
were left at 2.181 ns or later. The repair's own new routes then moved
them: on the final layout they arrive up to 0.075 ns earlier (2.106 ns) and
the latest register 0.065 ns later (2.726 ns). The SRAM clock pins as a
whole arrive at 2.106 to 2.368 ns.

Cell census
-----------

``make cell-census`` on the final database (log of the run):

.. list-table::
   :header-rows: 1

   * - origin
     - cells
   * - synthesized logic
     - 23,756
   * - tie cells
     - 2,649
   * - clock tree
     - 2,069
   * - clock trunks and branches
     - 10
   * - clock padding (``clk_pad_*`` and ``ring_clk_pad_*``)
     - 1,852
   * - hold buffers and delay cells
     - 2,742
   * - slew, capacitance and setup repair
     - 5,280
   * - antenna diodes
     - 199
   * - placed, all
     - 38,557

The ten macros and 112,590 filler cells are not counted. Of the 1,852
padding cells, 1,850 are on ``clk`` (the table at the head) and 2 on
``ring_clk``. Against run 017's census the block has 424 fewer placed cells,
186 more pads and 603 fewer hold cells.

Release run
-----------

``signoff run signoff/mte.toml --release --out build/signoff/release -j 4``
ran on the same build folder after ``make signoff`` had ended. The verdict::

   SIGNOFF PASS mte: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check (17 of 17 items) measured the figures of
``runs/signoff.csv`` again and found each one as recorded.

Views
-----

Written under ``build/views`` by ``make views`` within ``make signoff``
(sizes in bytes). The other files in that folder are the model sessions'
work files and logs.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
     - corner
   * - GDS, with the SRAM layouts
     - ``mte.gds``
     - 51,573,954
     - none
   * - netlist, without and with supply pins
     - ``mte.v``, ``mte_pg.v``
     - 5,641,868 and 6,799,210
     - none
   * - LEF abstract
     - ``mte.lef``
     - 94,845
     - none
   * - Liberty timing model
     - ``mte_slow_1p08V_125C.lib``
     - 213,531
     - slow, 1.08 V, 125 C
   * - Liberty timing model
     - ``mte_typ_1p20V_25C.lib``
     - 213,539
     - typical, 1.20 V, 25 C
   * - Liberty timing model
     - ``mte_fast_1p32V_m40C.lib``
     - 213,572
     - fast, 1.32 V, -40 C
   * - SPEF
     - ``mte_slow_1p08V_125C.spef``
     - 42,316,414
     - slow, capacitance times 1.12
   * - SPEF
     - ``mte_typ_1p20V_25C.spef``
     - 42,316,411
     - typical, capacitance times 1
   * - SPEF
     - ``mte_fast_1p32V_m40C.spef``
     - 42,316,414
     - fast, capacitance times 0.88
   * - block constraints and clock arrivals
     - ``mte_func.sdc``, ``mte_shift.sdc``, ``mte_clock.txt``
     - 6,572, 4,772 and 1,658
     - none; ``mte_clock.txt`` gives all three

The views check's timing lines::

   views_check: ok   slow_1p08V_125C: every port group within 0.050 ns of flat timing (outputs differ by 0.004 ns at most, inputs lie 0.006 ns above at most); []
   views_check: ok   typ_1p20V_25C: every port group within 0.050 ns of flat timing (outputs differ by 0.007 ns at most, inputs lie 0.004 ns above at most); []
   views_check: ok   fast_1p32V_m40C: every port group within 0.050 ns of flat timing (outputs differ by 0.005 ns at most, inputs lie 0.003 ns above at most); []
   VIEWS PASS

These are the first views of a release whose models take the clock pins at
the driver's slew. ``make views-check-bad`` failed on each of its three bad
copies.

Clock gate enables
------------------

``make gate-enables`` on the final database gives 48 clock gate enables,
the worst at ``u_refetch.issue_gate`` with 1.399 ns of setup slack at the
slow corner (run 019: 1.373 ns, run 018: 1.405 ns), against +0.121 ns for
the block.

What is open
------------

Sign-off passes, with and without ``--release``. The clock report's skew,
0.620 ns against 0.6 ns, is the one miss of the requirements and stays in
``signoff/pending`` with run 021's figure and cause. Everything listed above
was run; no step was left out.
