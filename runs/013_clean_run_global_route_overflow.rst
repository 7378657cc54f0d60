Run 013: clean run of the new clock tree stage, stopped at global routing
==========================================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone at commit
``bd167ba``, on an empty build folder. It was the first full run with the tie
sharing by pin at placement (commit ``dcde5eb``) and with the clock tree stage
that run 012 had tried from run 007's placement. It stopped in global routing
with ``GRT-0116``, so it has no detailed routes, no final layout and no
sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 13.5 min
     - ``3_place.odb`` differs from runs 007 and 011 (SHA-1 ``1c3777d8`` against
       ``b4efdc74``), since the tie sharing is a placement input
   * - clock tree (``4_1_cts``)
     - 64.4 min (run 011: 26.6; run 012 trial E: 29.0)
     - balance target 2.558 ns from ``u_refetch.queue.entry[11].gate``;
       817 ``clk`` pads (6 tap pads, 508 and 303 in two group rounds), 10 on
       ``ring_clk``; residual group lags -0.238 to +0.253 ns; setup +0.097 ns,
       hold +0.049 ns on placement estimates after the stage's repair
   * - global routing (``5_1_grt``)
     - 11.2 min
     - ``GRT-0116``: 54 overflows after 30 congestion iterations

Global routing's last congestion report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          204333         80365           39.33%             0 /  1 /  5
  Metal3          479190        163496           34.12%             1 /  0 /  1
  Metal4          529543         72943           13.77%             0 /  1 / 48
  Metal5         1090814         68989            6.32%             0 /  0 /  0
  Total          2303880        385793           16.75%             1 /  2 / 54
  [ERROR GRT-0116] Global routing finished with congestion.

Run 011, on the placement with tie sharing by instance origin, ended the same
step with no overflow on every layer.

Where and why
-------------

All 54 overflows lie in the channel between the two span-table SRAMs
(``even_table`` mirrored at y = 525.42 um with its pins on its top edge,
``odd_table`` at y = 778.68 um with its pins on its bottom edge), x = 1,641 to
2,383 um: one gcell of horizontal overflow at the channel's west mouth
(1,641.6, 756.0 um; capacity 27, usage 28) and 53 single-net vertical
overflows in the gcell rows at y = 698.4 to 712.8 um and 777.6 to 792.0 um,
which lie half over an SRAM and have no vertical capacity. The nets there are
repair buffers' nets and scan data that leave the channel to the west
(``net19777``: ``place19778`` at 1,952.7 um to ``_19922_`` at 1,545.5 um), and
tie nets of the read data registers. The picture (``013_congestion_grt.png``,
``make congestion-picture`` on ``5_1_grt-failed.odb``) shows the one hot spot
at the channel's west mouth.

Counted on the two placements (``3_place.odb``, a probe that reads the
database only):

.. list-table::
   :header-rows: 1

   * - placement
     - cells in the channel (x > 1,595 um, 700 < y < 780 um)
     - tie cells there
     - tie nets that reach a macro pin
   * - runs 007 and 011 (bins by instance origin)
     - 721
     - 106
     - 308
   * - run 013 (bins by pin, macro pins apart)
     - 886
     - 179
     - 604

Binning each macro pin at the pin gives each 25 um stretch of an SRAM's pin
edge its own tie cells, and in this channel both SRAMs' pin edges face each
other, so 73 more tie cells and 165 more cells in all stand in a channel that
already carried the span tables' read data to the west. Global placement does
not see the tie nets' pin access, and global routing ran out of room at the
two pin edges.

What followed
-------------

Commit ``ab7c45b`` puts the tie sharing at placement back to bins by the
instance's origin, the placement of runs 007 to 011, which routed. The repair
after routing still ties the macro pins again by each pin's own bin, as in run
011. With that commit the content keys of every stage up to global routing
equal those of run 012's trial E (checked with the Makefile's own keys), so
trial E's databases stand for that commit's first stages; run 014 goes on
from them.

Also read in this session
-------------------------

A stricter copy of the kit's ``antenna.drc``, which counts a diode only at
the metal levels that join it (the edit that sign-off's closing notes give
for this kit), was run on run 011's ``6_final.gds`` (SRAM layouts merged) with
``klayout -b -r strict.drc -rd input=... -rd topcell=mte``: 13 minutes at 15
threads, no marker in any category (``Ant.a`` to ``Ant.i``). It is a probe,
not a project check, and was not run on any later layout.
