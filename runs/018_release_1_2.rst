Run 018: release 1.2, clean run of 97e3fa6
===========================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``97e3fa6`` on an empty build folder, without a stop (started 21:28,
ended 23:20, 112 min in all). Then
``signoff run signoff/mte.toml --release --out build/signoff/release -j 4``
on the same build folder. Commit ``97e3fa6`` is release 1.2.
It builds the same flow as commit ``e93c82c`` of run 017, since the two
commits after ``e93c82c`` change only records, documents and the cell census
script.

The sign-off verdict is ``SIGNOFF PASS mte: 29 passed``. Of the project's
own steps, the clock report fails on insertion delay (3.020 ns against
3.0 ns) and every other one passes, so ``make signoff`` ended with exit
status 2 and the block is not signed off against its requirements. The run
repeats run 017 in every figure that was compared.

.. image:: 018_layout_final.png

Stages
------

The routed database before the repair is byte for byte that of runs 015
and 017. The flow's log prints each database's SHA-1 at the end of its
stage, and ``3_place.odb`` (``b4efdc74``) and ``5_2_route_pre_eco.odb``
(``87e4c4df``) match those that the records of runs 015 and 017 give. The
repair after routing writes ``5_2_route.odb`` again (``e211879d`` at the end
of the run), and fill gives ``5_3_fillcell.odb`` ``dbc09cc0``. Run 017's
record gives no SHA-1 for these later databases, so they were not compared.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 7.3 min
     - ``1_synth.odb`` ``294a1560``, ``3_place.odb`` ``b4efdc74``
   * - clock tree
     - 13.5 min
     - target 2.954 ns from ``u_refetch.transport_gate``; 1,661 pads on
       ``clk`` and 5 on ``ring_clk``; setup +0.193 ns, hold +0.050 ns
   * - global routing
     - 5.3 min
     - no overflow (17.49% of the resources used); setup +0.133 ns, hold
       -0.043 ns before the stage's repair
   * - detailed routing
     - 26.9 min
     - 0 violations, 28 and 7 diodes; ``5_2_route_pre_eco.odb``
       ``87e4c4df``
   * - repair after routing
     - 28.1 min
     - as run 017, see below
   * - fill, final report and GDS
     - 3.2 min
     - 38,981 cells placed
   * - sign-off
     - DRC the last check, 1,360 s
     - 29 checks pass

The stage times are the flow log's. Run 017 took 15.0, 5.5, 27.3 and
31.9 min for the clock tree, global routing, detailed routing and the repair
after routing, beside another run on the same machine.

The repair after routing, from its log, gives the eight lines that run 017's
record quotes, word for word::

   eco: after the repair: slow setup WNS 0.066 ns, TNS 0.000 ns; fast hold WNS -0.004 ns, TNS -0.007 ns
   eco: hold -0.004 ns at u_span_table.even_table.sram_macro/A_DIN[32], delay cell at wire24854/A
   eco: hold -0.002 ns at u_span_table.odd_table.sram_macro/A_DIN[32], delay cell at wire24854/A
   eco: 1 delay cells put in front of hold endpoints: eco_hold_026818
   eco: hold antenna round 1: 1 nets violate
   eco: hold antenna round 2: 0 nets violate
   eco: after the delay cells: slow setup WNS 0.067 ns, TNS 0.000 ns; fast hold WNS 0.071 ns, TNS 0.000 ns
   eco: after the delay cells: slow corner, 0 slew and 0 capacitance violations

and, on the clock nets::

   eco: 3236 clock nets, 7 of them trunk nets, driven by 3234 instances
   eco: 3472 nets changed, 15 of them clock nets
   eco: 0 of 3236 clock nets kept their wires; 60908 shapes 408283.51 um before, 67677 shapes 408322.07 um after

Sign-off
--------

::

   SIGNOFF PASS mte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The ``runs/signoff.csv`` that ``--record`` wrote equals the committed one,
which run 017 wrote, byte for byte, so its 15 figures are run 017's. Each
figure below that run 017's record gives is the same in run 018, and the
layout picture is the same file (SHA-1 ``dc67e37b``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - source
   * - setup, ``func``: slow, typical, fast
     - +0.067, +2.535, +3.243 ns
     - sign-off ``slack``
   * - hold, ``func``: slow, typical, fast
     - +0.224, +0.123, +0.071 ns
     - sign-off ``slack``
   * - setup, ``shift``: slow, typical, fast
     - +1.411, +4.115, +5.658 ns
     - sign-off ``slack``
   * - hold, ``shift``: slow, typical, fast
     - +0.224, +0.123, +0.073 ns
     - sign-off ``slack``
   * - clock latency and skew of ``clk``, slow
     - 2.641 and 0.434 ns; port skew 0.180 ns
     - sign-off ``clocks``
   * - clock latency of ``ring_clk``: slow, typical, fast
     - 1.318, 0.864, 0.603 ns
     - sign-off ``clocks``
   * - clock pin slew, typical
     - 79.6 ps at most (limit 150 ps)
     - sign-off ``clocks``
   * - insertion delay of ``clk``
     - 3.020 ns (fails, limit 3.0 ns), latest
       ``pair_bank[1].lower.write_data_q[22]``
     - ``make clock-report``
   * - skew of ``clk``
     - 0.463 ns (limit 0.6 ns), earliest 2.557 ns at
       ``pair_bank[1].upper.write_data_q[18]``; 1% and 99% of the sinks
       by 2.647 and 2.945 ns
     - ``make clock-report``
   * - trunk report
     - pass: 70 segments (6,509.6 um) on the rule, 3 pin escapes (1.39 um)
     - ``make trunk-report``
   * - power, workload, typical corner
     - 56.11 mW, of it 36.54 mW clock and 5.63 mW macros
     - sign-off ``power``
   * - static IR drop
     - ``VDD`` 0.155% (1.86 mV), ``VSS`` 0.111% (1.33 mV)
     - sign-off ``ir``
   * - placed cells, cell area
     - 38,981, 806,421 um2
     - sign-off ``placement``
   * - wire length
     - 2,835,288 um
     - sign-off ``routing``
   * - DRC, LVS, antennas
     - 0 markers, clean, none
     - sign-off ``drc``, ``lvs``, ``antenna``
   * - scan shift through ten chains
     - pass on the final netlist; the twin fails on chain 4
     - ``make scan-shift-final``
   * - four-state check
     - pass; the twin fails without a reset
     - ``make fourstate``
   * - views check
     - pass at every corner; the twins fail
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

Each ``-bad`` step passes when its check fails on the bad input: the clock
report's twin read 7.813 ns, the trunk report's found one segment on
Metal3, and the views check failed on a LEF without ``in_valid`` and on the
fast model named as the slow one.

Release run
-----------

``signoff run signoff/mte.toml --release --out build/signoff/release -j 4``
started at 23:16, 40 s after the first sign-off's report and while
``make signoff`` still ran its own steps on the final layout, and ended at
23:28 with exit status 0. Both read the same ``6_final.odb``, last written
at 22:49. The verdict::

   SIGNOFF PASS mte: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its notes, by check::

   size: note: the design has 23731 of the 58000 cells planned
   equiv: note: compared only with scan_en = 0, test_mode = 0
   equiv: note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   crossings: note: mode shift only shifts scan chains, and was not searched
   crossings: note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   crossings: note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   routing: note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   routing: note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   rtl: note: compared only with scan_en = 0, test_mode = 0
   rtl: note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   corners: note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   lvs: note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   constrained: note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   power: note: activity comes from a run without cell delays, so glitch power is left out
   drc: note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   drc: note: the kit's extra rules were not run: this is a release of over 10,000 cells
   drc: note: density was not checked
   ir: note: static, with ideal supplies: VSS at the 256 points of power.sources; VDD at the 255 points of power.sources

Only the ``drc`` note on the kit's extra rules is new against the first
run: the release run's DRC ran 590 of the kit's rules where the first run's
ran 862, and neither found a marker. The ``record`` check (17 of 17 items)
measured the 15 figures of ``runs/signoff.csv`` again and found each one as
recorded.

Clock arrivals from global routing to the final layout
------------------------------------------------------

The clock report (``scripts/clock_report.tcl`` of the main line, which also
lists the ten earliest and latest sinks) was run on two of this run's
databases besides the final one. On ``5_1_grt.odb`` it estimates the wires
from the global routes. On ``5_2_route_pre_eco.odb`` it extracts the
detailed routes before the repair after routing, as sign-off extracts them.
The final figures are those of ``make clock-report`` in the run. All three
read the 6,564 ``clk`` sinks, 16 SRAM clock pins among them, at
``slow_1p08V_125C`` with the derates.

.. list-table::
   :header-rows: 1

   * - ``clk`` arrival (ns)
     - global routing
     - routed, before the repair
     - final
   * - earliest
     - 2.724
     - 2.564
     - 2.557
   * - 1% of the sinks by
     - 2.817
     - 2.640
     - 2.647
   * - mean
     - 2.943
     - 2.843
     - 2.840
   * - 99% of the sinks by
     - 3.110
     - 2.975
     - 2.945
   * - latest (insertion delay)
     - 3.154
     - 3.074
     - 3.020
   * - skew
     - 0.429
     - 0.511
     - 0.463
   * - SRAM clock pins
     - 2.793 to 3.007
     - 2.695 to 2.912
     - 2.632 to 2.840

At global routing and on the detailed routes the ten earliest sinks begin
with the same eight address, enable and data registers of the second sample
pair (``pair_bank[1]``), and the final report's earliest,
``pair_bank[1].upper.write_data_q[18]``, is one of them. The latest sinks
move. At global routing they are nine ``u_input.beat_data`` registers (bits
28 to 34, 41 and 42) and ``pair_bank[0].upper.write_data_q[0]``, at 3.151 to
3.154 ns. On the detailed routes they are ten read data registers of the
first pair's upper macro, ``pair_bank[0].upper.read_data``, at 3.065 to
3.074 ns. In the final layout the latest is
``pair_bank[1].lower.write_data_q[22]`` at 3.020 ns. The final report of
this run names only the earliest and the latest sink, since the script of
``97e3fa6`` does not list the others.

The estimates at global routing read each point of the spread 0.08 to
0.18 ns later than the extraction of the detailed routes (mean 2.943 against
2.843 ns), and the SRAM clock pins 0.052 to 0.134 ns later.

The repair after routing then removed the wires of 35,408 nets, the 3,236
clock nets among them, and routed them again, so no clock net kept its
wires. Before that it changed the pins of 15 clock nets (leaves of the strip
and the middle branch, the transport and frame clocks and the sample pairs'
capture clocks). The new clock wires are 38.6 um longer in all (408,322.07
against 408,283.51 um, in 67,677 shapes against 60,908). They took 0.054 ns
off the latest sink and 0.030 ns off the 99% point, moved the earliest
0.007 ns and the mean 0.003 ns earlier, and brought every SRAM clock pin
0.008 to 0.072 ns earlier. Skew fell from 0.511 to 0.463 ns. The first
pair's upper read data registers, the latest sinks before the repair at
3.065 ns and over, now arrive by 3.020 ns. The insertion delay still misses
by 0.020 ns.

Cell census
-----------

``make signoff`` does not run ``make cell-census``, and it was not run on
this build. Run 017's census (38,981 placed cells, 1,666 clock pads) is the
last one; run 018 places the same number of cells with the same cell area.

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
     - 51,729,592
     - none
   * - netlist, without and with supply pins
     - ``mte.v``, ``mte_pg.v``
     - 5,648,410 and 6,818,472
     - none
   * - LEF abstract
     - ``mte.lef``
     - 94,845
     - none
   * - Liberty timing model
     - ``mte_slow_1p08V_125C.lib``
     - 213,594
     - slow, 1.08 V, 125 C
   * - Liberty timing model
     - ``mte_typ_1p20V_25C.lib``
     - 213,589
     - typical, 1.20 V, 25 C
   * - Liberty timing model
     - ``mte_fast_1p32V_m40C.lib``
     - 213,594
     - fast, 1.32 V, -40 C
   * - SPEF
     - ``mte_slow_1p08V_125C.spef``
     - 42,658,031
     - slow, capacitance times 1.12
   * - SPEF
     - ``mte_typ_1p20V_25C.spef``
     - 42,658,028
     - typical, capacitance times 1
   * - SPEF
     - ``mte_fast_1p32V_m40C.spef``
     - 42,658,031
     - fast, capacitance times 0.88
   * - block constraints and clock arrivals
     - ``mte_func.sdc``, ``mte_shift.sdc``, ``mte_clock.txt``
     - 6,572, 4,772 and 1,729
     - none; ``mte_clock.txt`` gives all three

The views check read each Liberty header's library name, voltage and
temperature and each SPEF's capacitance unit against its corner, and timed
each model in a wrapper against sign-off's flat slack at the ports::

   views_check: ok   slow_1p08V_125C: every port group within 0.050 ns of flat timing (outputs differ by 0.007 ns at most, inputs lie 0.025 ns above at most); []
   views_check: ok   typ_1p20V_25C: every port group within 0.050 ns of flat timing (outputs differ by 0.005 ns at most, inputs lie 0.006 ns above at most); []
   views_check: ok   fast_1p32V_m40C: every port group within 0.050 ns of flat timing (outputs differ by 0.005 ns at most, inputs lie 0.004 ns above at most); []
   VIEWS PASS

At the slow corner the closest groups are the ``rst_n`` setup model,
0.025 ns above flat timing, and the ``ring_node_id`` hold model, 0.011 ns
above, as in run 017.

What is open
------------

Sign-off passes. The clock report's insertion delay, 3.020 ns against
3.0 ns, is the one miss of the requirements and stays in
``signoff/pending``. What was not run: ``make cell-census`` on this build.
