Run 007: release 1.0 candidate
===============================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone at commit
``8c78b6b``, on a new machine with an empty build folder, from synthesis to
the last check without a stop. Its flow inputs equal those of run 006
(commit ``d81ccf0``), which took run 005's placement and was cut off in its
final report when its machine was replaced; this run repeats it whole.
Its timing after the tree and at global routing equals run 006's (setup
+0.111 ns and hold -0.022 ns at global routing).

What changed since run 005
--------------------------

* Clock balance: a group's first chain of pads is charged the 0.2 ns that
  it costs beyond its buffers' steps (``CLOCK_PAD_FIRST``), and clock gates
  are lifted for up to five rounds until none lifts.
* ``signoff/pending`` lists the misses expected from run 005; rows whose
  item passed were removed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - figures
   * - synthesis to detailed placement
     - 17
     - 33,181 cells placed before the tree; 8,527 tie cells shared down to 2,346
   * - clock tree and balance
     - 35
     - 802 padding buffers in five rounds; setup +0.083 ns, hold +0.050 ns
   * - global routing
     - 14
     - no overflow (Metal2 41.8%, Metal3 34.6% used); setup +0.111 ns, hold -0.022 ns
   * - detailed routing and antenna repair
     - 88
     - 1 marker after the 64th iteration, 1 antenna net repaired, 3 markers after that round's route (the next stage routes every net again)
   * - repair after routing
     - 71
     - see below
   * - fill, final report and GDS
     - 7
     - 37,737 cells placed, 111,371 fillers

The tree step's last round::

   clock_balance: clk round 7 clk_branch_west      groups lag by -0.066 to 0.237 ns
   clock_balance: clk round 7 clk_branch_middle    groups lag by -0.041 to 0.076 ns
   clock_balance: clk round 7 clk_branch_east      groups lag by -0.222 to 0.211 ns
   clock_balance: clk round 7 clk_branch_strip     groups lag by -0.285 to 0.138 ns

Repair after routing
--------------------

::

   eco: routed: slow setup WNS -0.292 ns, TNS -0.499 ns; fast hold WNS -0.097 ns, TNS -1.546 ns
   eco: routed: slow corner, 20 slew and 4 capacitance violations
   eco: routed: typ corner, 0 slew and 0 capacitance violations
   eco: repair_design added 33 buffers and resized 30 cells
   eco: setup repair added 0 buffers and resized 2 cells
   eco: hold repair added 1245 buffers and resized 0 cells
   eco: 2562 nets changed, 0 of them clock nets
   eco: antenna round 1: 14 nets violate
   eco: antenna round 2: 0 nets violate
   eco: 0 of 2377 clock nets kept their wires; 55580 shapes 401162.35 um before, 62076 shapes 401024.86 um after
   eco: after the repair: slow setup WNS -0.047 ns, TNS -0.054 ns; fast hold WNS 0.037 ns, TNS 0.000 ns
   eco: after the repair: slow corner, 17 slew and 5 capacitance violations
   eco: after the repair: typ corner, 6 slew and 0 capacitance violations

Before the repair the slow corner's violations were 20 pins just over
1.0 ns (worst 1.10 ns) and four SRAM read data outputs at 65 to 67 fF. After
it the worst is an SRAM data input, ``A_DIN[25]`` of the second pair's upper
macro, at 0.96 ns against its 0.595 ns, and a ``sg13g2_buf_1`` that the
repair put in: ``wire25517`` at (775.7, 963.9) um, placed on the net
``beat_addr[7]`` about 200 um from its driver, drives two buffers 416 and
542 um away at 1.35 ns of slew. The repair judges the nets that it makes
without any wire (see *Mask-test engine plan*, *Repair after routing*).
The same nets, estimated from their placement in a separate session on this
run's repaired database with the flow's wire values, read lower than their
extraction after routing:

.. list-table::
   :header-rows: 1

   * - pin (slow corner)
     - limit (ns)
     - placement estimate (ns)
     - extracted (ns)
   * - ``wire25517/X`` (``sg13g2_buf_1``)
     - 1.0
     - 0.880
     - 1.348
   * - ``A_DIN[25]`` of ``pair_bank[1].upper``, driven by ``wire25511`` (``sg13g2_buf_1``)
     - 0.595
     - 0.720
     - 0.958

So an estimate of the new nets shows the SRAM input's miss but not the
repeater's, which reads 35% low there: a check on the estimate needs more
margin than the repair's 20%, or the repair must not leave a
``sg13g2_buf_1`` on a net of several hundred microns. Run 008 tries an
estimate inside the stage.

Sign-off
--------

``SIGNOFF FAIL mte (not signed off): 24 passed; failed: routing, lvs,
clocks; open: slack, electrical``. The drc check ended last, 61 minutes in,
with run 008's repair stage and sign-off on the same machine. Every miss stands
in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - run 005
     - run 007
   * - setup ``func`` slow (ns)
     - -0.889 (12 endpoints)
     - -0.084 (4 endpoints)
     - -0.047 (2 endpoints)
   * - setup ``shift`` slow (ns)
     - +2.513
     - not kept
     - +1.493
   * - hold, worst corner (ns)
     - +0.042
     - +0.034
     - +0.037 (``func``, fast)
   * - router markers
     - 9,880 Min_Area, 3 shorts, 4 others
     - 0
     - 2 Metal5 shorts
   * - DRC markers (the kit's deck)
     - 35,526
     - 0
     - 0
   * - LVS
     - 2 supply shorts
     - clean
     - 1 short between three signal nets
   * - antenna nets
     - 1
     - 0
     - 0
   * - clock pins over 150 ps at typical
     - 2 (278 ps)
     - 0 (137.2 ps)
     - 3 (210.3 ps)
   * - slew over the limit, slow / typical
     - 15 / 3 pins
     - 13 / 6 pins
     - 17 / 6 pins
   * - capacitance over the limit, slow
     - 0
     - 4 SRAM read data outputs
     - 5 SRAM read data outputs
   * - clock report, insertion delay / skew (ns)
     - 2.996 / 0.608 (sign-off's extraction, measured again)
     - 3.414 / 0.757
     - 3.275 / 0.914
   * - sign-off's clock latency / skew (ns)
     - 2.449 / 0.570
     - 2.649 / 0.708
     - 2.587 / 0.858
   * - trunk segments off the rule
     - 27, 483.3 um
     - 43, 131.6 um (longest 10.1 um)
     - 39, 129.8 um (longest 14.7 um)
   * - placed cells
     - 43,890
     - 37,908
     - 37,737
   * - power, workload, typical (mW)
     - 50.04 (clock 30.47)
     - 48.61 (clock 29.05)
     - 47.31 (clock 27.74)
   * - static IR drop, worst rail
     - 0.215%
     - 0.145%
     - 0.145% (VDD, 1.74 mV)
   * - die area (um2), goal at most 3,831,142
     - 3,831,141.9
     - 3,831,141.9
     - 3,831,141.9 (``goals`` passes)

The shorts::

   fail shorts: 2 shorts: net1126 to net18711 on Metal5 at 505.340 1251.600 um, net1126 to net18705 on Metal5 at 532.700 1255.800 um
   fail shorts: 1 shorts: net18705 [_25349_/A (820.32, 935.55)] with net1126 [u_sample_buffer.pair_bank[2].lower.sram_macro/A_BIST_DIN[7] (392.67, 1149.38)] with net18711 [place18712/X (454.08, 1268.19)]

The repair stage's detailed route stopped at its 40th iteration with 10
Metal5 shorts, 8 of them in a band at y = 1,246 to 1,256 um between x = 277
and 583 um, on five nets (``net1094``, ``net1126``, ``net7978``,
``net18705``, ``net18711``) and one between two leaf nets of the strip's
clock; two were left in the final layout. Run 005's route of the same stage
ended with none. The band lies in the channel between the top two SRAMs of
the west column (the upper band of cells at the left of the layout picture),
where ``net1126`` reaches ``A_BIST_DIN[7]`` of the third pair's lower macro;
the cause was not read further.

The worst setup path is the SRAM read of the first pair's lower macro
(``B_DOUT[1]`` to ``read_data[1]``), with 67.2 fF on the SRAM output. The
clock pins over 150 ps sit on one leaf net of the register file's gated
clock (``u_registers.span_wdata[33]``), which run 005 did not have.

The project's checks: the scan shift through the ten chains of the final
netlist and the four-state check pass, and their twins fail. The trunk
report fails::

   trunk_report: 49 segments ok
   trunk_report: 39 segments OFF RULE layer
   trunk_report: 146 vias
   trunk_report: 15 segments pin escape
   trunk_report: FAIL clk has a segment on Metal3 at 2370.140 1577.840 layer off the rule
   trunk_report: FAIL clk_trunk_pad_strip_1_net has a segment on Metal2 at 34.940 780.680 layer off the rule
   trunk_report: FAIL clk_trunk_pad_east_6_net has a segment on Metal3 at 1992.860 1025.540 layer off the rule

An excerpt of its listing (``build/flow/reports/.../trunk_report.rpt``)::

   net                          layer           x1         y1         x2         y2   length   width spacing  verdict
   clk                          Metal4    2370.040   1577.740   2370.440   1598.720   20.580   0.400   0.420  ok
   clk                          Metal5    2365.240   1598.320   2370.440   1598.720    4.800   0.400   0.420  ok
   clk                          Metal3    2370.140   1577.840   2372.260   1578.040    1.920   0.200   0.000  OFF RULE layer
   clk_trunk_pad_strip_1_net    Metal2      34.940    780.680     35.140    782.980    2.100   0.200   0.210  OFF RULE layer
   clk_trunk_pad_strip_1_net    Metal2      34.940    782.780     35.140    783.400    0.420   0.200   0.210  pin escape
   ring_clk_trunk_0_net         Metal4    1502.200    841.060   1502.600   1124.120  282.660   0.400   0.420  ok
   ring_clk_trunk_0_net         Metal5    1502.200   1123.720   2361.800   1124.120  859.200   0.400   0.420  ok

In all, 49 segments (5,732.0 um) are on the rule, 39 (129.8 um, the longest
14.7 um) off it, and 15 (8.2 um) are pin escapes within the allowance.

The clock report fails::

   clock_report: earliest 2.361 ns at u_minmax.stage1_high\[1\]\[5\]$_DFF_P_/CLK
   clock_report: mean     2.783 ns, 1% and 99% of sinks by 2.585 and 3.054 ns
   clock_report: latest   3.275 ns at u_sample_buffer.pair_bank\[1\].upper.write_data_q\[20\]$_DFF_P_/CLK
   clock_report: FAIL insertion delay 3.275 ns is over 3.000 ns
   clock_report: FAIL skew 0.914 ns is over 0.600 ns

Against run 005 the latest sink comes 0.14 ns earlier and the earliest
0.30 ns earlier (run 005: 2.657 ns). The min-max registers are now the
earliest group; why the balance left them there was not read. The SRAM clock pins arrive between 2.549
and 2.965 ns.

``make views`` wrote every view (below); the views check fails at two
corners on one port group::

   views_check: FAIL slow_1p08V_125C: every port group within 0.050 ns of flat timing (outputs differ by 0.007 ns at most, inputs lie 0.108 ns above at most); ['min ring_node_id differs by +0.108 ns']
   views_check: FAIL typ_1p20V_25C: every port group within 0.050 ns of flat timing (outputs differ by 0.006 ns at most, inputs lie 0.059 ns above at most); ['min ring_node_id differs by +0.059 ns']
   views_check: ok   fast_1p32V_m40C: every port group within 0.050 ns of flat timing (outputs differ by 0.005 ns at most, inputs lie 0.033 ns above at most); []

Its twin fails on a LEF with ``in_valid`` dropped and on the fast model named
as the slow one, as it must.

.. list-table::
   :header-rows: 1

   * - view (``build/views/``)
     - size (bytes)
     - corner
   * - ``mte.gds``
     - 52,160,070
     - 
   * - ``mte.v``, ``mte_pg.v``
     - 5,516,219 and 6,648,961
     - 
   * - ``mte.lef``
     - 94,845
     - 
   * - ``mte_slow_1p08V_125C.lib``, ``mte_typ_1p20V_25C.lib``, ``mte_fast_1p32V_m40C.lib``
     - 213,591, 213,589 and 213,592
     - each written in a session with that corner alone
   * - ``mte_slow_1p08V_125C.spef`` and the typical and fast ones
     - 42,961,609, 42,961,606 and 42,961,609
     - the corner's capacitance scale
   * - ``mte_func.sdc``, ``mte_shift.sdc``, ``mte_clock.txt``
     - 6,572, 4,772 and 1,708
     - arrivals at all three

The layout picture is ``runs/007_layout_final.png`` and the global route's
congestion ``runs/007_congestion_grt.png``.

