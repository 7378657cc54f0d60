Run 004: first full pass to GDS and sign-off
============================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone, with an
empty ``build/``, on eight threads. The clone was made at commit ``80d0b65``
and ran synthesis to detailed routing. The repair stage after routing of that
commit would have stopped the detailed router on reading back routed wires
(DRT-1010, seen in a development run), so the run was stopped as that stage
began, the clone was brought to commit ``e5cadc0``, and ``make signoff`` went
on from the repair stage: the stages before it have the same inputs at both
commits (their stage keys were unchanged and they did not run again). The
first sign-off then stopped its IR check on a feed point off the VDD straps,
since the row keep-out had moved the first strap; the power sources were
written again from this run's database (commit ``e4f706b``) and ``make
signoff`` ran the sign-off and the own checks again, on the same layout.
Everything below is that run's.

RTL freeze
----------

The RTL is frozen at commit ``b464c33``, its last change, which is the RTL
that this pass built; the freeze is declared with this record. This pass
called for no RTL change: its misses lie in the clock tree, the routing
beside the SRAMs and the repair after routing, listed below. From here on CI
runs the coverage check too. The outline derived from the frozen RTL's
synthesis is fixed in the floorplan script: core 2,370.24 x 1,580.04 um,
die 2,390.40 x 1,602.72 um, 3,831,141.9 um2.

.. image:: 004_layout_final.png

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - stage
     - time
     - result
   * - synthesis
     - 0:19
     - 23,733 cells, 473,692.7 um2 without ABC's buffers; the derived outline
       equals the fixed one
   * - floorplan
     - 0:32
     - rows cut 2 um around every macro; 1,472 SRAM supply pin shapes on the
       grid, no fault
   * - placement
     - 7:16
     - global placement 4:51, repair 1:13, detailed placement 0:58;
       2,179,873 um2 of cells and macros, 58%
   * - clock tree
     - 14:11
     - trunks and 52 trees, 12 tree nets over 8 loads split, 35 clock gates
       lifted, 992 padding buffers to a target of 3.013 ns; setup +0.024 ns,
       hold +0.048 ns on placement estimates
   * - global route
     - 7:40
     - no overflow (16.83% of the capacity used, 3,588,206 um);
       setup -0.235 ns (scan enable paths, which the flow's constraints
       time and sign-off's ``func`` mode holds at 0), hold -0.181 ns
   * - detailed route
     - 1:14:26
     - three rounds of 64 iterations, the last two after antenna repair; 7
       markers left, shorts to the Metal5 straps over the SRAMs
   * - repair after routing
     - 39:15
     - on its own extraction, setup -0.831 ns and hold -0.130 ns, 78 slew
       and 1 capacitance violations; repair_design resized 63 cells and
       added 32 buffers, repair_timing added 842 hold buffers, to an
       estimated setup +0.105 ns and hold +0.080 ns; every net routed again
       (40 iterations, 8 markers left, 23 diodes); then setup -0.889 ns,
       hold +0.042 ns, 15 slew violations
   * - fill and finish
     - 3:33
     - fill, extraction, GDS (47.2 MB)

Clock tree
----------

The tree step balances the trees on global routes (``doc/plan.rst``, *Clock
trunks*): groups of one clock gate, one SRAM clock pin or one register
subtree, the late ones lifted a level, then padded to the latest group. The
clock report (slow corner with derates, every ``clk`` sink) read, on the
global routes and on the final layout:

.. list-table::
   :header-rows: 1

   * - layout
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - insertion delay (limit 3.0 ns)
     - skew (limit 0.6 ns)
   * - global route
     - 2.635
     - 2.855
     - 3.253
     - 3.253, fails
     - 0.618, fails
   * - final
     - 1.518
     - 1.888
     - 2.126
     - 2.126, passes
     - 0.608, fails

Before this balance (run 003 and the development runs of this pass) the
skew was 0.67 to 1.10 ns. The global-route estimates put every arrival about
1.1 ns later than the extracted layout does, so the insertion delay that
failed at global route (3.253 ns) passes on the final layout. The final
figures come from the report's own nominal extraction; sign-off's slow corner
takes 12% more capacitance. The skew misses by 8 ps: the west strip's input
registers arrive late (their leaves sit 700 um from the west branch) and a
few early groups were left a padding buffer short.

Trunk report
------------

On the final layout (``make trunk-report``), the nine trunk nets have
4,527.5 um of wire on Metal4 and Metal5 at double width and spacing, and 27
segments (483.3 um) off the rule::

   clk_trunk_turn_middle_net    Metal3     796.700   1577.840   1144.420   1578.040  347.520   0.200   0.000  OFF RULE layer
   clk_trunk_turn_middle_net    Metal2    1160.540    775.640   1160.740    809.860   34.020   0.200   0.000  OFF RULE layer
   clk_trunk_turn_middle_net    Metal3    1144.220   1577.840   1160.740   1578.040   16.320   0.200   0.000  OFF RULE layer

The 347.5 um run on Metal3 is new in this run: the repair stage routed every
net again from global routes of its own, which replaced the trunk guides that
the routing stage had laid on Metal4 and Metal5. The other 26 are jogs of 1.4
to 34 um on Metal2 and Metal3 beside trunk buffer pins, past the report's
1 um allowance for a via stack. The ``ring_clk`` pin, now on Metal5, leaves
on the rule but for a 1.4 um jog.

Sign-off
--------

``signoff run signoff/mte.toml`` (both modes, every corner, every check) on
the final layout: ``SIGNOFF FAIL mte (not signed off): 22 passed; failed:
routing, antenna, drc, lvs, slack, clocks, electrical``. The record figures
went to ``runs/signoff.csv`` (``--record``; the ``record`` check compares
nothing on the run that writes them).

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - check
     - verdict
     - figures and failing items
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - 16.00 samples a clock, 29 clocks of result latency; lines 99.65%,
       branches 98.68%; mutants 30 of 30 and 20 of 20; the bench passes on
       both netlists from three random starts and all ones
   * - size, equiv, rtl, structure, crossings
     - pass
     - 23,731 synthesized cells of 58,000 planned
   * - placement, macros, grid
     - pass
     - 43,890 placed cells, 831,006 um2, 62.4% with the macros
   * - power, ir
     - pass
     - 50.04 mW on the workload at the typical corner (clock 30.47 mW);
       static drop VDD 0.215% (2.58 mV), VSS 0.146%, fed at 256 points a rail
   * - corners, parasitics, constrained, exceptions, sdc
     - pass
     -
   * - slack
     - fail
     - setup ``func`` slow -0.889 ns (12 of 13,986 endpoints), typ +2.714,
       fast +3.260; ``shift`` slow +2.513, typ +4.821, fast +6.102. Hold
       ``func`` and ``shift``: slow +0.098, typ +0.079, fast +0.042 ns
   * - clocks
     - fail
     - clock pin slew 278.3 ps at the typical corner (limit 150 ps) at 2 of
       6,664 pins, both modes; latency 2.449 ns, clock skew 0.570 ns, port
       skew 0.143 ns by sign-off's own measure
   * - electrical
     - fail
     - slew at slow: 15 pins over 1.0 ns, worst 1.389 ns; at typical: 3 SRAM
       input pins over their 0.476 ns limit, worst 0.515 ns (both modes)
   * - antenna
     - fail
     - 1 net, net24456 on Metal3, ratio 293.64 against 200
   * - routing
     - fail
     - 9,880 Min_Area markers (Metal2 7,966, Metal3 1,368, Metal4 546); 3
       shorts to the Metal5 straps over the SRAMs; 3 Metal_Spacing and 1
       NS_Metal on Metal2; wire 2,848,165 um
   * - drc
     - fail
     - 35,526 markers: M2.d 30,438, M3.d 3,936, M4.d 1,147 (minimum area),
       M2.a 3, M2.b 2; no front-end marker (run 003's development layout had
       NW, pSD and NBL markers at the macro edges, which the row keep-out
       removed)
   * - lvs
     - fail
     - 2 supply shorts, from the 3 routing shorts; no macro-edge fault
       (before the row keep-out, five R0 macros had one each)

The project's own checks, run by ``make signoff`` on the final layout:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - four-state check, and its twin without reset
     - passes; the twin fails as it must
   * - trunk report, and its twin with a trunk net on Metal3
     - fails (27 segments off the rule); the twin fails as it must
   * - clock report, and its twin with a late register
     - fails on skew (0.608 ns), passes insertion delay (2.126 ns); the twin
       fails as it must
   * - scan shift through the ten chains of the final netlist, and its twin
       with a broken chain
     - in ``make signoff`` both stopped at compilation: the final netlist's
       dummy loads of the clock tree have unconnected outputs, which Verilator
       stopped on (PINMISSING). With a waiver for that message in the netlist
       files (``scripts/scan_shift.py``), both ran again on the same final
       netlist: every chain shifts with its listed length (727 or 728 flops
       on ``clk``, 116 on ``ring_clk``, no mismatch), and the twin with chain
       4 broken fails on chain 4 alone, as it must

Worst paths
-----------

Worst setup path of sign-off, ``func`` at ``slow_1p08V_125C`` (clock tree
lines left out)::

   Startpoint: u_input.beat_data[54]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_minmax.stage1_low[1][8]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Fanout       Cap      Slew     Delay      Time   Description
                       0.0347    0.0007    2.7856 ^ u_input.beat_data[54]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        5   48.9170    0.3202    0.5681    3.3537 ^ u_input.beat_data[54]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        2  170.0493    0.2833    0.4902    3.8439 ^ place20955/X (sg13g2_buf_4)
        8  218.4403    1.3781    1.2128    5.0567 ^ fanout25403/X (sg13g2_buf_1)
        ...
        8  199.7296    0.6332    0.6551    8.2383 ^ _26212_/Y (sg13g2_inv_2)
        1  157.6467    0.8132    0.7702    9.2862 v place18324/X (sg13g2_buf_1)
        ...
                       0.4447    0.0063   10.9961 v u_minmax.stage1_low[1][8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                       0.0316    0.0001   10.7727 ^ u_minmax.stage1_low[1][8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   10.5127   clock uncertainty
                                 0.0746   10.5873   clock reconvergence pessimism
                                -0.4804   10.1068   library setup time
                                          -0.8893   slack (VIOLATED)

The launch clock arrives at 2.786 ns and the capture clock at 2.240 ns, and
two buf_1 repeaters drive 158 and 218 fF with slews up to 1.38 ns. Hold
passes everywhere; its worst is in ``shift`` at the fast corner.

Congestion
----------

.. image:: 004_congestion_grt.png

Global-route guide runs per 7.2 um tile against the tracks that the router
may use there, all layers together (``make congestion-picture``). Guides are
wider than the router's own use, so the picture overstates it; the router
itself reported no overflow. The channels inside the sample pairs and the
east column, where the SRAM pins are reached, are the densest.

Misses and what follows
-----------------------

Every miss stands in ``signoff/pending`` with its figure and cause. In
order of what they cost:

* The repair stage. It fixed hold (every mode and corner now passes) and most
  slew, but routing every net again undid part of its setup repair, left
  9,880 Min_Area markers by writing its database after the extraction (which
  drops the router's patches), and lost the trunk guides. Both faults are
  fixed in ``flow/eco.tcl`` after this run (commit ``9dff33a``), not yet run.
  The next step is an incremental detailed route of the changed nets only,
  which needs the DRT-1010 stop on reading back SRAM pin wires solved first.
* Setup, -0.889 ns at the slow corner on 12 endpoints; the five worst
  reported paths run from the west strip's input register into the min-max
  trees, which the skew between the west and middle branches makes 0.55 ns
  harder.
* The Metal5 straps over the SRAMs: three shorts where the router jogs on
  Metal5 to SRAM pins at the macro edges, which lvs sees as two supply
  shorts. A routing blockage on Metal5 within a few microns of the pin edges
  is the next thing to try.
* Clock skew 0.608 ns, 8 ps over; clock pin slew at the typical corner on one
  leaf; trunk jogs beside buffer pins.
* One antenna net, and three SRAM input pins over their typical-corner slew
  limit, which the flow does not repair at that corner.
