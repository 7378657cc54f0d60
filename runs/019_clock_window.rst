Run 019: clock balance on a window
==================================

This record covers the clock work after release 1.2: two trials of the
tree stage taken to global routing, the clean run 019 of commit
``9b6a1de``, and the repair after routing that followed from it. Run 021 is
the clean run of the result (*Run 021: release 1.3*).

.. list-table:: Where the clock stood
   :header-rows: 1

   * -
     - release 1.1 (run 011)
     - run 016
     - run 017
   * - balance target
     -
     - 2.534 ns
     - 2.954 ns
   * - insertion / skew (clock report)
     - 3.253 / 0.898 ns
     - 2.705 / 0.706 ns
     - 3.020 / 0.463 ns
   * - clk pads
     - 796
     - 990
     - 1,666
   * - hold buffers of the repair after routing
     - 1,244
     - 705
     - 1,304
   * - workload power, typical
     - 47.27 mW
     - 48.74 mW
     - 56.11 mW

Causes and fixes
----------------

* Late clock gates. The placer leaves a gate by its enable logic, up to
  447 um from its registers, and ``sg13g2_slgcp_1`` has one drive strength.
  The tree stage now moves every gate further than 50 um from the middle of
  its loads to that middle (46 of 48 gates in runs 019 and 021). The enable
  nets take the distance: the worst setup slack at a gate's enable on the
  final layout went from 1.405 ns (run 018, ``u_refetch.issue_gate``) to
  1.373 ns (run 019, the same gate), while the block's worst setup slack is
  about 0.1 ns, so the move costs the block's setup nothing. The figures
  come from ``make gate-enables``, which reads the final database, extracts
  it as sign-off does and times each gate's ``GATE`` pin at the slow corner.
* Padding to the latest group's mean. The balance padded every group up to
  the mean of the latest group, in ``sg13g2_buf_8`` pads. It now leaves
  every group whose sinks already lie in a window of 0.34 ns that the
  latest sink ends, and pads only the groups that start before it, by what
  they lack plus at most 0.06 ns. The pads are a driver sized for the
  roots behind ``sg13g2_buf_1`` fine cells and ``sg13g2_dlygate4sd3_1``
  delay cells, which later rounds can add or take off
  (*Mask-test engine clock padding cells*). A group's first chain no longer
  needs a known cost, since each round measures it on new global routes.
* Tails. After the group rounds, each leaf buffer whose earliest register
  still comes before the window, and each early register on a mixed net,
  takes fine cells in front of it (up to four rounds at the tree stage).
* Growth after global routing. The detailed routes move every sink by its
  own amount, so the repair after routing trims the leaves once more on its
  extraction of the routed wires (below).

Trials at global routing
------------------------

Both trials took run 018's placement through the tree stage and global
routing at 4 threads in build folders of their own. The figures are the
clock report's on the global-route estimate, and the clock power is
``report_power`` at the typical corner on the same estimate, with the clock
toggling every cycle and the tool's default activity elsewhere, so only the
clock group's figure is compared (``make clock-study`` with
``CLOCK_STUDY_DB`` and ``CLOCK_STUDY_SDC`` set to a ``5_1_grt`` database
gives both, and the padding cells by kind).

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (release 1.2)
     - trial A
     - trial B (commit ``9b6a1de``)
   * - earliest / 1% / mean / 99% / latest (ns)
     - 2.724 / 2.817 / 2.943 / 3.110 / 3.154
     - 1.997 / 2.243 / 2.469 / 2.603 / 2.688
     - 2.244 / 2.257 / 2.397 / 2.666 / 2.772
   * - skew (ns)
     - 0.429
     - 0.691
     - 0.528
   * - padding cells on ``clk``
     - 1,653 ``buf_8``, 13 ``buf_16``
     - 1,577 ``buf_1``, 57 ``buf_8``, 2 ``buf_16``
     - 456 ``buf_1``, 180 ``buf_2``, 45 ``buf_4``, 30 ``buf_8``, 2 ``buf_16``
   * - clock power estimate, typical
     - 43.6 mW
     - 29.1 mW
     - 27.9 mW
   * - setup / hold at global routing (ns)
     - +0.133 / -0.043
     - +0.083 / -0.034
     - +0.027 / +0.015

Trial A had the window at 0.38 ns, every chain driven by an ``sg13g2_buf_8``
and a group chain only where the group lacked 0.35 ns or more. Its register
sinks lay within 0.452 ns, but the SRAM clock pins, whose lack was less than
a chain's cost, stayed up to 0.24 ns before the window, and the leaf trim
then padded 569 leaves with 1,367 fine cells. Trial B gives a group a chain
whenever the driver alone keeps it in the window and sizes the driver for
the roots. It pads with 713 cells, against 1,666 ``buf_8`` pads in run 018,
for a clock estimate 15.7 mW lower. Its latest sinks, ``u_input.beat_data``
on ``clkbuf_leaf_0_clk_branch_strip_net_regs`` at (21, 64) um, hang on a
net 700 um below their driver, ``clkbuf_3_0_0_clk_branch_strip_net_regs``
at (361, 748) um. That group ended the window at 2.621 ns during the
balance and read 2.772 ns on the stage's own global routes. Trial B's tree
stage is the one of commits ``9b6a1de`` and later.

Run 019
-------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of
``9b6a1de``. Its tree stage and global routes repeat trial B.

.. image:: 019_layout_final.png

The repair after routing trimmed the leaves into a window of 0.4 ns on its extraction::

   eco: routed: slow setup WNS -0.149 ns, TNS -0.270 ns; fast hold WNS -0.127 ns, TNS -0.533 ns
   clock_balance: clk trim round 0 in 2.261 to 2.661 ns: 1177 pad points, 529 early, 0 late, added 760 cells, removed 0
   eco: hold repair added 625 buffers and resized 0 cells
   eco: marker round 2: 3 nets in the markers: net19857 net19849 net20651
   eco: after the repair: slow setup WNS 0.108 ns, TNS 0.000 ns; fast hold WNS 0.025 ns, TNS 0.000 ns
   eco: after the repair: slow corner, 7 slew and 0 capacitance violations

The run was stopped during sign-off, once these had failed:

* Three Metal5 shorts between data nets over the west SRAM column, at
  (280 to 423, 820) um, stood through both marker rounds.
* ``electrical``: the seven leaf buffers of the west strip tree read
  1.176 ns of slew at the slow corner and 1.054 ns at typical, over 1.0 ns.
  In runs 017 and 018 their group was padded, and the pads stood beside the
  leaves. As the latest group it now takes no pads, and its 700 um net is
  driven from the far end.
* The clock report on the final layout: insertion delay 2.716 ns, skew
  0.696 ns. The SRAM clock pins of the sample buffers came 2.021 to
  2.155 ns, before the earliest register (2.171 ns), since the trim left
  macros out, and the registers spread over 0.545 ns.

The sign-off's checks that had run before the stop (``lock``, ``design``,
``size``, ``structure``, ``equiv``, ``crossings``, ``placement``,
``antenna``, ``grid``, ``bench``, ``parasitics``, ``corners`` and
``slack``) passed.

From global routes to the final layout
--------------------------------------

The clock report on three databases of each run (global routes, detailed
routes before the repair, final layout; the last two extracted as
sign-off extracts):

.. list-table::
   :header-rows: 1

   * - database
     - run 018: earliest / mean / latest, skew (ns)
     - run 019: earliest / mean / latest, skew (ns)
   * - global routes
     - 2.724 / 2.943 / 3.154, 0.429
     - 2.244 / 2.397 / 2.772, 0.528
   * - detailed routes, before the repair
     - 2.564 / 2.843 / 3.074, 0.511
     - 2.051 / 2.250 / 2.661, 0.610
   * - final layout
     - 2.557 / 2.840 / 3.020, 0.463
     - 2.021 / 2.338 / 2.716, 0.696

Detailed routing, not the repair, makes the growth. The repair routes every
net again, clock nets included (0 of 3,236 clock nets keep their wires in
run 018), and in run 018 its new routes took the skew from 0.511 back to
0.463 ns and the latest sink 0.054 ns earlier. Keeping the clock routes
through the repair would therefore not have kept the spread that global
routing showed, so they are still routed again, and the repair instead
trims the leaves on the routed wires. The repair's new routes still move
sinks by up to about 0.09 ns after its trim (run 019: latest register 2.661
before, 2.716 ns after).

What changed after run 019
--------------------------

* Tree buffer inputs over 0.45 ns of slew at the typical corner get a buffer
  halfway to their driver in the repair, as far register clock pins did
  already (``ECO_TREE_SLEW_TARGET``).
* From the second marker round on, the nets whose global routes pass near a
  marker on its layer are routed again with the marker's nets.
* The repair's trim takes the SRAM clock pins too, in front of their chain's
  driver, and aims at 0.36 ns.

Commit ``c3340a0`` carried these. Its repair was run on run 019's routed
database (``5_2_route_pre_eco.odb`` SHA-1 ``bca6647f``, which a clean run of the
same tree stage would repeat), in run 019's build folder with the earlier
stages' stamps touched, at 6 threads::

   eco: eco_clock_buf_2 drives 2 sinks of clknet_3_0_0_clk_branch_strip_net_regs at 199.3 397.9 um
   clock_balance: clk trim round 0 in 2.301 to 2.661 ns: 1193 pad points, 713 early, 0 late, added 1155 cells, removed 0
   eco: hold repair added 955 buffers and resized 0 cells
   eco: marker round 3: 5 nets in the markers: net18711 net23312 net23352 net18700 eco_tie_net_202
   eco: after the repair: slow setup WNS -0.097 ns, TNS -0.175 ns; fast hold WNS 0.040 ns, TNS 0.000 ns
   eco: after the repair: slow corner, 0 slew and 0 capacitance violations

The strip's slew was gone, but one Metal5 short stood at (494, 1250) um
between two long repeater nets over the upper sample pair, through a round
at 5 um, and the trim had moved the sample buffers' ``B_CLK`` up into the
window: the read path from ``pair_bank[1].upper`` to its ``read_data``
registers (7.342 ns from clock to ``B_DOUT`` at the slow corner) missed
setup by 0.079 ns on the stage's final timing. The run was stopped there,
and run 020, a clean run of ``c3340a0`` started beside it, was stopped
42 s into detailed routing.

Commit ``a09625c`` lets an SRAM clock pin take only what it lacks to come
within 0.48 ns of the latest register, and widens the marker rounds to 5,
15 and 30 um. Run 021 is its clean run. Its repair was also run on run 019's
routed database first, in the same way, and a second time with the SRAM
reach at 0.42 ns (a setting changed in that build folder only):

.. list-table::
   :header-rows: 1

   * - repair on run 019's routed database
     - ``a09625c`` (0.48 ns)
     - SRAM reach 0.42 ns
   * - trim
     - 704 points, 1,139 cells
     - 706 points, 1,143 cells
   * - hold buffers, markers left
     - 930, none
     - 932, none
   * - setup / hold after the repair (ns)
     - +0.121 / +0.040
     - +0.016 / +0.041
   * - clock report: earliest / mean / latest (ns)
     - 2.106 / 2.384 / 2.726
     - 2.109 / 2.386 / 2.726
   * - skew (ns)
     - 0.620
     - 0.616

Both miss the skew limit by about 0.02 ns. The repair's new routes move the
sinks once more after its trim: the latest register, ``u_input.beat_data`` on
the west strip's leaves behind the new halfway buffers, from 2.661 to
2.726 ns, and the sample buffers' ``B_CLK`` pins about 0.07 ns earlier than
the trim placed them. With the reach at 0.42 ns every ``B_CLK`` but
``pair_bank[2].lower``'s came later, and the setup slack of the sample
buffers' read paths fell to +0.016 ns, so the SRAM reach is not the lever.
The skew is set by the strip's leaves at the top and one SRAM clock pin at
the bottom.
