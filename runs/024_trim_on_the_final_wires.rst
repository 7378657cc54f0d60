Runs 024 and 025: the trim on the final wires, and the strip spine off the trunk rule
===================================================================================

Both runs take run 023's build folder after detailed routing (its clean
clone of ``c8397c2``), copied to a folder of its own without the sign-off
folder, pulled to a later commit, and run ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from there. The stage keys up to detailed routing
are the same on those commits (the later commits change only
``flow/eco.tcl``, ``flow/eco_clock.tcl``, the settings of the repair after
routing and the documents), so ``make`` went on from the repair after
routing, and the repair's own log lines equal run 023's second pass line
for line (65 lines, but for the stage's time). They are not clean runs: a
clean clone of these commits would repeat the stages before the repair only
as runs 017 and 018, and 019 and 021, repeated each other at 8 threads.

* Run 024: commit ``a932228``, started 07:07: capture registers that the
  window's start would leave behind their read clock pin are raised with it.
* Run 025: commit ``9f915fb``, started 07:29: each read clock pin's
  capture registers are also raised until the worst read path from it
  reaches 0.15 ns (``ECO_READ_SLACK``).

Both meet the clock report's limits, and both fail the project's trunk
report at the new strip spine, which run 021 passed. Neither is a release:
release 1.3 (run 021) stays the release, since it keeps every pass that
these runs lose.

The repair and the trim rounds
------------------------------

.. list-table::
   :header-rows: 1

   * -
     - run 024
     - run 025
   * - repair after routing (13.9 min)
     - setup +0.106 ns, hold +0.035 ns; 4 clock buffers at far leaf sinks;
       491 hold buffers
     - the same lines
   * - round 1, before
     - 1.928 to 2.545 ns, skew 0.617 ns
     - 1.928 to 2.545 ns, skew 0.617 ns
   * - round 1: capture gates raised
     - ``pair_bank[0].upper`` by 0.085 ns, ``pair_bank[1].upper`` by
       0.127 ns (the window's start)
     - ``pair_bank[0].upper`` by 0.100 ns, ``pair_bank[1].lower`` by
       0.058 ns (read slack 0.106 ns), ``pair_bank[1].upper`` by 0.127 ns
   * - round 1: cells, nets routed again
     - 10 added; 2,133 of 36,913 nets (2,107 at SRAM pins and ports, 6
       trunk nets); no clock net outside the round moved
     - 11 added; 2,135 of 36,914 nets (2,107 at SRAM pins and ports, 6
       trunk nets); no clock net outside the round moved
   * - round 1, after
     - 2.026 to 2.545 ns, skew 0.519 ns; setup +0.105 ns, hold +0.046 ns
     - 2.026 to 2.545 ns, skew 0.519 ns; setup +0.133 ns, hold +0.045 ns
   * - round 2
     - skew within the aim, no hold endpoint under 0.02 ns: no change
     - no capture gate raised, no change

Sign-off and the project's checks
---------------------------------

.. image:: 025_layout_final.png

.. list-table::
   :header-rows: 1

   * - figure
     - run 021 (release 1.3)
     - run 024
     - run 025
   * - verdict
     - ``SIGNOFF PASS mte: 29 passed``
     - ``SIGNOFF PASS mte: 29 passed``
     - ``SIGNOFF PASS mte: 29 passed``
   * - clock report: insertion / skew
     - 2.726 / 0.620 ns (fails)
     - 2.545 / 0.519 ns (passes)
     - 2.545 / 0.519 ns (passes)
   * - clock report: earliest / 1% / mean / 99% / latest
     - 2.106 / 2.259 / 2.384 / 2.647 / 2.726 ns
     - 2.026 / 2.058 / 2.214 / 2.427 / 2.545 ns
     - 2.026 / 2.058 / 2.214 / 2.427 / 2.545 ns
   * - earliest and latest sink
     - ``pair_bank[2].upper`` ``B_CLK``; ``u_input.beat_data[34]``
     - ``pair_bank[1].lower.write_data_q[24]``;
       ``u_span_table.even_table.write_data_q[58]``
     - the same sinks as run 024
   * - sign-off's clock latency and skew, ``clk``, slow
     - 2.216 and 0.485 ns
     - 2.059 and 0.484 ns
     - 2.059 and 0.484 ns
   * - setup, ``func``, slow / hold, ``func``, fast
     - +0.121 / +0.040 ns
     - +0.105 / +0.046 ns
     - +0.133 / +0.045 ns
   * - worst sample buffer read path (``make read-paths``)
     - +0.121 ns (``pair_bank[1].upper``)
     - +0.105 ns (``pair_bank[1].lower``)
     - +0.133 ns (``pair_bank[0].upper``)
   * - power, workload, typical (clock)
     - 41.62 mW (22.05 mW)
     - 40.25 mW (20.69 mW)
     - 40.25 mW (20.69 mW)
   * - placed cells
     - 38,557
     - 36,783
     - 36,784
   * - trunk report
     - passes
     - fails: 9 segments off the rule
     - fails: the same 9 segments
   * - scan shift, four-state, views check, each with its twin
     - pass
     - pass
     - pass

The read path figures are ``make read-paths``: run 024's on the database of
its last trim round (the same wires as its final layout, before fill), run
025's on its final database. Run 025's sample buffer read paths are 0.133
to 0.344 ns, the single-port macros' 0.557 to 0.741 ns. In run 024
``pair_bank[1].lower``'s read path keeps +0.105 ns, 0.016 ns under run
021's worst: its capture flop stands far from its pin, behind the repair's
SRAM output buffer and a repeater, 0.464 ns of wire; run 025 raises its
capture registers for it.

The trunk report
----------------

Both runs fail ``make trunk-report`` on the same nine segments, all at the
strip spine that attempt B added (*Run 022: the clock's skew at its causes,
trials*)::

   clk_trunk_turn_west_net      Metal2  34.460 828.140   1.260 um  OFF RULE layer
   clk_trunk_turn_west_net      Metal3  28.700 828.140   5.760 um  OFF RULE layer
   clk_trunk_turn_west_net      Metal3  28.700 827.720   0.420 um  OFF RULE layer
   clk_trunk_turn_west_net      Metal3  25.340 827.720   3.360 um  OFF RULE layer
   clk_trunk_turn_west_net      Metal2  25.340 822.680   1.680 um  OFF RULE layer
   clk_trunk_turn_west_net      Metal2  25.340 824.360   3.360 um  OFF RULE layer
   clk_trunk_strip_spine_net    Metal3  33.020 804.200   1.440 um  OFF RULE layer
   clk_trunk_strip_spine_net    Metal3  33.020 780.680   1.440 um  OFF RULE layer
   clk_trunk_strip_spine_net    Metal3  33.020 1268.720  1.920 um  OFF RULE layer

Two causes, read from the report and the tree stage's log:

* The spine buffer's antenna diode. Its first place, 25 um toward its
  driver, lies over the top sample buffer, where no row is; the legalizer
  moved it to 11.87 um from the buffer's input, in the same global cell
  column, and the router joined the two on Metal2 and Metal3 (the six
  ``clk_trunk_turn_west_net`` segments). The earlier branch buffers all had
  a row at their first place.
* Two trunk runs side by side in the 40 um strip. The run from the west
  turn came down the strip's Metal4 to the spine buffer by the middle
  branch, and the spine ran from there up to the north branch, so for
  466 um both used the same global cell column at double width and
  spacing; the spine lay one track pair off the branch pins, and the router
  reached them and their diodes by Metal3 jogs of 1.44 and 1.92 um, past
  the report's 1 um allowance for a via stack.

Neither is in sign-off's own checks, which all pass. The fix, on the main
line after these runs, puts the spine buffer at the strip's north end, so
that the two runs share no column, and holds a diode only where a row lies
under its place, trying the other directions before leaving it to the
legalizer; its trial is below.

Trial of the fix
----------------

Trial ``tD``: the work tree with the fix, on run 023's placement (the
copied stages up to placement, the same as run 021's), ``make route
NUM_CORES=8`` in a build folder of its own, and ``scripts/trunk_report.tcl``
on its detailed routes before the repair (``5_2_route_pre_eco.odb``). The
tree stage now puts the spine buffer at (30.00, 1526.38) um, and its diode
22.65 um above its input, 3.49 um aside of the input's column. The trunk
report then finds one segment off the rule instead of nine::

   clk_trunk_turn_west_net      Metal3  35.420 1529.120   2.400 um  OFF RULE layer

a Metal3 jog at the spine buffer's input, whose diode's column the trunk's
Metal4 came down in: the same fault as the diodes 4 um aside of their
input's column in run 012 (*Mask-test engine plan*, *Clock trunks*). The
diode had been placed from the spine buffer's first place, and the
legalizer then moved the buffer. The tree stage now places each diode
that stands aside of both its input's column and row again from its
buffer's legal place; on the placed trunk of trial ``tF`` (the same
placement) the spine buffer's diode pin stands 0.13 um aside of the input's
column and 26.08 um from it, and every other diode where it stood in
``tD``. ``tF``'s tree stage ended with a legal placement (setup +0.184 ns,
hold +0.033 ns on placement estimates); it was not routed in this session.
The
trial's global routes read a clock skew of 0.604 ns (insertion 2.728 ns)
against ``tC3``'s 0.493 ns: two ``u_coarse.push_entry`` registers arrive at
2.728 ns behind three fine pads, 0.205 ns after the 99% figure, which the
trim after routing, whose window ends at the latest register, cannot take
off. The trial did not go on to the repair, the trim or sign-off.
