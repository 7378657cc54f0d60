Run 017: clean run with the hold round, SIGNOFF PASS
====================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``e93c82c`` on an empty build folder, without a stop, beside run 016.
The verdict is ``SIGNOFF PASS mte: 29 passed``, with ``lock`` comparing the
locked limits. Of the project's own steps, the clock report fails on
insertion delay (3.020 ns against 3.0 ns) and every other one passes, so
the block is not signed off against its requirements.

.. image:: 017_layout_final.png

Stages
------

Up to the routed database the run repeats run 015 byte for byte
(``5_2_route_pre_eco.odb`` SHA-1 ``87e4c4df`` in both), so its clock tree,
global routes and detailed routes are run 015's.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 15.0 min
     - target 2.954 ns; 1,666 pads
   * - global routing
     - 5.5 min
     - no overflow (picture ``017_congestion_grt.png``); setup +0.133 ns,
       hold -0.043 ns before the stage's repair
   * - detailed routing
     - 27.3 min
     - 0 violations, 28 and 7 diodes
   * - repair after routing
     - 31.9 min
     - see below
   * - sign-off
     - 29 checks pass; DRC 0 markers, LVS clean
     -

The run shared the machine with run 016 (14 threads on 15 cores), so its
stages took longer than run 015's. The repair after routing::

   eco: after the repair: slow setup WNS 0.066 ns, TNS 0.000 ns; fast hold WNS -0.004 ns, TNS -0.007 ns
   eco: hold -0.004 ns at u_span_table.even_table.sram_macro/A_DIN[32], delay cell at wire24854/A
   eco: hold -0.002 ns at u_span_table.odd_table.sram_macro/A_DIN[32], delay cell at wire24854/A
   eco: 1 delay cells put in front of hold endpoints: eco_hold_026818
   eco: hold antenna round 1: 1 nets violate
   eco: hold antenna round 2: 0 nets violate
   eco: after the delay cells: slow setup WNS 0.067 ns, TNS 0.000 ns; fast hold WNS 0.071 ns, TNS 0.000 ns
   eco: after the delay cells: slow corner, 0 slew and 0 capacitance violations

Sign-off and own steps
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 017
   * - verdict
     - ``SIGNOFF FAIL`` (slack)
     - ``SIGNOFF PASS mte: 29 passed``
   * - setup, ``func``: slow, typical, fast
     - +0.066, +2.534, +3.241 ns
     - +0.067, +2.535, +3.243 ns
   * - hold, ``func``: slow, typical, fast
     - +0.092, +0.028, -0.004 ns
     - +0.224, +0.123, +0.071 ns
   * - setup, ``shift``: slow, typical, fast
     - +1.415, +4.117, +5.658 ns
     - +1.411, +4.115, +5.658 ns
   * - hold, ``shift``: slow, typical, fast
     - +0.228, +0.125, +0.073 ns
     - +0.224, +0.123, +0.073 ns
   * - sign-off's clock latency and skew
     - 2.639 and 0.435 ns
     - 2.641 and 0.434 ns
   * - clock report: insertion delay, skew
     - 3.020 ns (fails), 0.463 ns
     - 3.020 ns (fails), 0.463 ns
   * - trunk report
     - pass
     - pass: 70 segments (6,509.6 um) on the rule, 3 pin escapes (1.39 um)
   * - power, workload, typical corner
     - 56.11 mW
     - 56.11 mW
   * - static IR drop
     - 0.155%
     - 0.155% (1.86 mV)
   * - placed cells, cell area
     - 38,978, 806,394 um2
     - 38,981, 806,421 um2
   * - wire length
     - 2,836,211 um
     - 2,835,288 um
   * - scan shift, four-state check, views check
     - pass
     - pass, each with its failing twin failing

The latest clock sinks are 13 registers on three leaves of the strip tree at
about (330, 760) um (``clkbuf_leaf_42`` to ``44``, 3.019 to 3.020 ns), next
the first pair's upper capture registers (2.96 to 2.98 ns); 99% of the sinks
arrive by 2.945 ns. The earliest are 8 registers on
``clkbuf_leaf_7_clk_branch_west_net_regs`` (2.557 ns).

Placed cells by origin (``make cell-census``, with the hold round's delay
cell counted as a hold cell):

.. list-table::
   :header-rows: 1

   * - origin
     - cells
   * - synthesized logic
     - 23,750
   * - tie cells
     - 2,651
   * - clock tree
     - 2,071
   * - clock trunks and branches
     - 10
   * - clock padding
     - 1,666
   * - hold buffers
     - 3,345
   * - slew, capacitance and setup repair
     - 5,294
   * - antenna diodes
     - 194
   * - placed, all
     - 38,981

What was not run: ``signoff run --release`` on this build.
