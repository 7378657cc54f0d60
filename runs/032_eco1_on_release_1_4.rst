Run 032: ECO 1 on release 1.4's database
========================================

Run 032 made ECO 1 (*Mask-test engine ECO 1: allowed violations*) on release
1.4's final database, in four trials. The database came from a clean clone
of ``c276f9f`` (release 1.4's frozen files) built with ``make finish
NUM_CORES=8`` in 125 minutes. Its ``6_final.odb``, ``6_final.v`` and
``4_1_cts.odb`` have the SHA-1 prefixes ``6c467f66``, ``b683c4c4`` and
``e6c6f25e``, those of run 031, so release 1.4 still rebuilds byte for byte
from its frozen files.

The patched RTL's own synthesis (``make eco1-cells``) has 26,455 cells
against release 1.4's 25,818, so the change's target is at most 1,274 cells
added. On the patched copy, ``signoff/mte_eco1.toml`` gave ``lock``,
``design`` and ``bench`` PASS (12 runs, 16.00 samples per clock and a result
latency of 29 clocks in both workloads, with ``ALLOW`` at 0 and nonzero),
mutants 30 of 30 and 20 of 20 caught, and coverage 99.66% of lines and
97.79% of branches.

Judgement
---------

The first netlist compared each record sum with its field, as the RTL
does. On the release's clock tree database (``4_cts.odb``, placement
estimates) the path from ``u_refetch.col_above[1]`` through the result
unit's adder reached the sum at 8.61 ns and ``res_pass`` at 13.51 ns,
against a required time of about 10.3 ns (the same endpoint's in the next
report), so about 3.2 ns short:

.. code-block:: text

   0.24    8.61 v _34607_/X (sg13g2_mux2_1)
   0.39    8.99 v eco1_tap_99/X (sg13g2_buf_2)
   ...
   0.53   13.50 ^ eco1_logic_..._2188/Y (sg13g2_o21ai_1)

The netlist now judges each region from the registered total, column and
field (the document's section Layout change), which ``sat -prove`` in Yosys
showed equal to ``(total + column) mod 2^20 <= field`` for every input and
unequal for ``<``. On the same database that path read +0.47 ns.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - trial
     - change
     - result
   * - a
     - the edit, then the release's two repair rounds
     - after the edit skew 0.496 ns (1.958 to 2.455 ns); round 1 raised
       ``pair_bank[0].lower``'s capture gate, whose read path stays under
       its 0.15 ns aim, and the latest register moved to 2.581 ns (skew
       0.606 ns); round 2 then padded 163 early points (179 cells). Stopped.
   * - b
     - hold cells alone after the edit; then sizing of the new cells
     - setup -0.479 ns at ``u_result.res_pass`` from
       ``u_result.total_above[11]`` (14 gates, a221oi and o21ai driving
       0.05 pF), 28 slew misses at the slow corner; one sizing round (11
       cells) gave -0.101 ns after its route
   * - c
     - the judgement's cells gathered beside ``res_pass``
     - the router met 12,684 violations in its first iteration and 1,548
       in its fifth (trial b: 7,033 and 0 by the eighth). Stopped.
   * - d
     - trial b's placement, two sizing rounds (``6c04c2a``)
     - setup -0.479, then -0.211 (15 cells sized) and -0.125 ns (3 more);
       slew misses 28, 15, 2; hold +0.023 ns throughout; no delay cell

In each trial the edit took 113,469 fill cells out, added 872 logic cells
and 173 tap buffers, 60 flip-flops, 9 clock buffers below
``clknet_6_33_0_clk_branch_middle_net_regs`` (two levels above the replaced
flop, 3 pins before) and 60 reset, scan enable and fanout buffers, 1,174
cells in all, and removed ``u_result.record_violated`` with the 16 gates that
only it and the old pass rule used. It routed 3,557 nets again, 2,108 of
them at SRAM pins and ports. ``bridge_command[2]`` already drove eight pins,
so its tap also drives ``u_ring_node.req_command[1]``'s scan input.

Trial d, the final layout
-------------------------

Trial d is the database that ``make eco1`` builds from ``6c04c2a``. The
project's own checks on it pass, each with its failing twin failing:

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - check
     - release 1.4 (run 031)
     - ECO 1 (run 032 d)
   * - clock report, insertion and skew (ns)
     - 2.442, 0.485
     - 2.455, 0.497
   * - trunk report
     - PASS
     - PASS
   * - scan shift, chain 3 length
     - PASS, 728
     - PASS, 787
   * - four-state check (patched RTL)
     - PASS
     - PASS
   * - placed cells (cell census)
     - 36,808
     - 37,982

``signoff run signoff/mte_eco1.toml -j 8`` (without ``--record``) gave
``SIGNOFF FAIL mte_eco1: 27 passed; failed: frozen, slack, electrical,
record``. ``frozen`` failed on the configuration's first exception list (see
below) and passed once it listed the removed gates (``--only
frozen,goals``); ``record`` fails in any run without ``--record``, since
``runs/signoff.csv`` has no ``mte_eco1`` row. Among the 27 that passed are
``equiv``, ``gatesim``, ``drc`` (1,600 s), ``lvs``, ``ir``, ``power``,
``clocks``, ``crossings``, ``structure``, ``antenna`` and ``routing``. The
failing lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst
           eco1_logic_..._3585/D 1.082 ns (at most 1), eco1_logic_..._3584/Y
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.12465 ns (at least 0),
           u_registers.allow[12]$_DFFE_PN0P_/Q to u_result.res_pass$_DFFE_PN0P_/D;
           1 of 14103 endpoints miss

The frozen check counted 1,175 cells added (at most 1,274), 17 removed, all
listed, none moved or resized, and 2,629 nets routed again; ports, pins, pin
order, outline, placement and the clock tree kept but for the listed
exceptions. The first run of the check failed on the 16 removed gates, which
the configuration did not yet list, and on a ``FILLER*`` exception that
matched nothing: fill cells do not count.

Cause and what is left
----------------------

The judgement's gates stand at the middle of their pins, between total
flops up to 900 um apart, and its worst path runs through an
``sg13g2_a221oi_1`` driving 0.05 pF (0.86 ns, slew 0.98 ns), a cell with no
larger size. The sizing rounds hold every start instance, and
``repair_timing`` could not buffer the new nets (RSZ-0075, makeBufferedNet
failed). A buffer after that gate, placed by hand, or a placement of the
judgement along its path, is the next step; gathering all of it at the flop
(trial c) made the router's first iterations six times worse. The ECO stays
unsigned, the rows are in ``signoff/pending``, and release 1.5 waits for a
clean run of a layout that passes.

The release's repair rounds are not run on the changed database (trial a).
Hold cells come from the ECO's own rounds, which found no endpoint under
0.02 ns in trials b and d.

.. image:: 032_layout_final.png
   :width: 600
