Run 015: clean run of the routed clock balance, two hold misses
===============================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``4fc2224`` on an empty build folder, on a new machine, without a
stop. The verdict is ``SIGNOFF FAIL`` on one check, ``slack``, by 0.004 ns
of hold at two SRAM pins. The clone stood where sign-off found no locked
limits to compare, so its ``lock`` check reads ``n/a``; the limits file is
the specification's own copy, which run 017's ``lock`` check compares.

.. image:: 015_layout_final.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 7 min
     - ``3_place.odb`` equal to run 011's (SHA-1 ``b4efdc74``)
   * - clock tree (``4_1_cts``)
     - 12.2 min
     - target 2.954 ns from ``u_refetch.transport_gate``; 1,666 pads; the
       same tree as run 012's trial E
   * - global routing
     - 4.7 min
     - no overflow (17.49% of the resources used); setup +0.133 ns, hold
       -0.043 ns before the stage's repair
   * - detailed routing
     - 22.9 min
     - 0 violations, 28 and 7 diodes, 2,946,284 um (run 014a's figures)
   * - repair after routing
     - 20.1 min
     - see below
   * - sign-off (``signoff-full``)
     - 27 min, 22 of them DRC
     - ``SIGNOFF FAIL mte (not signed off): 27 passed; failed: slack``

The stage times are about a third of run 014's on the same databases: this
machine is faster.

The repair after routing, from its log::

   eco: routed: slow setup WNS -0.105 ns, TNS -0.112 ns; fast hold WNS -0.072 ns, TNS -0.203 ns
   eco: 19 SRAM outputs over 0.040 pF buffered
   eco: repair_design added 29 buffers and resized 25 cells
   eco: setup repair added 0 buffers and resized 10 cells
   eco: hold repair added 1304 buffers and resized 0 cells
   eco: 23 drivers sized up by 35 steps against 0.75 ns
   eco: after the repair: slow setup WNS 0.066 ns, TNS 0.000 ns; fast hold WNS -0.004 ns, TNS -0.007 ns
   eco: after the repair: slow corner, 0 slew and 0 capacitance violations

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - class
     - run 014a
     - run 015
   * - electrical (slew at slow)
     - 1 pin at 1.044 ns
     - none over
   * - setup, ``func`` slow
     - not kept
     - +0.066 ns (``pair_bank[0].lower.read_data[1]``)
   * - hold, ``func`` fast
     - not kept
     - -0.004 ns at 2 of 13,979 endpoints
   * - hold, ``func`` typical and slow
     - not kept
     - +0.028 and +0.092 ns
   * - ``shift`` setup and hold
     - not kept
     - +1.415 ns slow, +0.073 ns fast
   * - DRC, LVS, antenna, routing
     - LVS, antenna and routing pass; DRC not finished
     - every one passes (DRC 0 markers)
   * - clock insertion delay (clock report)
     - 3.056 ns
     - 3.020 ns (``pair_bank[1].lower.write_data_q[22]``)
   * - clock skew (clock report)
     - 0.508 ns
     - 0.463 ns
   * - trunk report
     - pass
     - pass: 70 segments (6,509.6 um) on the rule, 3 pin escapes (1.39 um)
   * - power, workload, typical corner
     - not kept
     - 56.11 mW (run 011: 47.27 mW)
   * - placed cells
     - not kept
     - 38,978

The sign-off's slack item::

   fail hold/func/fast_1p32V_m40C: -0.004172 ns (at least 0),
     u_span_table.even_table.write_data_q[32]$_DFF_P_/Q to
     u_span_table.even_table.sram_macro/A_DIN[32]; 2 of 13979 endpoints miss

The other endpoint is ``odd_table``'s ``A_DIN[32]`` (-0.002 ns), on the same
net. Every other hold endpoint at the fast corner has at least +0.067 ns.
The scan shift, the four-state check, the trunk report, the views and their
read-back check pass with their failing twins failing; the clock report
fails on insertion delay alone.

Cause of the hold miss
----------------------

The path runs ``write_data_q[32]`` to ``hold24216`` (a delay cell) to
``place20559`` (``sg13g2_buf_4``) to ``wire24854`` (``sg13g2_buf_8``) and
both SRAMs' ``A_DIN[32]``. None of these cells changed in the repair. Timed
on the two extractions that the repair writes, at the fast corner:

.. list-table::
   :header-rows: 1

   * - database
     - ``place20559`` load
     - arrival at ``A_DIN[32]``
     - ``A_CLK`` arrival
     - hold slack
   * - first route, before the repair
     - 0.262 pF
     - 1.782 ns
     - 1.311 ns
     - +0.088 ns
   * - new route, after the repair
     - 0.141 pF
     - 1.681 ns
     - 1.296 ns
     - -0.004 ns

The first route had detoured the 430 um net from ``place20559`` to
``wire24854``. The repair judged hold on that detour and found margin, and
the new route of every signal net took the detour out, with 0.092 ns of
slack. Commit ``e93c82c`` adds a last round to the repair: every endpoint
under 0.02 ns of hold slack on the new routes gets an
``sg13g2_dlygate4sd3_1``, placed in front of the driving buffer where the
endpoint is an SRAM pin, and only the new cell's nets are routed again.
Tried on run 015's repaired database in a session of its own::

   eco: hold -0.004 ns at u_span_table.even_table.sram_macro/A_DIN[32], delay cell at wire24854/A
   eco: hold -0.002 ns at u_span_table.odd_table.sram_macro/A_DIN[32], delay cell at wire24854/A
   eco: hold antenna round 1: 1 nets violate
   eco: hold antenna round 2: 0 nets violate
   eco: after the delay cells: slow setup WNS 0.071 ns, TNS 0.000 ns; fast hold WNS 0.069 ns, TNS 0.000 ns

The first try put the cell at the far end of the 430 um net and its small
input broke the antenna rule on Metal3 (ratio 558 against 200), so the round
takes the router's diodes as the main repair does. Run 017 is the clean run
with this round.

Clock trials on run 015's placement
-----------------------------------

The balance log shows why the target is high::

   clock_balance: clk round 3 lifted 0 clock gates above 2.228 ns
   clock_balance: clk target 2.954 ns from u_refetch.transport_gate.gate_cell

The median group arrives at 2.06 ns, and the transport gate's group 0.9 ns
later, so every other group is padded by up to a nanosecond. The placer
leaves each clock gate by its enable logic: 46 of the 48 gates stand more than
50 um from the middle of the registers that they clock (the transport gate
297 um, the 24 refetch queue entry gates 213 to 308 um, the even span table's
gate 447 um), and a gate's single-drive output then drives a long wire to
the tree below it. Three trials took the clock tree stage to global routing
in build folders of their own (6 and 4 threads); figures are the clock
report's on global routes:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - target (ns)
     - earliest / 1% / mean / 99% / latest (ns)
     - skew (ns)
     - ``clk`` pads
     - setup / hold at global routing (ns)
   * - run 015
     - as committed
     - 2.954
     - 2.724 / 2.817 / 2.943 / 3.110 / 3.154
     - 0.429
     - 1,661
     - +0.133 / -0.043
   * - q
     - each clock gate moved to the middle of its registers before the tree
     - 2.534
     - 2.179 / 2.320 / 2.486 / 2.641 / 2.747
     - 0.567
     - 985
     - +0.034 / +0.040
   * - r
     - q, and a group without pads takes one chain once it lags by half the
       first chain's cost (0.15 ns) instead of 0.27 ns
     - 2.534
     - 2.339 / 2.417 / 2.513 / 2.799 / 2.993
     - 0.655
     - 1,048
     - +0.135 / +0.050
   * - t
     - q, and a group's first chain is one pad, the rest in later rounds
       (11 rounds)
     - 2.534
     - 2.191 / 2.274 / 2.484 / 2.631 / 2.744
     - 0.553
     - 968
     - +0.016 / +0.019

Moving the gates takes the target down by 0.42 ns and the pads by 676
(about 8 mW at run 005's 12.5 uW a pad), but widens the spread. In q the
earliest sinks are 8 registers on ``clkbuf_leaf_7_clk_branch_west_net_regs``
(2.179 ns) and ``pair_bank[0].lower``'s ``A_CLK`` (2.186 ns), the latest
single registers behind pads 884 to 886 at (1,789-1,822, 1,189-1,306) um
(2.747 ns). Trial r pads the early groups, but several groups that had lagged
moved 0.38 to 0.49 ns once padded (the east leaves 16 to 27 from 2.31 to
2.80 ns, and the strip leaves at x = 22 um, not padded, from 2.57-2.62 to
2.95-2.99 ns), so the first chain's cost of 0.2 ns plus a step does not
hold for every group, and groups also move when their neighbours are padded
and routed again. Trial t changes little against q. Run 016 is the clean run
of q.
