Run 010: tie cells of the macro pins in the repair after routing
================================================================

Commit ``3f577f1``. As in runs 008 and 009, the stages to detailed routing
were taken from run 007's build folder, whose inputs they share (the content
keys matched, and make ran only the repair after routing and what follows),
at the same thread count (``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``).
It is not a clean run.

What changed since run 009
--------------------------

The repair after routing:

* Each tied SRAM pin is tied again from a cell beside its own 25 um bin of
  the pin edge, at most 8 pins to a cell (``flow/eco_ties.tcl``). The tie
  sharing at placement had put all of an SRAM's tied pins into one bin.
* SRAM outputs that drive more than 40 fF get a buffer, where run 009
  buffered only those over the 64 fF limit.
* The incremental global route starts before the first edit.

A first try at commit ``6507f8c`` stopped in the repair stage after its
antenna rounds, and the flow went on from the unrepaired route, as the
Makefile provides, until it was stopped in sign-off::

   eco: 604 tie cells made for macro pins, 299 emptied ones removed
   eco: marker round 1: 0 nets in the markers:
   Error: eco.tcl, 387 eco: the design has unrouted nets

The new tie nets had been made before ``global_route -start_incremental``,
and the incremental route lays global routes only for the nets made or
changed after its start. 235 of the 604 nets got global routes, presumably
those whose tie cell the legalizer moved, and 369 got none and so no
detailed route. A session on the same database that made the ties
after the start found no net without a guide, and ``3f577f1`` starts the
incremental route before every edit.

Repair after routing
--------------------

::

   eco: routed: slow setup WNS -0.292 ns, TNS -0.499 ns; fast hold WNS -0.097 ns, TNS -1.546 ns
   eco: 5 clock buffers put at far leaf sinks
   eco: 604 tie cells made for macro pins, 299 emptied ones removed
   eco: 22 SRAM outputs over 0.040 pF buffered: ...
   eco: 6 drivers sized up by 10 steps on their extracted wires; 6 limit violations left
   eco: repair_design added 33 buffers and resized 24 cells
   eco: setup repair added 0 buffers and resized 9 cells
   eco: hold repair added 1244 buffers and resized 0 cells
   eco: antenna round 4: 1 nets violate
   eco: marker round 1: 0 nets in the markers:
   eco: after the repair: slow setup WNS 0.024 ns, TNS 0.000 ns; fast hold WNS 0.026 ns, TNS 0.000 ns
   eco: after the repair: slow corner, 0 slew and 0 capacitance violations
   eco: after the repair: typ corner, 0 slew and 0 capacitance violations
   eco: the stage took 46.8 min

With the macro pins' tie nets at 53 um at most, the route after the repair
ended with no marker, and the stage took 46.8 minutes against run 009's
108.0, whose rounds had run the router's 40 iterations against the same 5
shorts each time. The one antenna net left is again the input of
``place18573``: each of the three rounds put a diode on the net, and it
still broke the rule on Metal2 (ratio 306 after the first round, 220 after
the third).

Sign-off
--------

Sign-off ran with run 007's pending list, so every item that now passes shows
as "remove the row"::

   SIGNOFF FAIL mte (not signed off): 23 passed; failed: routing, antenna, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   fail antenna: nets: 1 nets break an antenna rule: net25524 on Metal2 at place18573/A (ratio 219.76, at most 200.00)

Every other failing item of routing, lvs, slack, clocks and electrical reads
"nothing fails under the pending row ... remove the row". The pending list
now holds run 010's misses.

.. list-table::
   :header-rows: 1

   * - figure
     - run 007 (release 1.0)
     - run 009
     - run 010
   * - setup ``func`` slow (ns)
     - -0.047
     - +0.047
     - +0.024
   * - hold ``func`` fast (ns)
     - +0.037
     - +0.048
     - +0.026
   * - slew over the limit, slow / typical
     - 17 / 6 pins
     - none
     - none
   * - capacitance over the limit, slow
     - 5 pins
     - 1 pin (64.76 fF)
     - none
   * - clock pins over 150 ps at typical
     - 3 (210.3 ps)
     - none (115.2 ps)
     - none (115.3 ps)
   * - routing, LVS
     - 2 shorts, 1 LVS short
     - clean
     - clean
   * - antennas
     - none
     - 1 net (232.36)
     - 1 net (219.76)
   * - DRC
     - 0
     - 0
     - 0
   * - IR drop, VDD
     - 0.145%
     - 0.144%
     - 0.153%
   * - power, typical (mW)
     - 47.31
     - 47.31
     - 47.27
   * - placed cells
     - 37,737
     - 37,747
     - 38,066

The placed count grew by the 305 tie cells net and the 18 further SRAM
output buffers. The cell census by origin was not run on this layout.

The project's own checks
------------------------

The scan shift through the ten chains and the four-state check pass on the
final netlist, and their twins fail. The views check passes at every corner
and its twins fail; the closest group is the setup figure at ``ring_rst_n``,
0.043 ns above flat timing at the slow corner against the 0.05 ns
tolerance. The clock report and the trunk report fail::

   earliest 2.356 ns at u_minmax.stage1_high\[1\]\[5\]$_DFF_P_/CLK
   mean     2.779 ns, 1% and 99% of sinks by 2.551 and 2.969 ns
   latest   3.253 ns at u_sample_buffer.pair_bank\[1\].upper.write_data_q\[10\]$_DFF_P_/CLK
   FAIL insertion delay 3.253 ns is over 3.000 ns
   FAIL skew 0.898 ns is over 0.600 ns

   net                          layer           x1         y1         x2         y2   length   width spacing  verdict
   clk_trunk_turn_west_net      Metal3      36.860    784.040     46.180    784.240    9.120   0.200   0.000  OFF RULE layer
   clk_trunk_turn_middle_net    Metal3    1160.060    806.300   1170.340    806.500   10.080   0.200   0.000  OFF RULE layer
   clk_trunk_pad_east_2_net     Metal3    1995.740   1029.320   2001.700   1029.520    5.760   0.200   0.000  OFF RULE layer

38 segments lie off the rule (115.6 um, the longest 10.08 um), 12 pin escapes
within the allowance (6.8 um), and 49 segments (5,746.3 um) on the rule. A
look at run 008's layout, whose longest jogs lie at the same places, found
two causes beside the short hops between pad buffers, and run 010's final
database has both diodes on those nets: the padding moves a branch buffer's input to its new pad net but
leaves the buffer's antenna diode on the trunk net ahead
(``diode_clk_branch_strip`` on ``clk_trunk_turn_west_net``, the 9.12 um jog),
and the repair stage's antenna round put a diode, ``ANTENNA_121``, on
``clk_trunk_turn_middle_net`` (the 10.08 um jog). Metal2 and Metal3
blockages around each trunk pin, with a hole at the router's access point,
were tried on run 008's routed database with only the trunk nets routed
again; the router stood at 110 to 150 markers after six iterations, and the
try was stopped.

What is open
------------

The antenna net is the one sign-off miss. The repair stage now sizes such a
gate up two steps (commit ``2c28a1d``): on run 010's routed database, in a
session of its own, that cleared the net with no router marker in 12.8
minutes. No full run has had the step. The clock report, the trunk rule
and a clean run remain.
