Run 034: release 1.4 rebuilt, and ECO 2
=======================================

Run 034 rebuilt release 1.4 from a clean clone and made ECO 2 (``in_ready``
falls at the edge that clears ``RUN``; *Mask-test engine ECO 2: in_ready
after an abort*) on its final database, then signed ECO 2 off. ECO 1, which
now takes ECO 2 too, was started beside it and stopped; its build with ECO 2
has not reached GDS.

How it ran
----------

* A clean clone of ``fa8fd4a`` on an empty build folder ran ``make finish
  NUM_CORES=8`` from 16:26 to 20:13 (227 minutes). Mutants, the ECOs'
  synthesis and the trial below shared the machine.
* ``6_final.odb``, ``6_final.v`` and ``4_1_cts.odb`` have the SHA-1
  prefixes ``6c467f66``, ``b683c4c4`` and ``e6c6f25e``, as in runs 031 to
  033, so release 1.4 rebuilt byte for byte a fourth time. Its sign-off was
  not run again: run 033's stands for this layout.
* At 20:00 the clone was moved on to ``ca77fd5`` (no input of release 1.4's
  stages changed) and ``make eco2-synth eco1-synth eco1-logic`` ran beside
  the end of the build.
* From 20:14, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
  SIGNOFF_CONFIGS="eco2 eco1"`` built both ECOs. ECO 2's sign-off stopped on
  the names of its two new nets (below). The run was stopped at 20:41, ECO 1
  in its edit, and ``3d42c8a`` renamed the nets.
* From 20:42, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
  SIGNOFF_CONFIGS=eco2`` on ``3d42c8a`` made ECO 2 again and ran its
  sign-off and own checks. ECO 1 was left out, since its build (about
  90 minutes) and sign-off (about 60) did not fit the time left.

Trial on the routed database
----------------------------

Before the release's repair after routing had ended, ECO 2's script ran on a
copy of ``5_2_route_pre_eco.odb`` at four threads. It found the same two
pins as on the final database and routed 1,823 nets again; the router still
had 10 violations after the antenna round on that unrepaired database when
the trial was stopped at 19:50 to free the cores. It showed only that the
edit's search and rewiring work on a routed database.

The edit
--------

On release 1.4's final database the script found two pins of ``in_ready``'s
cone that read ``RUN``:

.. code-block:: text

   eco2: _27464_/A reads run, now run_kept
   eco2: _27468_/A1 reads _18166_, now run_stopped
   eco2: 0 new cells sized up by 0 steps; 0 new and 0 start nets still over a limit
   eco2: 2 cells added
   eco2: 2119 nets routed again of 36912
   eco2: antenna round 1: 0 nets violate
   eco2: marker round 1: 0 nets in the markers:
   eco: after the change: slow setup WNS 0.124 ns, TNS 0.000 ns; fast hold WNS 0.023 ns, TNS 0.000 ns

``_27464_`` is the NOR of the drop term, and ``_27468_`` the last gate
before ``in_ready``'s D pin, which read ``RUN`` through an inverter that
also serves other logic. Both now read the new gates beside the ``RUN``
flop, and every cell between them and ``in_ready`` serves ``in_ready`` alone.

First sign-off: a net named as its cell
---------------------------------------

The first build named each new net as its driver cell. Sign-off's frozen
check then could not read the final netlist, and the parasitics check found
the two nets without parasitics:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 256 s
           error run: yosys exited with 1: .../final.v:100384: ERROR: Cannot add cell `\eco2_run_kept' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 280 s
           fail slow_1p08V_125C: 2 of 36710 loaded nets have no or partial parasitics (unrouted or open?): eco2_run_kept, eco2_run_stopped

``3d42c8a`` names the nets ``eco2_run_kept_net`` and
``eco2_run_stopped_net``, as ECO 1 names its own.

The second build
----------------

The build on ``3d42c8a`` made the same edit, with the same figures as above.
The new gates stand beside the ``RUN`` flop, about 60 and 90 um from the two
rewired gates and 100 um from ``in_ready``:

.. code-block:: text

   eco2_run_kept     sg13g2_and2_1     1244.2  808.9
   eco2_run_stopped  sg13g2_nand2_1    1244.2  797.6
   u_registers.run   sg13g2_sdfrbpq_1  1244.2  805.1
   _27464_           sg13g2_nor2_1     1182.7  805.1
   _27468_           sg13g2_o21ai_1    1155.4  801.4
   u_input.in_ready  sg13g2_sdfrbpq_2  1144.8  797.6

The first sign-off on that layout failed one item of the frozen check, the
exception ``eco2_*``, which matched no change: the new gates change no kept
property, and added cells are counted by the goals. ``e8335a9`` drops the
exception, and ``signoff run signoff/mte_eco2.toml --only frozen`` then
passed 6 of 6 items. That first sign-off and the rest of the step list were
stopped, and ``make eco2-signoff-full NUM_CORES=8 SIGNOFF_FLAGS=--record``
ran on the same layout (the stage stamps stood) from 21:12. The own checks
ran as their make steps, beside it.

.. image:: 034_eco2_layout_final.png
   :width: 600

Sign-off of ECO 2
-----------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  gatesim      24 of 24 items passed, 718 s
   PASS  lvs          11 of 11 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 3400 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mte_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Setup is +0.124 ns at ``slow_1p08V_125C`` (release 1.4: +0.130 ns, after the
re-extraction of the nets routed again), hold +0.023 ns at
``fast_1p32V_m40C``, sign-off clock latency 2.047 ns and skew 0.422 ns,
40.38 mW on the workload, no router or DRC violation. The frozen check
counts 2 cells added, none moved or removed, and 284 nets routed again.
The bench, with the abort sweep in its framing run, passes 16 of 16 items.

Own checks on ECO 2's layout, each twin failing where it has one:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - result
   * - clock report
     - PASS, 2.442 ns insertion, 0.485 ns skew (release 1.4's figures)
   * - trunk report
     - PASS, 80 segments on the rule, 6 pin escapes
   * - scan shift
     - PASS, every chain at its listed length; the twin fails on chain 4
       alone
   * - four-state check (patched RTL)
     - PASS
   * - cell census
     - 36,810 placed (logic 23,766, two more than release 1.4)
   * - views and views check
     - written under ``build/eco2/views``; VIEWS PASS at every corner, and
       the three bad copies (pin, corner, drive) each fail

What is left
------------

* ECO 1 with ECO 2: its edit in the first sign-off run made both changes
  (1,176 cells added, 17 removed, one delay cell, 3,562 nets routed again)
  before it was stopped; it has not been built to GDS or signed off.
* ECO 2's sign-off and own checks ran as single make steps on the layout of
  one ``make signoff SIGNOFF_CONFIGS=eco2`` build, not as one run of the
  whole list.
