Run 005: closure, first tree on the fitted estimates
====================================================

``make global-route NUM_CORES=8`` in a clean clone at commit ``2757510``,
stopped at global routing and started again at commit ``6452eaa`` (below);
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` then went on at commit
``7eb2813``, whose flow inputs equal ``6452eaa``'s (the later commits touched
documents only, and no stage ran again). This run fed run 006, which took its
placement and built the tree again.

What changed since run 004
--------------------------

* Parasitic estimates fitted to sign-off's extraction (``doc/plan.rst``,
  *Parasitic estimates*), with the typical corner loaded at every stage.
* A fourth ``clk`` branch in the middle of the west strip; padding buffers
  at the middle of a group's roots; trunk guides that reach each antenna
  diode from its buffer.
* Tie cells shared within 25 um bins: 8,527 ties became 2,346.
* ``scan_en`` and ``test_mode`` given the whole main clock period in the
  flow's constraints.
* The repair after routing extracts as sign-off does, repairs at all three
  corners off the clock nets and repairs antennas for up to three rounds.

Global routing overflow from a Metal5 blockage
----------------------------------------------

The first attempt blocked Metal5 8 um inside every SRAM pin edge, where run
004's detailed router had left shorts to the straps. Global routing then
stopped with overflow::

   Metal4          529543         75673           14.29%             0 /  1 /  4
   [ERROR GRT-0116] Global routing finished with congestion.

The four gcells lie in the pin rows of three macros. Metal4 has no routing
capacity within 8 um of an SRAM's top and bottom edges (the routing setup
keeps it clear there), and with Metal5 blocked too, four nets had no way out
of their pin rows. The power grid builder had also left the strap inside the
band out, since it respects the blockage. The fix (commit ``6452eaa``) drops
the blockage and takes the strap inside the band and its vias out after the
grid is built: 8 straps and 452 vias, every SRAM supply pin shape still
reached. Global routing then ran without overflow.

First tree
----------

The tree step padded 911 buffers in one round, and the padded groups
overshot the target by up to 0.46 ns::

   clock_balance: clk round 4 added 911 padding buffers
   clock_balance: clk round 7 clk_branch_east      groups lag by -0.460 to 0.021 ns
   clock_balance: clk round 7 clk_branch_strip     groups lag by -0.386 to 0.116 ns

A group's first chain costs about 0.2 ns more than its buffers' steps: its
first buffer adds the wire from the old driver to the middle of the roots,
and its last one drives all the roots. At global routing the west strip's
input registers launched 0.68 ns after the min-max capture registers, and
setup missed::

   stage_timing: global_route slow setup: WNS -0.420 ns, TNS -0.568 ns
   Startpoint: u_input.beat_data[86]$_DFF_P_   (clock arrives 3.065 ns)
   Endpoint: u_minmax.stage1_high[1][5]$_DFF_P_ (clock arrives 2.389 ns)

The clock report on the global routes read 3.521 ns of insertion delay and
0.761 ns of skew. Run 006 charges the first chain its cost and builds the
tree again from this run's placement. This run went on to sign-off as a
comparison.

Routing and the repair after routing
------------------------------------

Detailed routing took 34 minutes (run 004: 74) and ended with no marker,
after two antenna rounds (11 and 2 nets). The strap trim removed the shorts
that had held run 004's router for 64 iterations a round.

The repair after routing read, on its own extraction as sign-off extracts::

   eco: routed: slow setup WNS -0.704 ns, TNS -1.672 ns; fast hold WNS -0.135 ns, TNS -1.371 ns
   eco: routed: slow corner, 32 slew and 3 capacitance violations
   eco: repair_design added 27 buffers and resized 31 cells
   eco: setup repair added 0 buffers and resized 15 cells
   eco: hold repair added 1226 buffers and resized 0 cells
   eco: 0 of 2500 clock nets kept their wires; 56374 shapes 402669.57 um before, 62905 shapes 402960.67 um after
   eco: after the repair: slow setup WNS -0.084 ns, TNS -0.233 ns; fast hold WNS 0.031 ns, TNS 0.000 ns
   eco: after the repair: slow corner, 13 slew and 4 capacitance violations
   eco: the stage took 48.9 min

Every net is still routed afresh (DRT-1010, below), so the clock nets were
routed again from their global routes and the trunk guides; their length
changed by 0.07%. After the routing of the repair three Metal5 shorts between
signal nets stood near SRAM pin edges for 40 iterations, and the antenna
rounds' routing cleared them.

DRT-1010 on an incremental route
--------------------------------

A scan of every wire of the routed database (42,880 nets, run 004) found no
non-orthogonal segment, before or after each repair step. The error comes in
the router's 0th iteration, when a routing region takes back the router's
own pin access at an off-track pin: a stub from the pin's centre and a jog to
the track, which it merges into one diagonal::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(101.725, 745.08) end=(101.28, 745.5), layer Metal2 on net net792

The first trial stopped on 60 tie nets at SRAM pins, the second, with those
routed again, on clock nets at SRAM clock pins, and the third, with every
SRAM net routed again, on port nets at the die edge (``in_ready``,
``res_above[3]``). Routing the changed nets and every net at an SRAM pin or a
port again (3,658 wires removed) left 343,403 markers after the first
iteration and 339,052 after the second, against 12,643 and 2,023 for a route
of every net, so the stage routes every net afresh.

Sign-off
--------

``SIGNOFF FAIL mte (not signed off): 22 passed; failed: routing, antenna,
drc, lvs, clocks, electrical; open: slack``. Every failure of routing,
antenna, drc, lvs and clocks was a row of ``signoff/pending`` left from run
004 whose item now passes ("nothing fails under the pending row ...: remove
the row"): the routed layout has no router marker, no DRC marker (the kit's
deck, no waiver), a clean LVS, no antenna violation and no clock pin over
150 ps at the typical corner. The rows were removed after this run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - run 005
   * - setup ``func`` slow (ns)
     - -0.889 (12 endpoints)
     - -0.084 (4 endpoints)
   * - hold, worst corner (ns)
     - +0.042
     - +0.034
   * - router markers
     - 9,880 Min_Area, 3 shorts, 4 others
     - 0
   * - DRC markers
     - 35,526
     - 0
   * - LVS
     - 2 supply shorts
     - clean
   * - antenna nets
     - 1
     - 0
   * - clock pins over 150 ps at typical
     - 2
     - 0 (worst 137.2 ps)
   * - slew over the limit, slow / typical
     - 15 / 3 pins
     - 13 / 6 pins
   * - capacitance over the limit, slow
     - 0
     - 4 SRAM read data outputs
   * - clock report, insertion delay / skew (ns)
     - 2.996 / 0.608 (sign-off's extraction, measured again)
     - 3.414 / 0.757
   * - trunk segments off the rule
     - 27, 483.3 um
     - 43, 131.6 um (longest 10.1 um)
   * - placed cells
     - 43,890
     - 37,908
   * - power, workload, typical (mW)
     - 50.04 (clock 30.47)
     - 48.61 (clock 29.05)
   * - static IR drop, worst rail
     - 0.215%
     - 0.145%

The setup miss is the sample buffer's SRAM read into its capture flops. The
slew and capacitance misses sit at SRAM pins, where the repair after routing
put ``sg13g2_buf_1`` repeaters 360 to 400 um from the pin on its estimate of
wires that routing then lengthened (``A_DIN[25]`` of the second pair's upper
macro: 0.985 ns against 0.595 ns).

The project's checks: scan shift through the ten chains of the final
netlist and the four-state check pass, with their twins failing. The trunk
report fails on 43 jogs of up to 10.1 um on Metal2 and Metal3 beside trunk
buffer pins. The clock report on sign-off's extraction fails: insertion
delay 3.414 ns and skew 0.757 ns, with 99% of the sinks between 2.711 and
3.149 ns and the latest the write data registers of the second sample pair's
upper macro. The views check fails on the models' hold figure at
``ring_node_id``, 0.108 ns above sign-off's at the slow corner.
