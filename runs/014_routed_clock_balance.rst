Run 014: the clock balance routed, one slew miss after the repair
================================================================

Run 014a took the content of commit ``ab7c45b`` (tie sharing by instance
origin again, the clock tree stage of run 012's trial E) from detailed
routing to the sign-off. It was not a clean run: the stages up to global
routing were reused from run 011 (placement, whose content key ``ab7c45b``
shares) and run 012's trial E (clock tree and global routing), at 8 threads.
Run 014b repeated its repair after routing and the later stages with commit
``4fc2224``. The machine that held both runs was replaced before run 014b
ended, and its databases, reports and logs went with it. The figures below
are the ones taken from the reports while the runs were in progress.

Stages of run 014a
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - detailed routing
     - 46.7 min
     - 0 violations; 28 and 7 antenna diodes in two repair rounds;
       2,946,284 um of wire
   * - repair after routing (``flow/eco.tcl``)
     - 46.0 min
     - before: setup -0.105 ns, hold -0.072 ns on the extraction; 19 SRAM
       output buffers, 8 drivers sized, ``repair_design`` 29 buffers and 25
       resized cells, setup 10 resized cells, hold 1,304 buffers, 604 macro
       pin ties; after: setup +0.039 ns, hold +0.001 ns

Sign-off of run 014a (``signoff run signoff/mte.toml``) failed on one item,
with every other check that finished passing: lock, design, size,
structure, placement, antenna, equivalence, crossings, bench, grid,
parasitics, coverage, slack (39 of 39), corners, routing, macros, gatesim,
power, rtl, mutants, ir and lvs. DRC and the project's own steps had not
finished when the machine was replaced.

.. code-block:: text

   electrical  FAIL  slew 1.044 ns > 1.0 ns at wire24845/A (slow, func and shift)

The pin is the input of a repair buffer, ``wire24845`` (``sg13g2_buf_8`` at
776.7, 693.4 um), on ``net20788`` from ``place20789`` (``sg13g2_buf_2`` at
389.8, 773.3 um): a buffer that the repair after routing inserted drove
400 um of new wire whose slew it had judged on a placement estimate. Commit
``4fc2224`` sizes the drivers of every new and changed net against 0.75 ns
of slew on their placement estimates, ahead of the routing of those nets.
In run 014b that sized 23 drivers by 35 steps. Its outcome was lost with
the machine.

Trunk and clock reports
-----------------------

On run 014a's routed database the trunk report passed::

   trunk_report: 70 segments ok
   trunk_report: 3 segments pin escape
   PASS

70 segments (6,509.6 um) on Metal4 and Metal5 at double width and
spacing, and 3 pin escapes within the via-stack allowance (1.39 um in all),
against 38 segments off the rule in run 011.

The clock report on run 014a's final layout, slow corner with derates and
sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - run 014a
     - limit
   * - insertion delay (latest sink)
     - 3.253 ns
     - 3.056 ns (``u_input.beat_data[34]``)
     - 3.0 ns
   * - skew
     - 0.898 ns
     - 0.508 ns
     - 0.6 ns
   * - earliest sink
     - 2.356 ns
     - 2.547 ns (``pair_bank[1].upper.write_data_q[18]``)
     -
   * - mean
     - not kept
     - 2.838 ns
     -
   * - 1% and 99% of sinks
     - 2.551 and 2.969 ns (98%)
     - 2.642 and 2.985 ns
     -
   * - SRAM clock pins
     - not kept
     - 2.646 to 2.963 ns
     -

Skew now passes. Insertion delay misses by 0.056 ns: the balance target was
2.954 ns on global routes, and the spread of sinks inside each group puts
the latest ones above it.

Trials on the clock target
--------------------------

Three trials on run 011's placement took the clock tree stage to global
routing in build folders of their own, to lower the target. Their branches
and logs went with the machine, and only the figures below were kept. The
figures are the clock report's on global routes (slow corner, derates).

.. list-table::
   :header-rows: 1

   * - trial
     - target (ns)
     - earliest / mean / 99% / latest (ns)
     - spread (ns)
     - pads and tap pads
     - setup / hold at global routing (ns)
   * - E (the flow as committed)
     - 2.954
     - 2.724 / 2.943 / 3.110 / 3.154
     - 0.430
     - 1,648 and 13
     - +0.133 / -0.043
   * - F: the transport clock gate placed beside its registers
     - 2.542
     - 2.257 / 2.480 / 2.636 / 2.844
     - 0.587
     - 831 and 5
     - +0.149 / +0.042
   * - G: not recorded
     - not kept
     - 2.273 / 2.534 / 2.819 / 2.910
     - 0.637
     - 868 and 5
     - +0.125 / -0.046

In trial E the gate's 267 um wire to its registers cost 0.48 ns and set the
target. Trial F moved the gate and lowered the target by 0.41 ns, but the
spread at global routing rose to 0.587 ns, and run 014a's final layout read
0.078 ns more spread than its global routes, so F would miss the skew limit
where E misses the insertion limit. A third trial, H, which would set the
target from the latest cluster rather than the latest group, was not run.
None of F, G or H is in the main line.

Also checked
------------

The stricter copy of the kit's antenna deck that ``signoff help closing``
gives (a driver that only a higher metal joins is not counted) found 0
markers on run 011's GDS in 13 minutes.

What was not done
-----------------

Run 014 is not a clean run and has no sign-off verdict, DRC result, scan
shift, four-state check or views check of its own. Run 015 is the clean run
of commit ``4fc2224``.
