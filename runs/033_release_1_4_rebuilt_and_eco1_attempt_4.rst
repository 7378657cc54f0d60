Run 033: release 1.4 rebuilt, and ECO 1's fourth attempt
=========================================================

Run 033 was meant as the clean run of ECO 1 on release 1.4: ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean clone, building release 1.4
and the ECO and signing off both. Release 1.4's part ran through; the ECO's
stopped on a script error in its first repair round, and its layout comes
from a second build in the same clone with the error mended, which is not a
clean run.

How it ran
----------

* A clean clone of ``6c04c2a`` on an empty build folder ran ``make finish
  NUM_CORES=8`` from 00:48 to 04:01 (191 minutes; CI's run of ``.ci/run``
  and the ECO's synthesis shared the machine for the first hour).
* Near the end of that build the clone was moved on to ``f97ee08``, whose
  changes since ``6c04c2a`` are the ECO's repair script, the ECO's part of the Makefile,
  ``make signoff`` running release 1.4's steps and the ECO's side by side,
  documents and ``signoff/pending``. No input of release 1.4's stages
  changed, so every stage stamp stood, and ``make signoff NUM_CORES=8
  SIGNOFF_FLAGS=--record`` ran from 04:01.
* The ECO's first repair round stopped at 04:43 on ``key
  "eco1_long_1_28_25682" not known in dictionary``: the round looked up its
  own new buffers among the cells that it had sized. The ECO stage failed,
  so ``eco1-signoff-full`` failed, and the next step,
  ``eco1-scan-shift``, began to build the ECO again from its start.
* ``ded184f`` mends the lookup. It was pulled into the clone at 05:05, while
  that second build was still in its edit, so its repair rounds ran the
  mended script. The loop of the ECO's steps was stopped after that step,
  since each later step would have built the ECO once more under the new
  stage key. ``make signoff`` ended with ``signoff: 14 passed, 1 failed``:
  release 1.4's 14 steps, and the ECO's sign-off.

Release 1.4
-----------

``6_final.odb``, ``6_final.v`` and ``4_1_cts.odb`` have the SHA-1 prefixes
``6c467f66``, ``b683c4c4`` and ``e6c6f25e``, as in runs 031 and 032, so
release 1.4 rebuilds byte for byte from its frozen files a third time.

.. code-block:: text

   SIGNOFF PASS mte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3142 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The figures equal run 031's: setup +0.130 ns at ``slow_1p08V_125C``, hold
+0.023 ns at ``fast_1p32V_m40C``, sign-off clock latency 2.047 ns and skew
0.421 ns, 40.38 mW on the workload (clock 20.82 mW), IR drop 0.123%
(1.48 mV) on ``VDD`` and 0.092% (1.10 mV) on ``VSS``, 36,808 placed cells,
no router or DRC violation. ``runs/signoff.csv`` came out unchanged. The
project's own checks passed, each twin failing: scan shift of all ten
chains (727 and 728 flops, 116 on ``ring_clk``; the twin failed on chain 4
alone), four-state check, trunk report, clock report (2.442 ns, 0.485 ns),
views and views check (largest differences from flat timing: inputs 0.004,
0.003 and 0.003 ns above, outputs 0.007, 0.005 and 0.009 ns, at the slow,
typical and fast corners), and the cell census. *Mask-test engine
integration* now reads every figure from this run.

``signoff run signoff/mte.toml --release --out build/signoff/release_mte -j
4`` on the same build gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1332 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mte: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO 1, fourth attempt: buffers on the judgement's long nets
-----------------------------------------------------------

Run 032 left the judgement 0.125 ns short after two sizing rounds. Its worst
path ran from ``u_result.total_above[11]`` through 14 gates, and three of
them, at minimum or near-minimum drive, drove wires of 0.028 to 0.053 pF with
slews of 0.78 to 1.00 ns at the slow corner (an ``sg13g2_a221oi_1``, which
has no larger size, 0.86 ns into 0.048 pF). ``repair_timing`` could not
buffer these nets (RSZ-0075). The fourth attempt (``5f7b535``, with the
lookup mended in ``ded184f``) puts an ``sg13g2_buf_4`` at the driver's pin
of every new logic net whose driver's slew is over 0.5 ns on a path with
less than 0.2 ns of setup slack, ahead of each repair round's sizing, and
runs up to three rounds.

The edit is run 032's: 1,174 cells added, 17 removed, 3,557 nets routed
again, and after its route setup -0.479 ns with 28 slew misses at the slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - round
     - change
     - after the round's route and extraction
   * - 1
     - 29 buffers at drivers with slews of 0.50 to 1.00 ns; 13 new cells
       sized up (3 judgement gates, 3 tap buffers, 7 ``ALLOW`` flops);
       2,215 nets routed again; one antenna repaired
     - setup +0.126 ns, hold +0.020 ns, 20 slew misses at the slow corner
   * - 2
     - no buffer; 3 ``ALLOW`` flops sized up; 1 delay cell
     - setup +0.126 ns, hold +0.025 ns, no slew or capacitance miss at any
       corner
   * - 3
     - nothing to change, so the rounds ended
     -

Inside round 1, the timer read -1.401 ns right after the buffers went in
and -0.682 ns after the sizing. These figures were wrong: a net that keeps
its extracted parasitics while its driver changes keeps the old driver pin
in its parasitic network, so the timer still loaded each buffered gate with
the whole wire (0.048 pF at the ``sg13g2_a221oi_1``) and let the buffer
drive only its pins. A session on the edit's database showed it on that one
net: the gate's delay stayed at 0.862 ns with the buffer in. Each round's
figures after its route come from a new extraction and are the ones above.

The rounds added 29 buffers and 1 delay cell to the edit's 1,174 cells and
sized 16 new cells. The second build's stage stamps carried the key of the
Makefile that started it, before ``ded184f``; since every round of that
build ran ``ded184f``'s script, the stamps were renamed to the keys of
``ded184f`` so that the later steps took the layout as built, and those
steps ran by hand in the clone: ``eco1-signoff-full`` with ``--record``,
then the ECO's own checks.

The project's own checks on the ECO's final layout, each twin failing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.4 (run 033)
     - ECO 1, fourth attempt (run 033)
   * - clock report, insertion and skew (ns)
     - 2.442, 0.485
     - 2.449, 0.491 (latest ``u_refetch.stage_hit[5]``)
   * - trunk report
     - PASS
     - PASS
   * - scan shift, chain 3 length
     - PASS, 728
     - PASS, 787
   * - four-state check
     - PASS
     - PASS (patched RTL)
   * - placed cells (cell census)
     - 36,808
     - 38,013 (logic 24,954, diodes 218)

.. image:: 033_eco1_layout_final.png
   :width: 600

Sign-off of the ECO
-------------------

``signoff run signoff/mte_eco1.toml --out build/signoff/eco1_full -j 8
--record`` on that layout, from 06:08:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 320 s
   PASS  electrical   19 of 19 items passed, 360 s
   PASS  slack        39 of 39 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  lvs          11 of 11 items passed, 1192 s
   PASS  drc          3 of 3 items passed, 3309 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mte_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup is +0.126 ns at ``slow_1p08V_125C`` in ``func`` (+1.550 ns in
``shift``), hold +0.025 ns at ``fast_1p32V_m40C``, sign-off clock latency
2.070 ns and skew 0.422 ns, 40.95 mW on the workload, IR drop 0.124%
(1.49 mV), no router or DRC violation. The frozen check counts 1,205 cells
added (at most 1,274), 17 removed (all listed), none moved or resized, and
2,645 nets routed again. ``make eco1-views`` wrote the ECO's views and
``make eco1-views-check`` passed on them.

``signoff run signoff/mte_eco1.toml --release --out
build/signoff/release_eco1 -j 8`` on the same layout gave ``SIGNOFF PASS
mte_eco1: 31 passed; not applicable: rebuilt, levels, faults``, its
``record`` check passing on the rows that the run before had written.

So the fourth attempt meets every target of the ECO. It is not a clean run:
the layout comes from the second build described above, in a clone moved on
twice and with stage stamps renamed. Release 1.5 therefore waits for one
clean ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` of ``ded184f`` or
later, with ``--release`` on both configurations.
