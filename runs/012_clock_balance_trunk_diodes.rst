Run 012: tap chains behind the branches, trunk diodes apart, clustered pads
============================================================================

Trials of the clock tree stage on run 007's placement (whose content keys the
clean run 011 shares), each in a build folder of its own, while run 011 ran.
None is a clean run and none reached sign-off. The commits are work branches
whose clock tree changes went into the main line as one commit after them;
the figures name the trial.

What was read first
-------------------

On run 010's final layout, with sign-off's extraction at the slow corner and
derates (the clock report's own measure, all 6,564 sinks dumped):

* The ten latest sinks (3.25 ns) are write data registers of
  ``pair_bank[1].upper`` on three leaf buffers at y = 790 um. The chain of
  three pads in front of those leaves stood at (317-330, 1265) um, the middle
  of their group's roots, which lie at y = 790 and further north, so the last
  pad drove 470 um back south (0.59 ns from the pad to the leaf output).
* The two earliest sinks (2.356 and 2.369 ns) are registers on
  ``clknet_3_1__leaf_clk_branch_west_net_regs``, 320 um from that buffer,
  which also drives leaf buffers; the balance counted them into that
  buffer's group, whose mean its leaves set.
* 25 of the trunk report's 38 segments off the rule are hops between the
  tap pads (``clk_trunk_pad_*``), which the balance put in front of the
  east, west and strip branch buffers; 4 more join the strip and west branch
  buffers' diodes, which the padding left on the trunk net, to the first
  pad.
* Every trunk buffer input's diode stood beside its buffer, 0.94 um from the
  input pin, in one global cell; the router joined them on Metal2 and
  Metal3, and 8 of those joins pass the report's 1 um via-stack allowance
  (at ``clk_trunk_turn_middle`` by 0.14 um).
* With the ten trunk diodes (and the routing stage's ``ANTENNA_121``)
  disconnected on that layout, ``check_antennas`` finds one trunk input
  over the rule: ``clk_branch_middle/A`` on Metal4 at cumulative ratio 214.77
  against 200, at the foot of the 777 um Metal4 run. So the diodes stay.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - branch commit
     - change
     - reached
   * - A
     - ``5eeb5b3``
     - tap chains behind the branch buffers; a group whose roots are all the
       loads of one net padded at that net's driver where the way through the
       roots' middle is over a fifth longer (half perimeters)
     - global routing (6 threads)
   * - B
     - ``d0d706a``
     - A, with roots on one net padded at its driver whether or not they are
       all its loads; registers on mixed nets as groups of their own
     - global routing (6 threads), stopped in detailed routing
   * - C
     - ``4ae9eb7``
     - B, with each trunk diode 15 um from its buffer toward the driver and
       held in place
     - detailed routing and the repair after routing (6 threads)
   * - D
     - ``4ae9eb7`` plus the clusters (``CLOCK_PAD_REACH`` 100 um) in place of
       padding at the driver
     - global routing (1 thread)

The clock report's measure on each trial's global routes (slow corner,
derates; run 011 is release 1.1, whose stages to global routing are run
007's):

.. list-table::
   :header-rows: 1

   * - global routes of
     - earliest (ns)
     - 1% (ns)
     - mean (ns)
     - 99% (ns)
     - latest (ns)
     - spread (ns)
     - pads
     - setup / hold at global routing (ns)
   * - run 011
     - 2.542
     - 2.663
     - 2.880
     - 3.160
     - 3.326
     - 0.784
     - 796
     - +0.111 / -0.022 (run 007's record)
   * - A
     - 2.496
     - 2.639
     - 2.872
     - 2.956
     - 3.205
     - 0.709
     - not counted
     - +0.128 / +0.047
   * - B
     - 2.609
     - 2.672
     - 2.928
     - 3.095
     - 3.178
     - 0.569
     - 1,063
     - +0.007 / +0.019
   * - C
     - 2.608
     - 2.661
     - 2.882
     - 3.100
     - 3.375
     - 0.767
     - 1,033
     - +0.035 / +0.014
   * - D
     - 2.606
     - 2.646
     - 2.873
     - 2.974
     - 3.120
     - 0.514
     - 1,424
     - +0.126 / +0.005

Padding at the driver helped where the roots surround it, and hurt where
they do not: in C, the latest sinks (3.375 ns) are input registers of the
west strip behind a pad that stood at its group's driver, (363, 758) um, and
drove a leaf at (32, 66) um, 1,000 um away, which its driver, a stronger
buffer, had driven before. D drops padding at the driver and gives each
cluster of roots its own chain at its middle; its latest sinks, 7 registers
at 3.120 ns, sit behind a pad at (1733, 1053) um that drives 7 loads, 290 um
north of the tree buffer above it.
The setup path at global routing in B and C is an SRAM read into its
capture register, which the added pads in front of the SRAM clock moved by
about 0.1 ns.

Trial C, detailed routing
-------------------------

Detailed routing took 98 minutes at 6 threads and ended as run 007's did.
The trunk report on the routed database, before the repair after routing
(which routes every net again, trunks included, on the same guides)::

   trunk_report: clk trunk has 5 nets and 4 branch buffers
   trunk_report: ring_clk trunk has 2 nets and 1 branch buffers
   trunk_report: 68 segments ok
   trunk_report: 10 segments pin escape
   trunk_report: 96 vias
   trunk_report: 7 segments OFF RULE layer

   net                          layer           x1         y1         x2         y2   length   width spacing  verdict
   clk_trunk_turn_east_net      Metal3    1988.540   1040.240   1992.580   1040.440    3.840   0.200   0.000  OFF RULE layer
   clk_trunk_turn_east_net      Metal2    1992.380   1025.960   1992.580   1028.260    2.100   0.200   0.210  OFF RULE layer
   clk_trunk_turn_east_net      Metal2    1992.380   1028.060   1992.580   1029.520    1.260   0.200   0.000  OFF RULE layer
   clk_trunk_turn_west_net      Metal3      30.620    780.680     34.660    780.880    3.840   0.200   0.000  OFF RULE layer
   clk_trunk_turn_middle_net    Metal3     795.260   1577.420    806.020   1577.620   10.560   0.200   0.000  OFF RULE layer
   clk_trunk_turn_middle_net    Metal3    1166.300    819.320   1170.340    819.520    3.840   0.200   0.000  OFF RULE layer
   ring_clk_trunk_0_net         Metal3    1500.380    841.580   1512.100    841.780   11.520   0.200   0.000  OFF RULE layer

against 38 on run 011's final layout. The tap chains are no longer trunk
nets (the clk trunk has 5 nets instead of 16), and no segment lies between
pads. Of the
seven:

* ``clk_trunk_turn_west`` and ``ring_clk_branch_node``: the diode stood
  10.9 um east of the input, in the next global cell, and the router joined
  the two on Metal3 (10.56 and 11.52 um).
* ``clk_branch_east``, ``clk_branch_strip`` and ``clk_branch_middle``: the
  diode stood 15 to 20 um north of the input but 4 to 4.5 um aside of its
  column (the buffer's middle, not its input pin, had set the diode's x),
  and the router reached it from the Metal4 run by 3.84 um of Metal3; at
  ``clk_branch_east`` two Metal2 runs join the input 3.5 um north of it.

The repair after routing on trial C began from less than run 011's::

   eco: routed: slow setup WNS -0.220 ns, TNS -0.490 ns; fast hold WNS -0.047 ns, TNS -0.381 ns
   eco: routed: slow corner, 15 slew and 5 capacitance violations
   eco: routed: typ corner, 0 slew and 1 capacitance violations
   eco: 0 clock buffers put at far leaf sinks

(run 011: -0.292 ns, -0.097 ns, 20 slew and 4 capacitance violations, and 5
clock pins over 0.12 ns at the typical corner that took a buffer). It ended
in 44.2 minutes at 6 threads with setup short::

   eco: after the repair: slow setup WNS -0.063 ns, TNS -0.063 ns; fast hold WNS 0.062 ns, TNS 0.000 ns
   eco: after the repair: slow corner, 0 slew and 0 capacitance violations
   eco: after the repair: typ corner, 0 slew and 0 capacitance violations
   eco: after the repair: fast corner, 0 slew and 0 capacitance violations

Setup at global routing had been +0.035 ns in C (+0.111 ns in run 007), on
an SRAM read path whose SRAM clock the added pads had moved later. On C's
final layout (``make trunk-report``, and the clock report run by hand with
the Makefile's settings; sign-off was not run)::

   trunk_report: clk trunk has 5 nets and 4 branch buffers
   trunk_report: 72 segments ok
   trunk_report: 11 segments pin escape
   trunk_report: 7 segments OFF RULE layer

   earliest 2.448 ns at u_sample_buffer.pair_bank\[1\].upper.write_data_q\[18\]$_DFF_P_/CLK
   mean     2.772 ns, 1% and 99% of sinks by 2.556 and 3.009 ns
   latest   3.123 ns at u_input.beat_data\[11\]$_DFF_P_/CLK
   insertion delay 3.123 ns, limit 3.000 ns
   skew            0.675 ns, limit 0.600 ns

The seven trunk segments are the same as after detailed routing (the repair
stage routes the trunks again on the same guides). The clock figures stand
against run 011's 3.253 ns and 0.898 ns on the same measure: both still
fail.

Trial E: the diodes' placement
------------------------------

From those seven, the diode's pin now stands 25 um from the buffer's input
pin (``CLOCK_TRUNK_DIODE_GAP``), in the input's column where the trunk comes
in along y, on a row site held before the legalizer runs. The tree stage
of trial D with this placement was started at 2 threads to read the placed
trunk (``trunk:`` lines of the stage log)::

   trunk: diode_clk_trunk_turn_east      pin   24.83    0.03 um from its buffer's input
   trunk: diode_clk_trunk_0              pin  -25.57    0.03 um from its buffer's input
   trunk: diode_ring_clk_trunk_0         pin   -0.13  -22.65 um from its buffer's input
   trunk: diode_clk_branch_east          pin   -0.61   26.84 um from its buffer's input
   trunk: diode_ring_clk_branch_node     pin   24.83   -0.03 um from its buffer's input
   trunk: diode_clk_trunk_turn_middle    pin   24.35    0.03 um from its buffer's input
   trunk: diode_clk_trunk_turn_west      pin   24.83    0.03 um from its buffer's input
   trunk: diode_clk_branch_middle        pin   -0.61   26.08 um from its buffer's input
   trunk: diode_clk_branch_strip         pin   -0.13   22.65 um from its buffer's input
   trunk: diode_clk_branch_west          pin   -0.13   22.65 um from its buffer's input

A first try without holding the diode on its site let the legalizer move
``diode_clk_branch_middle`` 4.45 um aside. Nothing of trial E was routed.

What went into the main line
----------------------------

Trial D's balance with trial E's diode placement (``flow/trunk.tcl``,
``flow/clock_balance.tcl``, ``flow/config.mk``). Of this, the tap chains
behind the branch buffers and the registers on mixed nets were routed in
detail in trial C; the clusters only to global routing (D); the diodes'
new placement to global routing (E). D's balance was chosen over C's
for its global-routing figures (spread 0.514 ns, setup +0.126 ns), C's
having missed setup after the repair. The tree stage of D with E's diodes,
rerun at 8 threads, set its target at 2.954 ns (D: 2.904 ns) and added
1,653 pads in its rounds (D: 1,419), so the pad
count and power depend on the diodes' places too. On its global routes
(trial E, the main line's clock tree stage as committed): earliest 2.724 ns,
1% 2.817 ns, mean 2.943 ns, 99% 3.110 ns, latest 3.154 ns, spread 0.430 ns,
1,666 pads (1,653 ``sg13g2_buf_8``); setup +0.133 ns and hold -0.043 ns
after the global routing stage's repair (the repair after routing brought
hold back above zero in runs 007 to 011 and in trial C). Not routed in detail.
