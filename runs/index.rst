Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. The record of a run gives its commit, the tool lines that mattered,
the diagnosis and what followed. Figures are at the slow corner
(``slow_1p08V_125C``) for setup and the fast corner (``fast_1p32V_m40C``) for
hold, with the long-life derates and the specification's uncertainty. Before
the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 10 10 10 10 8 16

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - standard-cell area (um2)
   * - 001
     - ``2acdc02``
     - detailed placement
     - +0.205
     - 0.000
     - -0.289
     - not routed
     - not routed
     - 674,545 placed
   * - 002
     - ``6bfc00b``
     - sign-off logic checks on run 001
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - run 001's
   * - 003
     - ``cf48e50``
     - detailed routing, not converged
     - +0.004 at global route
     - 0.000
     - +0.031
     - 0
     - 206 to 456
     - not measured
   * - 004
     - ``80d0b65``, repair ``e5cadc0``, sign-off ``e4f706b``
     - GDS and the whole sign-off, both modes
     - -0.889 (sign-off)
     - -6.383
     - +0.042 (sign-off)
     - 0
     - 35,526 (sign-off)
     - 831,006 placed, final
   * - 005
     - ``2757510`` and ``6452eaa`` to global route, sign-off ``7eb2813``
     - GDS and the whole sign-off, both modes
     - -0.084 (sign-off)
     - -0.233 (repair stage)
     - +0.034 (sign-off)
     - 0
     - 0 (sign-off)
     - 37,908 cells placed; area not kept
   * - 006
     - ``d81ccf0``, run 005's placement
     - the repair after routing; stopped in the final report when its machine was replaced, before sign-off
     - -0.047 (repair stage)
     - not kept
     - +0.037 (repair stage)
     - 0
     - not checked
     - not kept
   * - 007
     - ``8c78b6b`` (release 1.0)
     - GDS and the whole sign-off, both modes, from a clean clone
     - -0.047 (sign-off)
     - -0.054 (repair stage)
     - +0.037 (sign-off)
     - 0
     - 0 (sign-off; 2 routing shorts)
     - 782,511 placed, final
   * - 008
     - ``3261e5f``, run 007's stages to detailed routing
     - the repair after routing and what follows; see its record
     - -0.021 (repair stage)
     - -0.021 (repair stage)
     - +0.060 (repair stage)
     - 0
     - see its record
     - see its record
   * - 009
     - ``37d091c`` (views ``1ae13ef``), run 007's stages to detailed routing
     - the repair after routing, GDS and the whole sign-off, both modes
     - +0.047 (sign-off)
     - 0.000 (sign-off)
     - +0.048 (sign-off)
     - 0
     - 0 (sign-off)
     - 782,839 placed, final
   * - 010
     - ``3f577f1``, run 007's stages to detailed routing
     - the repair after routing, GDS and the whole sign-off, both modes
     - +0.024 (sign-off)
     - 0.000 (sign-off)
     - +0.026 (sign-off)
     - 0
     - 0 (sign-off)
     - 785,338 placed, final
   * - 011
     - ``c0832eb`` (release 1.1)
     - GDS and the whole sign-off, both modes, from a clean clone; ``SIGNOFF PASS``, also with ``--release``
     - +0.024 (sign-off)
     - 0.000 (sign-off)
     - +0.026 (sign-off)
     - 0
     - 0 (sign-off)
     - 785,352 placed, final
   * - 012
     - work branches on ``c0832eb`` (trials A to E), run 007's placement
     - trials of the clock tree stage; trial C to the final layout without sign-off, the others to global routing or the placed trunk
     - -0.063 (trial C, repair stage)
     - -0.063 (trial C, repair stage)
     - +0.062 (trial C, repair stage)
     - not read
     - not checked
     - not kept
   * - 013
     - ``bd167ba``, clean clone
     - global routing, stopped by ``GRT-0116`` (the tie sharing by pin crowded the span-table channel)
     - +0.097 (clock tree stage, placement estimates)
     - 0.000
     - +0.049 (clock tree stage)
     - 54 (48 on Metal4)
     - not routed
     - not kept
   * - 014
     - ``ab7c45b`` (014a) and ``4fc2224`` (014b), stages to global routing from runs 011 and 012
     - 014a: the whole sign-off but DRC; 014b: the repair after routing, then lost with its machine
     - +0.039 (014a, repair stage)
     - 0.000 (014a, repair stage)
     - +0.001 (014a, repair stage)
     - 0
     - not finished
     - not kept
   * - 015
     - ``4fc2224``, clean clone
     - GDS and the whole sign-off, both modes; ``SIGNOFF FAIL`` on hold at two SRAM pins
     - +0.066 (sign-off)
     - 0.000 (sign-off)
     - -0.004 (sign-off)
     - 0
     - 0 (sign-off)
     - 806,394 (38,978 placed, final)
   * - 016
     - ``491fbfb`` (a work commit on ``4fc2224``: clock gates at their registers), clean clone
     - GDS and the whole sign-off, both modes; ``SIGNOFF PASS``; clock report fails on skew (0.706 ns)
     - +0.085 (sign-off)
     - 0.000 (sign-off)
     - +0.053 (sign-off)
     - 0
     - 0 (sign-off)
     - 774,406 (37,350 placed, final)
   * - 017
     - ``e93c82c``, clean clone
     - GDS and the whole sign-off, both modes; ``SIGNOFF PASS``; clock report fails on insertion delay (3.020 ns)
     - +0.067 (sign-off)
     - 0.000 (sign-off)
     - +0.071 (sign-off)
     - 0
     - 0 (sign-off)
     - 806,421 (38,981 placed, final)
   * - 018
     - ``97e3fa6`` (release 1.2), clean clone
     - GDS and the whole sign-off, both modes; ``SIGNOFF PASS``, also with ``--release``; clock report fails on insertion delay (3.020 ns); repeats run 017
     - +0.067 (sign-off)
     - 0.000 (sign-off)
     - +0.071 (sign-off)
     - 0
     - 0 (sign-off)
     - 806,421 (38,981 placed, final)
   * - 019
     - ``9b6a1de``, clean clone; then the repairs of ``c3340a0`` and ``a09625c`` on its routed database
     - GDS; sign-off stopped after its first checks (three Metal5 shorts, slew at the west strip's leaf buffers, clock report 2.716 ns and 0.696 ns)
     - +0.108 (repair stage)
     - 0.000 (repair stage)
     - +0.025 (repair stage)
     - 0
     - 3 Metal5 shorts (repair stage)
     - not read
   * - 020
     - ``c3340a0``, clean clone
     - detailed routing, stopped after 42 s; superseded by ``a09625c``
     - +0.027 (global route)
     - 0.000
     - +0.015 (global route)
     - 0
     - not routed
     - not kept
   * - 021
     - ``a09625c`` (release 1.3), clean clone
     - GDS and the whole sign-off, both modes; ``SIGNOFF PASS``, also with ``--release``; clock report fails on skew (0.620 ns); final layout equals the preview on run 019's routes
     - +0.121 (sign-off)
     - 0.000 (sign-off)
     - +0.040 (sign-off)
     - 0
     - 0 (sign-off)
     - 771,762 (38,557 placed, final)
   * - 022
     - work tree between ``a09625c`` and ``c8397c2``: trials ``tC``, ``tC2``, ``tC3`` on run 021's placement, and tests of the trim round on run 021's routed database
     - global routing (trials); the trim round (tests)
     - +0.179 (``tC3``, global route)
     - 0.000
     - -0.057 (``tC3``, global route)
     - 0
     - not routed
     - not read
   * - 023
     - ``c8397c2``, clean clone; its repair stage again on ``a5e6fb7``
     - GDS and sign-off of the second pass; the first trim round showed the read clock pins' lost lead (fixed in ``a932228``)
     - +0.041 (repair stage)
     - 0.000 (repair stage)
     - +0.046 (repair stage)
     - 0
     - see run 024's record
     - see run 024's record
   * - 024
     - ``a932228``, on run 023's routed database (the repair stage onward)
     - GDS and the whole sign-off, both modes; ``SIGNOFF PASS``; clock report passes (2.545 ns, 0.519 ns); trunk report fails (9 segments at the strip spine)
     - +0.105 (sign-off)
     - 0.000 (sign-off)
     - +0.046 (sign-off)
     - 0
     - 0 (sign-off)
     - 755,202 (36,783 placed, final)
   * - 025
     - ``9f915fb``, on run 023's routed database (the repair stage onward)
     - GDS and the whole sign-off, both modes; ``SIGNOFF PASS``; clock report passes (2.545 ns, 0.519 ns); trunk report fails (the same 9 segments); not a release
     - +0.133 (sign-off)
     - 0.000 (sign-off)
     - +0.045 (sign-off)
     - 0
     - 0 (sign-off)
     - 755,210 (36,784 placed, final)
   * - 026
     - work tree of the strip spine's fix (``flow/trunk.tcl`` of the main line after run 025), trial ``tD`` on run 023's placement
     - detailed routing; trunk report on its routes: 1 segment off the rule (against 9); global routes 2.728 ns, 0.604 ns
     - +0.219 (global route)
     - 0.000
     - -0.061 (global route)
     - 0
     - not read
     - not read
   * - 027
     - work tree of the diodes placed again from their buffers' legal places (``flow/trunk.tcl`` of the main line after run 026), trial ``tF`` on run 023's placement
     - tree stage: legal placement, the spine buffer's diode 0.13 um aside of its input's column
     - +0.184 (tree stage, placement estimates)
     - 0.000
     - +0.033 (tree stage)
     - not routed
     - not routed
     - not read
   * - 028
     - ``9e9f5ef``, clean clone
     - GDS and the whole sign-off: ``SIGNOFF FAIL`` on slack after the trim rounds; trunk report 1 segment off the rule (the trim round's route); clock report 2.584 / 0.565 ns
     - -0.019 (sign-off)
     - -0.019
     - -0.024 (sign-off)
     - 0
     - 0 markers (sign-off)
     - 36,855 placed, final
   * - 029
     - work tree of ``5b51978``, first trim round on run 028's repaired database (a copy of its build folder)
     - one trim round: late tail down, trim within setup slack, hold cells after it, trunk round; skew 0.486 ns
     - +0.125 (round, extracted)
     - 0.000
     - +0.011 (round, extracted)
     - 0
     - no marker in the round
     - not read
   * - 030
     - ``5b51978``, on run 028's routed database (the repair stage onward)
     - GDS and the whole sign-off: ``SIGNOFF PASS mte: 29 passed``; every own check passes
     - +0.130 (sign-off)
     - 0.000
     - +0.023 (sign-off)
     - 0
     - 0 markers (sign-off)
     - 36,808 placed, final
   * - 031
     - ``5b51978``, clean clone
     - GDS and the whole sign-off: ``SIGNOFF PASS mte: 29 passed``; every own check passes; release 1.4
     - +0.130 (sign-off)
     - 0.000
     - +0.023 (sign-off)
     - 0
     - 0 markers (sign-off)
     - 36,808 placed, final
   * - 032
     - ``c276f9f`` clean clone (release 1.4), ECO 1 from ``6c04c2a``
     - ECO 1 on release 1.4's rebuilt database (byte for byte run 031's),
       trials a to d to GDS; ``mte_eco1`` sign-off fails on setup and two
       slew pins of the new judgement; every own check passes
     - -0.125 (sign-off, ECO 1)
     - -0.125
     - +0.023
     - 0
     - 0 (sign-off routing)
     - 37,982 placed, final
   * - 033
     - ``6c04c2a`` clean clone, then ``f97ee08`` (release 1.4); ECO 1 from ``ded184f``
     - release 1.4 rebuilt byte for byte, sign-off PASS (29; 30 with
       ``--release``) and every own check; ECO 1's fourth attempt
       (long-net buffers) to GDS in a second build, own checks pass
     - +0.130 (release 1.4); +0.126 (ECO 1, flow extraction)
     - 0.000
     - +0.023; +0.025
     - 0
     - 0 (sign-off, release 1.4)
     - 36,808 and 38,013 placed, final
   * - 034
     - ``fa8fd4a`` clean clone (release 1.4); ECO 2 from ``3d42c8a``,
       signed off on ``e8335a9``
     - release 1.4 rebuilt byte for byte; ECO 2 to GDS, sign-off PASS (30), own checks pass
     - +0.124 (sign-off, ECO 2)
     - 0.000
     - +0.023
     - 0
     - 0 (sign-off routing, ECO 2)
     - 36,810 placed, final
   * - 035
     - ``c9b35f1`` clean clone, release 1.4's stages from run 034; ECO 1's
       sign-off again on ``bad9a51``
     - ECO 1 with ECO 2 and ECO 2 to GDS; one ``make signoff`` of all
       three lists: release 1.4 PASS (29), ECO 2 PASS (30), ECO 1 failed one
       frozen exception, then ECO 1 PASS (30) on ``bad9a51``; every own check passes
     - +0.124 (sign-off, both ECOs)
     - 0.000
     - +0.025 (ECO 1), +0.023 (ECO 2)
     - 0
     - 0 (sign-off)
     - 38,012 (ECO 1) and 36,810 (ECO 2) placed, final

Releases
--------

Each release is the commit of a clean run through every stage and the
whole sign-off. The verdict is the sign-off command's on that run, and the
open misses are those of the requirements, from the sign-off and the
project's own reports on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 34 40

   * - release
     - commit
     - run
     - verdict
     - open misses
   * - 1.0
     - ``8c78b6b``
     - 007
     - ``SIGNOFF FAIL mte (not signed off): 24 passed; failed: routing, lvs,
       clocks; open: slack, electrical``
     - setup -0.047 ns; 2 Metal5 shorts and an LVS short; 3 clock pins over
       150 ps (210.3 ps); slew on 17 pins at slow and 6 at typical, and
       capacitance on 5 SRAM outputs; clock report 3.275 ns and 0.914 ns;
       trunk report 39 segments off the rule; views check at the slow and
       typical corners (``ring_node_id`` hold)
   * - 1.1
     - ``c0832eb``
     - 011
     - ``SIGNOFF PASS mte: 29 passed``; with ``--release``
       ``SIGNOFF PASS mte: 30 passed``
     - clock report 3.253 ns and 0.898 ns; trunk report 38 segments off the
       rule
   * - 1.2
     - ``97e3fa6``
     - 018
     - ``SIGNOFF PASS mte: 29 passed``; with ``--release``
       ``SIGNOFF PASS mte: 30 passed``
     - clock report insertion delay 3.020 ns against 3.0 ns
   * - 1.3
     - ``a09625c``
     - 021
     - ``SIGNOFF PASS mte: 29 passed``; with ``--release``
       ``SIGNOFF PASS mte: 30 passed``
     - clock report skew 0.620 ns against 0.6 ns
   * - 1.4
     - ``5b51978``
     - 031
     - ``SIGNOFF PASS mte: 29 passed``; with ``--release``
       ``SIGNOFF PASS mte: 30 passed``
     - none
