Run 035: ECO 1 with ECO 2, and the three configurations in one sign-off
=========================================================================

Run 035 built ECO 1 with ECO 2 to GDS for the first time, built ECO 2 again,
and ran the step lists of release 1.4, ECO 1 and ECO 2 side by side in one
``make signoff``. Release 1.4 and ECO 2 passed at once. ECO 1 failed one
item of its frozen check, on an exception that matched no change, and its
whole list passed after ``bad9a51`` took the exception out. Every figure of
that second sign-off equals the first's.

How it ran
----------

* A clean clone of ``c9b35f1``. Its build folder took run 034's release 1.4
  stages (``build/flow``), whose stamps match the committed scripts, so
  ``make -n finish`` had nothing to do. ``6_final.odb``, ``6_final.v`` and
  ``4_1_cts.odb`` have the SHA-1 prefixes ``6c467f66``, ``b683c4c4`` and
  ``e6c6f25e``, as in runs 031 to 034. ECO 1's and ECO 2's folders started
  empty.
* From 23:45, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` (all
  three lists). ECO 2 was built by 00:06 and ECO 1 by 01:18 (93 minutes:
  the edit 44.8, repair rounds of 24.5 and 12.1 minutes, a third round that
  changed nothing, then fill, extraction and GDS). Up to 24 threads ran on
  15 cores while the three lists overlapped.
* The run ended at 02:24 with ``signoff: 41 passed, 1 failed``, the one
  being ``eco1-signoff-full``.
* ``bad9a51`` changes only ``signoff/mte_eco1.toml``, which no stage key
  reads, so ``make -n eco1 eco2 finish`` again had nothing to do. From 02:28,
  ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record SIGNOFF_CONFIGS=eco1``
  ran ECO 1's whole list once more on the same layout.

The ECO 2 layout is byte for byte run 034's (``6_final.odb`` ``8203acf9``,
``6_final.v`` ``6ad7b8f4``), and its sign-off and own-check figures equal
run 034's.

ECO 1's edit with ECO 2
-----------------------

.. code-block:: text

   eco1: 872 logic cells and 173 tap buffers added
   eco1: 17 cells removed: {u_result.record_violated$_DFFE_PN0P_} place18736 _37535_ ...
   eco2: _27464_/A reads run, now run_kept
   eco2: _27468_/A1 reads _18166_, now run_stopped
   eco1: ECO 2 made eco2_run_kept eco2_run_stopped
   eco1: 1176 cells added, 17 removed
   eco1: 3562 nets routed again of 38071
   eco: after the change: slow setup WNS -0.540 ns, TNS -0.540 ns; fast hold WNS 0.023 ns, TNS 0.000 ns
   eco1_repair: round 1: 31 buffers on long new nets
   eco: repair round 1, after: slow setup WNS 0.126 ns, TNS 0.000 ns; fast hold WNS 0.020 ns, TNS 0.000 ns
   eco1_repair: round 2: 2 new cells sized up, 1 delay cell
   eco: repair round 2, after: slow setup WNS 0.124 ns, TNS 0.000 ns; fast hold WNS 0.025 ns, TNS 0.000 ns
   eco1_repair: round 3 changed nothing

ECO 2's search found the same two pins as on release 1.4, since ECO 1's
edit leaves ``in_ready``'s cone alone. The repair rounds behaved as in
run 033 (29 long-net buffers there, 31 here).

The frozen check's exception
----------------------------

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 331 s
           fail listed: 1 frozen.except names that match no change: eco2_*
   SIGNOFF FAIL mte_eco1 (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

The exception ``eco2_*`` had been added for ECO 2's two gates. They are added
cells, which the goals count, and change no kept property, so the exception
matched nothing, the same fault that ``e8335a9`` mended in ECO 2's own
configuration. ``bad9a51`` takes it out, and ``signoff run
signoff/mte_eco1.toml --only frozen`` then passed 7 of 7 items on the same
layout. Every other item of the first sign-off passed.

.. image:: 035_eco1_layout_final.png
   :width: 600

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mte_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mte_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release 1.4
     - ECO 2
     - ECO 1 alone (run 033)
     - ECO 1 with ECO 2
   * - setup, slow corner
     - +0.130 ns
     - +0.124 ns
     - +0.126 ns
     - +0.124 ns
   * - hold, fast corner
     - +0.023 ns
     - +0.023 ns
     - +0.025 ns
     - +0.025 ns
   * - sign-off clock latency and skew
     - 2.047 / 0.421 ns
     - 2.047 / 0.422 ns
     - 2.070 / 0.422 ns
     - 2.068 / 0.431 ns
   * - workload power
     - 40.38 mW
     - 40.38 mW
     - 40.95 mW
     - 40.96 mW
   * - cells added / removed / moved
     - (start)
     - 2 / 0 / 0
     - 1,205 / 17 / 0
     - 1,209 / 17 / 0 (at most 1,264)
   * - nets routed again (frozen check)
     - (start)
     - 284
     - 2,645
     - 2,635
   * - placed cells
     - 36,808
     - 36,810
     - 38,013
     - 38,012
   * - coverage, lines / branches
     - 99.66% / 97.76%
     - 100% / 98.08%
     - 99.66% / 97.79%
     - 100% / 98.10%
   * - mutants, all / control
     - 96.67% / 100%
     - 96.67% / 100%
     - 100% / 100%
     - 100% / 100%

Routing markers and DRC are 0, LVS is clean, and IR drop is 0.123% on the
worse rail for all three.

Own checks
----------

Every own check passed on each layout, and every twin failed as it must.
The first run's lists passed 14 of 14 steps for release 1.4 and for ECO 2
and 13 of 14 for ECO 1, and ECO 1's second list ended with ``signoff: 14
passed, 0 failed``, with the same own-check figures as its first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check on ECO 1 with ECO 2
     - result
   * - clock report
     - PASS, 2.453 ns insertion (latest ``u_coarse.push_entry[59]``),
       0.494 ns skew (earliest 1.958 ns at ``pair_bank[0].lower``
       ``A_CLK``)
   * - trunk report
     - PASS
   * - scan shift
     - PASS, all ten chains at their listed lengths (chain 3 787 flops,
       6,723 flops in all); the twin fails on chain 4 alone
   * - four-state check (patched RTL)
     - PASS
   * - views and views check
     - VIEWS PASS; the bad pin, corner and drive copies each fail
   * - cell census
     - 38,012 placed (logic 24,958)

Release 1.4's clock report gave 2.442 ns and 0.485 ns, and ECO 2's the same.

The test after the run
----------------------

``2e78a96`` adds a plain stop and a repeat after a ring reset to the
``abort_boundary`` test. It changes only the test patches, so the layouts
above stand, but the patch keys of both ECOs change and ``make`` would build
them again. On the layouts of this run, with the new patches:

.. code-block:: text

   signoff run signoff/mte_eco2.toml --only lock,design,bench,gatesim,coverage,mutants -j 4
   PASS  bench        16 of 16 items passed, 321 s
   PASS  coverage     3 of 3 items passed, 329 s
   PASS  gatesim      24 of 24 items passed, 458 s
   PASS  mutants      2 of 2 items passed, 613 s

   signoff run signoff/mte_eco1.toml --only lock,design,bench,gatesim,coverage,mutants -j 4
   PASS  coverage     3 of 3 items passed, 443 s
   PASS  bench        16 of 16 items passed, 449 s
   PASS  gatesim      24 of 24 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 737 s

Coverage and mutants keep their figures: 100% of lines and 98.08% of
branches with 29 of 30 and 20 of 20 mutants for ECO 2 (the survivor is
still the lost reset of ``u_counter_bank.banks[0].update_valid``), and
100% and 98.10% with 30 of 30 and 20 of 20 for ECO 1.

``make eco2-bench-bad`` on ``2e78a96`` fails release 1.4's RTL as it must,
and its first failure is now the stop's:

.. code-block:: text

   fail run/test=abort_boundary: BENCH FAIL 1434155.8 ns: in_ready high while the engine is stopped at a record boundary, after: mte_tb: kept boundary, stop 0 clocks after the last beat
   eco2-bench-bad: PASS, abort_boundary failed on release 1.4's RTL, as it must

What is left
------------

* The layouts were built on ``c9b35f1``. The test change of ``2e78a96``
  was run on them for the bench, gate-level, coverage and mutant checks, but
  ``make signoff`` on ``2e78a96`` would build both ECOs again, and that run
  has not been made.
* Release 1.4's stages came from run 034's build folder, not from an empty
  one, so this run did not rebuild release 1.4.
