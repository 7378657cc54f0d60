Run 001: trial netlist placed at 8.533 ns
=========================================

Commit ``2acdc02``, ``make FLOW_WORK=build/rec NUM_CORES=4 place``, with
``QUEUE_DEPTH`` at 24. The whole RTL went from synthesis to detailed placement
at the real clock, with scan flops, clock gates, the long-life derates and
0.26 ns of setup uncertainty, in about 10 minutes on four threads (global
placement 5 minutes, repair 1 minute, detailed placement 1 minute).

.. image:: 001_layout_place.png

The picture shows the cells of each unit in its own colour. The input register
(blue) sits in the west strip, and the sample buffer's request and capture
flops (cyan) in the three channels of the sample column. The refetch path (red)
fills the north of the middle region, and the counter banks (orange) the south
and the counter channel of the east column. The span tables' flops (olive) sit
in the span channel.

Queue depth
-----------

Both allowed depths were synthesized with the same flow settings
(``VERILOG_TOP_PARAMS``), before the flow removed ABC's buffers:

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - cells at synthesis
     - standard-cell area (um2)
   * - 23
     - 25,634
     - 483,861
   * - 24
     - 25,818
     - 489,518

The placed design at 24 has 37,317 cells, and a depth of 23 would save about
190 of them, so 23 lies slightly nearer the planned 29,000. The depth is 24
all the same, because 23 raises the almost-full flag at the 17 entries that
the sizing case holds and stalls the source (review row S3, plan section Queue
depth). Depth 23 was not placed.

Outline and fit
---------------

The outline script reported::

   standard cells      23733      473692.7 um2 (without 2075 ABC buffers of 15825.2 um2)
   macros                 10     1504310.4 um2
   core             2370.240 x 1580.040 um, utilization 0.5282
   die area         0 0 2390.400 1602.720
   sample column    1535.21 um of 1580.04 um core height

The sample column fits with 44.8 um to spare (R8).

Cell count
----------

Of the 37,317 placed cells, 8,527 are tie cells (6,811 ``sg13g2_tiehi`` and
1,716 ``sg13g2_tielo``). The flow gives every tied pin its own tie cell. Most
tie-high cells hold the reset pin of a flip-flop that has no reset, since every
flip-flop of the kit has one, and the rest tie the SRAMs' bit masks and BIST
inputs. Without them the design has 28,790 cells, near the planned 29,000.
There are 6,664 flip-flops, all swapped for scan flops and stitched into ten
chains.

Timing
------

Setup at the slow corner has a WNS of +0.205 ns and no failing endpoint. The
worst paths are the sample buffer's SRAM reads into their capture flops::

   u_sample_buffer.pair_bank[0].lower.sram_macro/B_DOUT[3]   7.398 (read, derated 1.113)
   wire22983/X (sg13g2_buf_4)                               7.682
   u_sample_buffer.pair_bank[0].lower.read_data[3]/D         7.707
   library setup time                                        -0.360
   slack (MET)                                                0.205

Hold at the fast corner is -0.289 ns (TNS -76.5 ns) with ideal clocks, on the
counter SRAMs' data pins, which need 0.42 ns of hold. Hold is repaired after
the clock tree is built.

Not checked in this run: the clock tree, routing, congestion, IR drop, DRC and
LVS.
