Run 009: sizing on extracted wires, clock leaf buffers, marker rounds
=====================================================================

Commit ``37d091c`` for the flow, ``1ae13ef`` for the views (the Liberty
writer's fix came in while the repair stage ran; no flow file differs). The
stages to detailed routing were taken from run 007's build folder, whose
inputs they share (the content keys matched, and make ran only the repair
after routing and what follows), at the same thread count (``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record``). It is not a clean run.

What changed since run 008
--------------------------

The repair after routing:

* Register clock pins over 0.12 ns at the typical corner get an
  ``sg13g2_buf_8`` halfway along their leaf.
* SRAM outputs over their capacitance limit are buffered before any repair,
  and the driver of every other net over a slew or capacitance limit is
  sized on its extracted wire before ``repair_design`` runs. Flip-flops may
  grow.
* ``repair_design`` may not use ``sg13g2_buf_1``.
* The nets named in the last router markers are routed again, at most twice.

Cause of the slew misses
------------------------

The 16 slew misses of run 008 at the slow corner were behind the 33 buffers
that ``repair_design`` put in the repair stage. It splits a long routed net
with a ``sg13g2_buf_1`` and then times the new net without wire::

   place21537/A: net net25516 driver wire25517/X (sg13g2_buf_1) loads 2 len 982.0 um
       in wire25517/A net beat_addr[7] from u_input.beat_addr[7]$_DFF_PN0_/Q len 267.2
   ...pair_bank[1].lower.sram_macro/A_DIN[12]: driver wire25510/X (sg13g2_buf_1) len 422.1 um
       in wire25510/A net net20650 from place20651/X (sg13g2_buf_2) len 87.7

Sizing the original driver keeps the net and its extraction. On run 007's
routed database it cleared 18 of the 20 misses before any buffer was added::

   eco: 6 drivers sized up by 10 steps on their extracted wires; 6 limit violations left

The two clock pins over 150 ps at the typical corner in run 008 sat 980 um
(``u_coarse.push_entry[4]``) and 330 um (``u_registers.span_wdata[33]``)
from the tree buffer that drives them, whose own output slew was 0.060 ns::

   0.318    0.060    0.089    9.800 ^ clkbuf_3_7__f_clk_branch_west_net_regs/X (sg13g2_buf_16)
            0.206    0.091    9.891 ^ u_coarse.push_entry[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

Repair after routing
--------------------

::

   eco: routed: slow setup WNS -0.292 ns, TNS -0.499 ns; fast hold WNS -0.097 ns, TNS -1.546 ns
   eco: 5 clock buffers put at far leaf sinks
   eco: 4 SRAM outputs over the capacitance limit buffered: ...
   eco: 6 drivers sized up by 10 steps on their extracted wires; 6 limit violations left
   eco: repair_design added 33 buffers and resized 24 cells
   eco: setup repair added 0 buffers and resized 4 cells
   eco: hold repair added 1244 buffers and resized 0 cells
   eco: antenna round 4: 1 nets violate
   eco: marker round 1: 5 nets in the markers: net1166 net18705 net18700 net1126 net18711
   eco: marker round 2: 5 nets in the markers: net1166 net18705 net18700 net1126 net18711
   eco: after the repair: slow setup WNS 0.047 ns, TNS 0.000 ns; fast hold WNS 0.048 ns, TNS 0.000 ns
   eco: after the repair: slow corner, 0 slew and 0 capacitance violations
   eco: after the repair: typ corner, 0 slew and 0 capacitance violations
   eco: the stage took 108.0 min

The stage took 34 minutes longer than run 008's, since each of three
antenna rounds and two marker rounds ran the router's 40 iterations against
the same 5 markers. The marker rounds did not move them. All five are
Metal5 shorts in the band over ``pair_bank[2].lower``'s pin edge (y 1,250
to 1,256 um). ``net1126`` and ``net1166`` are tie nets of that SRAM's BIST
pins, each joining 8 pins along 600 um of the edge::

   == net1094 9 pins
     pin u_sample_buffer.pair_bank\[2\].lower.sram_macro/A_BIST_BM[8] 196.07 1259.14
     ...
     pin u_sample_buffer.pair_bank\[2\].lower.sram_macro/A_BIST_BM[31] 730.70 1259.14
     pin u_sample_buffer.pair_bank\[2\].lower.sram_macro_1095/L_LO 730.03 1265.56

The tie sharing at placement bins each load by its instance's origin, so
every tied pin of an SRAM falls into one bin; 308 tie nets held 2,384 macro
pins, spanning up to 720 um. Run 010 ties the macro pins again by each pin's
own bin.

Sign-off
--------

Sign-off ran with run 007's pending list, so every item that now passes shows
as "remove the row"::

   sign-off verdict: FAIL
   fail routing:    pending/rules/Short/Metal5 and pending/shorts: nothing fails ... remove the row
   fail antenna:    1 nets break an antenna rule: net25506 on Metal2 at place18573/A (ratio 232.36, at most 200.00)
   fail lvs:        pending/shorts: nothing fails ... remove the row
   fail slack:      pending/setup/func/slow_1p08V_125C: nothing fails ... remove the row
   fail clocks:     pending/slew/*/typ_1p20V_25C: nothing fails ... remove the row
   fail electrical: capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sample_buffer.pair_bank[0].upper.sram_macro/B_DOUT[7] 64.76 fF (at most 64)

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 009
   * - setup ``func`` slow (ns)
     - -0.021
     - +0.047
   * - hold ``func`` fast (ns)
     - +0.060 (repair stage)
     - +0.048
   * - slew over the limit, slow / typical
     - 16 / 6 pins
     - none
   * - clock pins over 150 ps at typical
     - 2 (205.9 ps)
     - none (115.2 ps at most)
   * - capacitance over the limit, slow
     - none
     - 1 SRAM output, 64.76 fF against 64 fF
   * - routing, LVS
     - 1 Metal5 short
     - clean (sign-off's check of the final layout finds none of the router's 5 markers)
   * - antennas
     - none
     - 1 net, ratio 232.36 against 200
   * - DRC
     - 0
     - 0
   * - placed cells
     - not kept
     - 37,747

The capacitance miss is new: ``B_DOUT[7]`` of ``pair_bank[0].upper`` drove
45.4 fF on run 007's route and 64.76 fF after the fresh route, with the same
load 188 um away, so the route detoured. The stage's own report after its
extraction counted no capacitance miss, though a session that reads the
same SPEF gives 64.76 fF on that net as sign-off does; the cause of the
difference was not found. The antenna miss is a new net behind a
``repair_design`` buffer: each antenna round put a diode on it, and the net
still broke the rule on Metal2 at ``place18573/A``.

The project's own checks: the scan shift and the four-state check pass and
their twins fail; the trunk report fails with 39 segments off the rule; the
clock report gives an insertion delay of 3.265 ns and a skew of 0.902 ns
(sign-off's own latency and skew 2.591 and 0.847 ns). With the Liberty
writer's fix the views check passes at ``ring_node_id`` (+0.012 ns), and
fails by 2 ps on the setup figure at ``ring_rst_n`` (+0.052 ns against the
0.05 ns tolerance at the slow corner). Flat timing puts sign-off's driving
cell on the ``ring_clk`` port, which the models leave out, and the reset's
bound ignores the capture clock's latency, so the difference does not cancel.
