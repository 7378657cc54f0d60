Clock padding cells
===================

The clock balance brings every group of clock pins to the latest group by
putting a chain of padding buffers in front of the group's roots (see
*Mask-test engine plan*, section *Clock trunks*). Up to release 1.2 every pad was an
``sg13g2_buf_8``. This document derives a padding of smaller cells that gives
the same delay for a fraction of the power: delay cells and small buffers for
the delay, ending in a driver sized for the group's load.

Every figure below comes from one command, run from the repository's root::

    make padding-cells

which runs ``sta -no_init -exit -threads 1 scripts/padding_cells.tcl`` and
writes its tables to ``build/padding_cells/padding_cells.rpt``. The script
builds scratch netlists and parasitics under ``build/padding_cells/`` and
reads only the kit's Liberty, the project's layer figures and the long-life
constraints. It takes under a second.

How the figures are made
------------------------

The script computes every figure from the kit's Liberty tables through
OpenSTA's delay calculation and power analysis. You get these conditions:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - figure
     - conditions
   * - delay and slew
     - slow corner (1.08 V, 125 C) with the late derates of the long-life
       constraints (cell delay x1.113, net delay x1.05), rising clock edge
       unless noted
   * - fast/slow ratio
     - the same delay at the fast corner (1.32 V, -40 C) over the slow one;
       both carry the same derate, so the ratio is that of the tables
   * - clock pin slew
     - typical corner (1.20 V, 25 C), against sign-off's 150 ps
   * - power
     - typical corner, 117.1875 MHz, two transitions a period: internal
       energy from the tables, switching of the output net, and leakage
   * - hop
     - each stage drives the next through 5 um of Metal2 at the layer figures
       of the parasitic estimates (0.445 ohm/um, 0.125 fF/um), capacitance
       scaled x1.12 at slow and x0.88 at fast as sign-off scales extraction
   * - driver wire
     - the placement estimate for clock wires (2.151 ohm/um, 0.154 fF/um) in
       five segments, every flop at the far end of one wire, or each flop at
       the end of a branch of ``CLOCK_PAD_REACH`` (100 um)
   * - register load
     - ``sg13g2_sdfrbpq_1`` clock pins, 2.97 fF each, the scan flop that the
       flow puts in place of ``sg13g2_dfrbpq_1``

OpenSTA takes the upper end of each pin's capacitance range for the
switching power, so that part reads about 6% above a hand figure from the
nominal pin capacitance.

Candidate cells
---------------

Each cell stands at stage 4 of a chain of eight copies of itself, so that
its input slew is the chain's own. The slew is the worse edge at the next
stage's input.

.. list-table::
   :header-rows: 1

   * - cell
     - rise (ns)
     - fall (ns)
     - fast/slow
     - slew slow (ns)
     - slew typ (ns)
     - power (uW)
     - uW per ps
   * - ``sg13g2_buf_1``
     - 0.103
     - 0.103
     - 0.420
     - 0.036
     - 0.023
     - 1.85
     - 0.018
   * - ``sg13g2_buf_2``
     - 0.108
     - 0.113
     - 0.427
     - 0.030
     - 0.020
     - 2.84
     - 0.026
   * - ``sg13g2_buf_4``
     - 0.137
     - 0.113
     - 0.420
     - 0.036
     - 0.023
     - 5.01
     - 0.037
   * - ``sg13g2_dlygate4sd1_1``
     - 0.217
     - 0.245
     - 0.411
     - 0.035
     - 0.022
     - 3.26
     - 0.015
   * - ``sg13g2_dlygate4sd2_1``
     - 0.304
     - 0.343
     - 0.431
     - 0.037
     - 0.023
     - 3.79
     - 0.012
   * - ``sg13g2_dlygate4sd3_1``
     - 0.629
     - 0.664
     - 0.433
     - 0.056
     - 0.035
     - 5.26
     - 0.008
   * - ``sg13g2_buf_8`` (the pad up to release 1.2)
     - 0.105
     - 0.115
     - 0.435
     - 0.030
     - 0.019
     - 10.21
     - 0.097
   * - ``sg13g2_buf_16`` (trunk)
     - 0.105
     - 0.115
     - 0.442
     - 0.030
     - 0.020
     - 20.19
     - 0.193

The ``sg13g2_buf_8`` step, 0.105 ns, matches the flow's ``CLOCK_PAD_STEP``.
A delay cell in a chain
keeps a clean output edge, 0.056 ns at worst, far under the 0.5 ns
clock-path limit, since its slow internal node drives only its own output
stage. Per ps of delay, ``sg13g2_dlygate4sd3_1`` costs a twelfth of a
``sg13g2_buf_8`` pad and ``sg13g2_buf_1`` a fifth.

The last stage
--------------

A delay cell must not drive the roots. Driving eight clock pins on 150 um,
``sg13g2_dlygate4sd1_1`` gives 0.20 ns at the clock pins at typical and
``sg13g2_dlygate4sd3_1`` 0.21 ns, both over sign-off's 150 ps, and on eight
100 um branches both pass 1.0 ns at slow. The script flags these rows as
breaking.

The chain therefore ends in a buffer. The script measures each of
``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` behind a
``sg13g2_dlygate4sd1_1`` stage, driving 1, 2, 4 or 8 clock pins either at the
far end of one wire of 50, 150 or 300 um, or each at the end of a branch of
its own 100 um long. The branches stand for roots spread around the chain at
the flow's ``CLOCK_PAD_REACH``; eight of them load the driver with 0.15 pF,
near the 0.2 pF that the *Mask-test engine plan* gives for a group's roots.
The delay runs from the driver's input to the clock pins, wire included.
The extra is what the driver's input capacitance adds to the stage ahead of
it, and the first cost is their sum.

You choose the smallest buffer that keeps the clock pin slew at typical under
0.100 ns, two thirds of sign-off's limit, because real routes run longer than
the estimate and a root may be a clock gate or a leaf buffer with more input
capacitance than a flop.

.. list-table::
   :header-rows: 1

   * - loads
     - wire
     - driver
     - delay (ns)
     - first cost (ns)
     - pin slew typ (ns)
     - power (uW)
   * - 1
     - 50 um
     - ``sg13g2_buf_2``
     - 0.137
     - 0.143
     - 0.033
     - 4.13
   * - 1
     - 150 um
     - ``sg13g2_buf_2``
     - 0.185
     - 0.191
     - 0.064
     - 6.82
   * - 1
     - 100 um branch
     - ``sg13g2_buf_2``
     - 0.161
     - 0.167
     - 0.048
     - 5.47
   * - 2
     - 150 um
     - ``sg13g2_buf_2``
     - 0.193
     - 0.199
     - 0.071
     - 7.37
   * - 2
     - 2 x 100 um
     - ``sg13g2_buf_2``
     - 0.214
     - 0.220
     - 0.085
     - 8.71
   * - 4
     - 150 um
     - ``sg13g2_buf_2``
     - 0.210
     - 0.216
     - 0.084
     - 8.47
   * - 4
     - 4 x 100 um
     - ``sg13g2_buf_4``
     - 0.255
     - 0.267
     - 0.089
     - 17.12
   * - 8
     - 50 um
     - ``sg13g2_buf_2``
     - 0.193
     - 0.199
     - 0.077
     - 8.00
   * - 8
     - 150 um
     - ``sg13g2_buf_4``
     - 0.215
     - 0.227
     - 0.068
     - 12.63
   * - 8
     - 300 um
     - ``sg13g2_buf_8``
     - 0.197
     - 0.234
     - 0.071
     - 20.90
   * - 8
     - 8 x 100 um
     - ``sg13g2_buf_8``
     - 0.240
     - 0.278
     - 0.086
     - 34.31

The driver's power includes the switching of the roots' wire and pins, which
the tree pays without padding too. Eight roots spread to the reach need an
``sg13g2_buf_8``: an ``sg13g2_buf_4`` there gives 0.160 ns at the clock pins.
So the ``sg13g2_buf_8`` pad is the right last stage for a full, wide group, and the saving
lies in the stages ahead of it. A ``sg13g2_buf_8`` adds 0.037 ns to the stage
ahead of it, against 0.006 ns for a ``sg13g2_buf_2``.

The chosen padding
------------------

Build each chain of trim stages from four cells, then the driver:

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - step at slow (ns)
   * - coarse
     - ``sg13g2_dlygate4sd3_1``
     - 0.629
   * - middle
     - ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd1_1``
     - 0.304, 0.217
   * - fine
     - ``sg13g2_buf_1``
     - 0.103
   * - driver, 1 or 2 roots
     - ``sg13g2_buf_2``
     - first cost 0.14 to 0.22
   * - driver, 3 or 4 roots
     - ``sg13g2_buf_4``
     - first cost 0.18 to 0.27
   * - driver, 5 to 8 roots
     - ``sg13g2_buf_8``
     - first cost 0.19 to 0.28

The driver follows from the number of roots alone, sized for roots spread to
the reach. For a group that lags by ``L``, the trim stages make up ``L`` less
the driver's first cost. Of the mixes that come within half a fine step of
that, take the one of least power. The fine step for trimming is
``sg13g2_buf_1``'s 0.103 ns, the resolution of the 0.105 ns ``sg13g2_buf_8`` step, so the
balance's rounding does not change.

The first chain of a group costs the driver's first cost, 0.14 to 0.28 ns
from 1 root on 50 um to 8 roots at the reach. Up to release 1.2 the flow
assumed 0.305 ns for a group's first ``sg13g2_buf_8`` and measured 0.38 to
0.49 ns on some groups. The first
cost here covers only the driver and its wires to the roots. The rest of
what the design measured comes from the new wire between the tree net and
the chain at the middle of the roots, which this derivation does not model.
Keep ``CLOCK_PAD_FIRST`` as that measured part beyond the driver, and take
the driver's part from the table above.

The flow's balance (``flow/clock_balance.tcl``) uses the coarse cell, the
fine cell and the drivers by number of roots, and leaves the middle cells
out. A delay between 0.2 and 0.6 ns then takes two to six ``sg13g2_buf_1``
cells, at 0.018 uW per ps against 0.012 to 0.015 for the middle cells, and
each of them can be taken off again by a later round of the balance, which
measures every group on new global routes. ``CLOCK_PAD_FIRST`` is 0.3 ns, the
driver with its wire from the tree net, and a group takes a first chain only
if that much keeps it inside the balance window.

Power against buf_8 pads
------------------------

The script builds both paddings behind a tree buffer for 0.3 ns and 1 ns, for
1 root on 50 um, 8 roots on 150 um and 8 roots at the reach. It measures them
and aims each once more by how far the measure lay from the sum of its
figures, since a last stage's delay depends on the stage ahead of it. A
padding is whole stages, so the delays come out within about half a step of
the aim. The own power leaves out the switching of the roots' wire and pins.

.. list-table::
   :header-rows: 1

   * - aim (ns)
     - roots
     - padding
     - delay slow (ns)
     - fast/slow
     - own power (uW)
   * - 0.3
     - 1, 50 um
     - 3 ``buf_8``
     - 0.319
     - 0.437
     - 28.96
   * - 0.3
     - 1, 50 um
     - ``dlygate4sd1_1``, ``buf_2``
     - 0.355
     - 0.415
     - 5.76
   * - 0.3
     - 8, 150 um
     - 3 ``buf_8``
     - 0.351
     - 0.444
     - 29.16
   * - 0.3
     - 8, 150 um
     - ``buf_1``, ``buf_4``
     - 0.318
     - 0.431
     - 6.56
   * - 0.3
     - 8, at the reach
     - 2 ``buf_8``
     - 0.316
     - 0.411
     - 19.50
   * - 0.3
     - 8, at the reach
     - ``buf_1``, ``buf_8``
     - 0.369
     - 0.407
     - 12.22
   * - 1.0
     - 1, 50 um
     - 9 ``buf_8``
     - 0.950
     - 0.436
     - 90.23
   * - 1.0
     - 1, 50 um
     - ``dlygate4sd3_1``, ``dlygate4sd1_1``, ``buf_2``
     - 0.982
     - 0.426
     - 11.02
   * - 1.0
     - 8, 150 um
     - 9 ``buf_8``
     - 0.982
     - 0.438
     - 90.43
   * - 1.0
     - 8, 150 um
     - ``dlygate4sd3_1``, ``buf_1``, ``buf_4``
     - 0.953
     - 0.432
     - 11.96
   * - 1.0
     - 8, at the reach
     - 9 ``buf_8``
     - 1.052
     - 0.428
     - 90.98
   * - 1.0
     - 8, at the reach
     - ``dlygate4sd3_1``, ``buf_1``, ``buf_8``
     - 1.004
     - 0.423
     - 17.62

For 1 ns the new padding costs an eighth of the pads' own power on small
groups and a fifth on a full, wide group. For 0.3 ns it costs a fifth on
small groups, and on a full, wide group, where one ``sg13g2_buf_8`` stays as
the driver, about 60%. Counted by stages alone, without the drivers, 1 ns
takes 102 uW in ``sg13g2_buf_8`` pads and 10.5 uW in two
``sg13g2_dlygate4sd3_1``. The *Mask-test engine plan* gives 11.5 mW for the
919 pads of run 005, so most of that is at stake.

Corners and hold
----------------

The balance evens the groups at the slow corner, and a padding whose delay
shrinks differently at the fast corner from the tree's buffers moves the
skew there. The *Mask-test engine plan* chose one cell for the chains for
that reason. The tree's buffers keep 0.435 to 0.442 of their slow delay at
fast. For 1 ns, the whole new paddings keep 0.423 to 0.432, the ``sg13g2_buf_8`` pads
0.428 to 0.438, on the same roots. A group padded by 1 ns with the new cells
therefore arrives about 5 to 10 ps earlier at the fast corner than with
``sg13g2_buf_8`` pads, and a
padding made of ``sg13g2_dlygate4sd1_1`` alone (ratio 0.411) would arrive
24 ps earlier per ns. The coarse ``sg13g2_dlygate4sd3_1`` (0.433) matches
the tree best, which is one more reason to prefer it for the bulk of a long
padding.

The delay cells fall slower than they rise, by 0.029 ns in
``sg13g2_dlygate4sd1_1`` and 0.035 ns in ``sg13g2_dlygate4sd3_1``. The rising
edge clocks the registers, so this only narrows or widens the clock's high
phase, by about 0.07 ns for 1 ns of padding, against a 4.27 ns half period.

What was not modelled
---------------------

The figures are Liberty table figures on a scratch netlist. The script did
not model:

* placement, so each hop is 5 um and each driver wire is either one wire
  with every load at its far end or a star of equal branches, where real
  roots spread along a Steiner tree;
* routed and extracted wires, coupling, and the wire from the tree net to a
  chain at the middle of its roots;
* variation beyond the flat long-life derates; the kit's Liberty has no
  statistical tables, and delay cells commonly vary more than buffers;
* the tree net's driver seeing one chain input in place of the roots;
* roots other than flop clock pins, such as clock gates and leaf buffers.

Run the balance with the new padding and read the clock report and sign-off
before you take these figures as the design's.
