Run 023: clean run of c8397c2, and what its repair stage showed
==============================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``c8397c2`` (the three attempts of *Run 022: the clock's skew at its
causes, trials*) on an empty build folder, started at 05:19. Its stages up
to detailed routing are the base of runs 024 and 025 (*Runs 024 and 025:
the trim on the final wires, and the strip spine off the trunk rule*).
Its repair stage ran twice, on two later commits, and showed two faults of
the new trim rounds, fixed in commits ``a5e6fb7`` and ``a932228``.

Stages to detailed routing
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - about 8 min
     - ``1_synth.odb`` ``294a1560``, ``3_place.odb`` ``b4efdc74`` (both as
       in runs 018 and 021)
   * - clock tree
     - 21.7 min
     - ``4_1_cts.odb`` ``72f68d42``; window 2.221 to 2.561 ns from
       ``u_refetch.queue.entry[20].gate``; ten read clock pins on their
       capture gates' buffers
   * - global routing
     - 5.5 min
     - ``5_1_grt.odb`` ``fd1a3f99``; setup +0.179 ns, hold -0.057 ns, the
       figures of trial ``tC3``
   * - detailed routing
     - 27.0 min
     - ``5_2_route_pre_eco.odb`` ``03f5958d``

The clock report on the detailed routes, before the repair (the database
copied out of the build folder, ``scripts/clock_report.tcl`` with the
global-route constraints): insertion 2.562 ns, skew 0.603 ns; earliest the
read clock pins of ``pair_bank[0].lower``, ``pair_bank[1].upper`` and
``pair_bank[0].upper`` at 1.959 to 1.994 ns, then ``u_minmax.stage1_high``
registers at 2.014 ns; latest ``u_counter_bank.count_rdata`` and
``u_span_table.even_table.write_data_q`` registers at 2.560 to 2.562 ns;
1% and 99% of the sinks by 2.062 and 2.434 ns. The spread grew from 0.493
ns on global routes, and the whole clock came about 0.05 ns earlier.

First pass of the repair stage (``c8397c2``)
-------------------------------------------

The repair after routing took 14 minutes. The first trim round then
stopped at once: it reads the name of the repair's last extraction from
``5_2_route_spef.txt``, which the repair no longer wrote (the lines went in
the same edit that moved the hold cells to the rounds, and the tests of the
round on run 021's database had named it by hand). The database of the
repair stood, as designed, and fill and the final report followed.

While the repair ran, commit ``f40245f`` (the read clock pins' floor at the
window's start, below) was pulled into the clone. It changes the repair
stage's key, so the sign-off step's own ``make`` ran the repair stage again;
that run was stopped by hand, the missing lines went back in
(``a5e6fb7``), and the run went on from the repair stage in the same build
folder at 06:46.

Second pass (``a5e6fb7``)
-------------------------

From the logs ``5_2_eco.log`` and ``5_2_eco_clock_1.log``::

   eco: routed: slow setup WNS 0.086 ns, TNS 0.000 ns; fast hold WNS -0.069 ns, TNS -0.366 ns
   eco: 4 clock buffers put at far leaf sinks
   eco: hold repair added 491 buffers and resized 0 cells
   eco: after the repair: slow setup WNS 0.106 ns, TNS 0.000 ns; fast hold WNS 0.035 ns, TNS 0.000 ns
   eco: the stage took 15.1 min
   eco_clock: round 1, before: clk sinks 1.928 to 2.545 ns, skew 0.617 ns, 1% and 99% by 2.038 and 2.430 ns
   eco_clock: round 1 added 8 cells and removed 0; 2129 nets routed again of 36911, 2107 of them at SRAM pins and ports and 6 trunk nets
   eco_clock: round 1: 2108 clock nets outside the round, 0 of them rerouted by the router
   eco: round 1, after: slow setup WNS 0.041 ns, TNS 0.000 ns; fast hold WNS 0.046 ns, TNS 0.000 ns
   eco_clock: round 1, after: clk sinks 2.018 to 2.545 ns, skew 0.527 ns, 1% and 99% by 2.053 and 2.427 ns
   eco_clock: round 1 took 4.4 min

The repair's route of every net left the spread at 0.617 ns (against 0.603
before the repair), with three read clock pins first. The first round put 8
cells in, routed 2,129 nets of 36,911 again, and took the skew to 0.527 ns;
no clock net outside the round was moved by the router. Against run 021's
repair (1,139 cells, every clock net routed again, 10.8 min) the trim is
now a tenth of the work in cells and takes 4.4 minutes.

Setup fell to +0.041 ns. ``make read-paths`` on the round's database gives
the read slacks: ``pair_bank[0].upper`` 0.041 ns, ``pair_bank[1].upper``
0.103 ns, ``pair_bank[1].lower`` 0.105 ns, the other three sample buffers
0.151 to 0.339 ns, the single-port macros 0.556 to 0.742 ns. On the worst,
the trim had moved the read clock pin 0.114 ns later, up to the window's
start, while its capture registers stood just after the start, so the pin
lost its lead: launch 2.072 ns at ``B_CLK``, capture about 2.06 ns late,
0.449 ns of wire through the repair's SRAM output buffer and a repeater to
the flop, and 0.177 ns of common-path credit (the paths now part at
``clk_local_4``, against 0.104 ns in run 021). Commit ``a932228`` raises the
capture registers with their pin instead (*Mask-test engine plan*, *Repair
after routing*), and run 024 repeats the repair stage with it.

The second pass went on through fill and sign-off in this build folder:
``SIGNOFF PASS mte: 29 passed``; clock report insertion 2.545 ns and skew
0.527 ns (passes); the scan shift, four-state and views checks pass with
their twins failing; the trunk report fails on the nine segments at the
strip spine that *Runs 024 and 025* describe.
