Mask-test engine integration
============================

The mask-test engine (``mte``) is delivered as one flat hard block on IHP
SG13G2. It runs on two clocks, ``clk`` at 117.1875 MHz for the sample path
and ``ring_clk`` at 25 MHz for the register ring, and holds ten SRAM macros
of its own. Signals are routed on Metal1 to Metal5 and the supply pins are
TopMetal1 straps, so TopMetal2 over the block is yours. What the block does at
its ports and registers is specified in *Mask-test engine interface*, and its
structure and floorplan in *Mask-test engine plan*. This document gives what
you need to place, supply, clock and constrain the block in the chip.

The block's release is 1.4 (commit ``5b51978``); it passes sign-off and
every requirement (see `Status`_). Every figure below that names no other
run is read from run 033 (*Run 033: release 1.4 rebuilt, and ECO 1's fourth
attempt*), which built release 1.4's frozen files from a clean clone and
gave the final database, the final netlist and the clock tree database byte
for byte as run 031, the release's own run, did. The views under
`Hand-off views`_ are those that run 033 wrote from that database.

Outline
-------

Coordinates are in um from the lower-left corner of the die, with the block
in orientation R0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * -
     - x from
     - x to
     - y from
     - y to
   * - die
     - 0.00
     - 2,390.40
     - 0.00
     - 1,602.72
   * - core
     - 10.08
     - 2,380.32
     - 11.34
     - 1,591.38

The six sample buffer macros stand in a column at the west side
(x = 49.92 to 735.41 um), and the four span and counter macros in a column at
the south-east (x = 1,595.52 to 2,380.00 um, y = 11.34 to 970.02 um). The
logic fills the middle region between the two columns, from the south edge
to the north edge, and reaches into the channels between the macros of both
columns. The north-east corner, above the east column and east of about
x = 1,900 um, holds no logic block, only scattered single cells.

Pin map
-------

Every signal pin is a 0.2 um wide shape reaching 1.0 um into the die from its
edge. Pins on the west and east edges are on Metal3 and those on the north and
south edges on Metal4. The one exception is ``ring_clk``, which is on Metal5
because the clock trunk behind it starts on that layer. Positions are pin
centres along the edge. Bus bits run from bit 0 at the lower coordinate to the
highest bit at the upper one. Pins follow the routing tracks, so the pitch
within a bus alternates between the two values given.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 28 18

   * - edge
     - ports
     - layer
     - position (um)
     - pitch (um)
   * - west
     - ``in_data[0..31]``
     - Metal3
     - y = 14.70 to 227.64
     - 6.72 and 7.14
   * - west
     - ``in_data[32..63]``
     - Metal3
     - y = 298.20 to 511.14
     - 6.72 and 7.14
   * - west
     - ``in_data[64..95]``
     - Metal3
     - y = 528.78 to 741.72
     - 6.72 and 7.14
   * - west
     - ``in_valid``, ``in_col_last``, ``in_rec_last``, ``in_ready``
     - Metal3
     - y = 753.06, 769.02, 784.98, 800.94
     - 15.96
   * - west
     - ``in_data[96..127]``
     - Metal3
     - y = 812.28 to 1,025.22
     - 6.72 and 7.14
   * - west
     - ``in_data[128..159]``
     - Metal3
     - y = 1,042.86 to 1,255.80
     - 6.72 and 7.14
   * - west
     - ``in_data[160..191]``
     - Metal3
     - y = 1,330.14 to 1,543.08
     - 6.72 and 7.14
   * - north
     - ``res_valid``, ``res_pass``, ``res_error``
     - Metal4
     - x = 781.44, 793.92, 806.40
     - 12.48
   * - north
     - ``res_above[0..19]``
     - Metal4
     - x = 818.88 to 1,054.08
     - 12.00 and 12.48
   * - north
     - ``res_center[0..19]``
     - Metal4
     - x = 1,066.56 to 1,301.76
     - 12.00 and 12.48
   * - north
     - ``res_below[0..19]``
     - Metal4
     - x = 1,314.24 to 1,549.44
     - 12.00 and 12.48
   * - north
     - ``rst_n``, ``clk``
     - Metal4
     - x = 2,335.20, 2,365.44
     -
   * - east
     - ``ring_node_id[0..3]``
     - Metal3
     - y = 1,020.60 to 1,082.76
     - 20.58 and 21.00
   * - east
     - ``ring_rst_n``
     - Metal3
     - y = 1,103.76
     -
   * - east
     - ``ring_clk``
     - Metal5
     - y = 1,124.34
     -
   * - east
     - ``ring_in_valid``, ``ring_in_sof``
     - Metal3
     - y = 1,145.34, 1,166.34
     -
   * - east
     - ``ring_in_data[0..7]``
     - Metal3
     - y = 1,186.92 to 1,332.66
     - 20.58 and 21.00
   * - east
     - ``ring_out_valid``, ``ring_out_sof``
     - Metal3
     - y = 1,353.66, 1,374.24
     -
   * - east
     - ``ring_out_data[0..7]``
     - Metal3
     - y = 1,395.24 to 1,540.98
     - 20.58 and 21.00
   * - south
     - ``test_mode``, ``scan_en``
     - Metal4
     - x = 792.96, 828.48
     -
   * - south
     - ``scan_in[0..9]``
     - Metal4
     - x = 864.00 to 1,183.20
     - 35.04 and 35.52
   * - south
     - ``scan_out[0..9]``
     - Metal4
     - x = 1,218.72 to 1,537.92
     - 35.04 and 35.52

Each 32-bit slice of ``in_data`` sits beside the sample macro that stores it,
which is why the bus is split in six groups with gaps at the macro channels.
The block has 309 signal pins.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal1 straps, 2.2 um wide, that run south
to north across the core (y = 11.1 to 1,591.6 um). Each net has a strap every
75.6 um, and the two nets alternate 37.8 um apart.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - net
     - first strap x (um)
     - last strap x (um)
     - straps
   * - ``VSS``
     - 23.68
     - 2,367.28
     - 32, full height
   * - ``VDD``
     - 61.48
     - 2,329.48
     - 31 full height, and one more at x = 15.14 um in the west strip, cut at
       the three sample pair channels

The SRAM array supply (``VDDARRAY!``) is tied to ``VDD`` inside the block, so
the block has one supply and one ground.

The block expects your TopMetal2 straps to run east to west over it, ``VDD``
and ``VSS`` alternating every 100 um, with TopVia2 vias wherever a strap
crosses a TopMetal1 strap of its own net. In block coordinates the ``VDD``
straps lie at y = 50 + 200k um and the ``VSS`` straps at y = 150 + 200k um.
This gives 255 feed points on ``VDD`` and 256 on ``VSS`` (the cut VDD strap
misses the crossing at y = 250 um).

With these feed points, run 033 gives a static IR drop of 0.123% (1.48 mV) on
``VDD`` and 0.092% (1.10 mV) on ``VSS``, against the specification's 3%, at
40.38 mW on the workload at the typical corner, 20.82 mW of it in the clock
network. The check takes every crossing as an ideal source, so the drop in
your TopMetal2 grid and in the vias at the crossings comes on top. If your
straps lie elsewhere or at another pitch, the figures do not hold. Change the
strap pitch and offsets in ``scripts/power_sources.tcl``, run
``make power-sources`` and run the sign-off's ``ir`` check again.

Routing over the block
----------------------

The block uses every layer from Metal1 to TopMetal1. Signals stay on Metal1 to Metal5, the power grid adds Metal5 straps over the
SRAMs and the TopMetal1 straps above, and the clock trunks run on Metal4 and
Metal5. The LEF abstract therefore obstructs Metal1 to TopMetal1 over the
whole block, except at the pins, and leaves TopMetal2 open.

You can route TopMetal2 anywhere over the block, for your supply straps and
for your own signals. Do not route on TopMetal1 or below inside the outline,
and reach every signal pin from outside the die edge on the pin's own layer.
The core keeps 10.08 um from the die edge on the west and east and 11.34 um on
the south and north.

Clocks
------

``clk`` enters on the north edge near the north-east corner and ``ring_clk``
on the east edge, above the east macro column. Each pin drives an
``sg13g2_buf_16`` at the head of a trunk that runs on Metal4 and Metal5 at
twice the kit's width and spacing.

.. list-table::
   :header-rows: 1
   :widths: 15 10 10 15 50

   * - clock
     - edge
     - layer
     - period
     - domain
   * - ``clk``
     - north
     - Metal4
     - 8.533 ns (``func``), 40 ns (``shift``)
     - everything but the ring node
   * - ``ring_clk``
     - east
     - Metal5
     - 40 ns in both modes
     - ring node, asynchronous to ``clk``

The ``clk`` figures to balance your own registers against are those of the
clock report of run 033 (``make clock-report``). It measures every ``clk``
sink, SRAM clock pins included, at ``slow_1p08V_125C`` with the derates of the
long-life grade, on an extraction of the final layout made as sign-off makes
it, with the slow corner's capacitance.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ``clk`` pin to sink, run 033
     - ns
   * - earliest sink (``pair_bank[0].lower.sram_macro/A_CLK``)
     - 1.957
   * - mean over all 6,564 sinks
     - 2.202
   * - 1% and 99% of the sinks by
     - 2.007 and 2.399
   * - latest sink (insertion delay, limit 3.0),
       ``u_coarse.push_entry[59]``
     - 2.442
   * - skew (limit 0.6)
     - 0.485
   * - SRAM clock pins
     - 1.957 to 2.159

Both meet their limits. Sign-off measures the same tree in its own way and
gives a latency of 2.047 ns and a skew of 0.421 ns at ``slow_1p08V_125C`` in
run 033. The port budgets below count from the mean arrival at the block's
registers, not from the ``clk`` pin. To line them up, treat the ``clk`` pin
as a clock sink with 2.202 ns of insertion delay when you balance the chip's
tree; the hand-off view ``mte_clock.txt`` gives the reference register's
early and late arrival at each corner.

The 16 SRAM clock pins arrive as follows in the same report.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - SRAM clock pin
     - arrival (ns)
   * - ``u_sample_buffer.pair_bank[0].lower.sram_macro/A_CLK``
     - 1.957
   * - ``u_sample_buffer.pair_bank[0].upper.sram_macro/A_CLK``
     - 1.973
   * - ``u_sample_buffer.pair_bank[2].upper.sram_macro/A_CLK``
     - 2.013
   * - ``u_sample_buffer.pair_bank[2].lower.sram_macro/A_CLK``
     - 2.022
   * - ``u_sample_buffer.pair_bank[1].upper.sram_macro/B_CLK``
     - 2.036
   * - ``u_sample_buffer.pair_bank[1].lower.sram_macro/B_CLK``
     - 2.047
   * - ``u_sample_buffer.pair_bank[2].upper.sram_macro/B_CLK``
     - 2.063
   * - ``u_sample_buffer.pair_bank[0].lower.sram_macro/B_CLK``
     - 2.077
   * - ``u_span_table.even_table.sram_macro/A_CLK``
     - 2.083
   * - ``u_counter_bank.banks[1].sram.sram_macro/A_CLK``
     - 2.108
   * - ``u_counter_bank.banks[0].sram.sram_macro/A_CLK``
     - 2.111
   * - ``u_span_table.odd_table.sram_macro/A_CLK``
     - 2.122
   * - ``u_sample_buffer.pair_bank[2].lower.sram_macro/B_CLK``
     - 2.124
   * - ``u_sample_buffer.pair_bank[1].lower.sram_macro/A_CLK``
     - 2.126
   * - ``u_sample_buffer.pair_bank[0].upper.sram_macro/B_CLK``
     - 2.150
   * - ``u_sample_buffer.pair_bank[1].upper.sram_macro/A_CLK``
     - 2.159

Each SRAM read clock pin (port B of a sample buffer, the single port of the
others) shares a buffer with its wrapper's capture gate and arrives about
0.1 ns before its capture registers, so that its read path meets setup
(*Mask-test engine plan*, *Memories and read paths*); the sample buffers'
write clock pins (port A) come within the window of the registers.

The clock report measures ``clk`` alone and gives no insertion delay or skew
for ``ring_clk``. Sign-off's latency for ``ring_clk`` in run 033 is 1.233 ns
at ``slow_1p08V_125C``, 0.805 ns at ``typ_1p20V_25C`` and 0.558 ns at
``fast_1p32V_m40C``.

Port budgets
------------

The input delay is the time your logic takes outside the block, after the
clock edge, to present data at the pin. The output delay is the time your
logic needs after the pin before the next capturing edge. Both count from the
clock edge at the mean arrival of the block's registers, at every corner. The
block was closed with ``sg13g2_buf_4`` driving every input, clocks included,
and 20 fF on every output, 0.26 ns of setup uncertainty and 0.05 ns of hold
uncertainty on both clocks.

.. list-table:: Functional mode (``func``), ``test_mode`` and ``scan_en`` at 0
   :header-rows: 1
   :widths: 40 14 23 23

   * - ports
     - clock
     - input delay max / min (ns)
     - output delay max / min (ns)
   * - ``in_valid``, ``in_data``, ``in_col_last``, ``in_rec_last``
     - ``clk``
     - 3.8 / 0.0
     -
   * - ``in_ready``, ``res_*``
     - ``clk``
     -
     - 4.3 / 0.0
   * - ``test_mode``, ``scan_en``
     - ``clk``
     - 0.0 / 0.0
     -
   * - ``scan_in[0..8]``
     - ``clk``
     - 3.8 / 0.0
     -
   * - ``scan_out[0..8]``
     - ``clk``
     -
     - 4.3 / 0.0
   * - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data``,
       ``ring_node_id``
     - ``ring_clk``
     - 16.0 / 0.0
     -
   * - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data``
     - ``ring_clk``
     -
     - 16.0 / 0.0
   * - ``scan_in[9]``
     - ``ring_clk``
     - 3.8 / 0.0
     -
   * - ``scan_out[9]``
     - ``ring_clk``
     -
     - 4.3 / 0.0

.. list-table:: Scan shift mode (``shift``), ``test_mode`` and ``scan_en`` at 1
   :header-rows: 1
   :widths: 40 14 23 23

   * - ports
     - clock
     - input delay max / min (ns)
     - output delay max / min (ns)
   * - ``in_valid``, ``in_data``, ``in_col_last``, ``in_rec_last``,
       ``scan_in[0..8]``
     - ``clk``
     - 16.0 / 0.0
     -
   * - ``in_ready``, ``res_*``, ``scan_out[0..8]``
     - ``clk``
     -
     - 16.0 / 0.0
   * - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data``,
       ``ring_node_id``, ``scan_in[9]``
     - ``ring_clk``
     - 16.0 / 0.0
     -
   * - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data``,
       ``scan_out[9]``
     - ``ring_clk``
     -
     - 16.0 / 0.0

``rst_n`` and ``ring_rst_n`` have no budget in either mode. They are
asynchronous, the path from each pin into the block is bounded at 8.533 ns,
and they have no hold check. Paths between ``clk`` and ``ring_clk`` inside the
block are bounded at 8.533 ns in both modes and need nothing from you.

Resets
------

The two resets are asynchronous and active low, and you can assert them alone
or together. ``clk`` must run while ``rst_n`` is asserted and released, and
``ring_clk`` while ``ring_rst_n`` is released, because the synchronizers act
on those edges.

Hold ``rst_n`` low for at least three ``clk`` periods. It is synchronized on
assertion and release, so a shorter pulse resets the whole main domain or none
of it. The SRAM enables are cleared at the third ``clk`` edge after ``rst_n``
falls, which lets a write in progress complete, and the rest of the main
domain is reset from the fourth. From that edge ``in_ready`` and ``res_valid``
are low. The main domain leaves reset at the fourth ``clk`` edge after
``rst_n`` rises.

``ring_rst_n`` is asserted at once and released through two flip-flops. While
it is low, ``ring_out_valid`` is low. The node ignores ring bytes at the first
two ``ring_clk`` edges after ``ring_rst_n`` rises and takes them from the
third.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset alone
     - is cleared or stopped
     - keeps running or is kept
   * - ``rst_n``
     - the engine stops (``RUN`` = 0), the sticky bits of STATUS and RECORDS
       are cleared, a
       result not yet given is dropped, and the input drops beats up to the
       next record end once the engine is started again, unless the start
       sets ``ALIGNED``
     - span words and every per-column counter are kept. The ring node
       forwards frames and answers a request for itself with RESET, within
       20 ``ring_clk`` cycles of its last byte
   * - ``ring_rst_n``
     - the frame that the node is receiving or sending is dropped, and a
       request cut by the reset may or may not have been done
     - the main domain keeps running, including an engine that is started

Every ring access must therefore be safe to repeat. Neither reset touches the
span words or the counters, which are held in SRAMs and a register without
reset. After power-up you must write every span word and send a counter clear
before the first record. The full rules, including the order of a request
that meets the end of a main reset, are in *Mask-test engine interface*,
section *Resets*.

Register ring
-------------

The ring is a daisy chain of nodes on one ``ring_clk``. Connect
``ring_out_valid``, ``ring_out_sof`` and ``ring_out_data`` of each node to
``ring_in_valid``, ``ring_in_sof`` and ``ring_in_data`` of the next, and close
the chain at the ring master at both ends. Tie ``ring_node_id[3:0]`` of every
node to its own number, which gives up to 16 nodes on one ring. The pins are
static in operation and sampled on ``ring_clk``.

A node forwards every byte that is not a request for itself with one
``ring_clk`` of delay and ``ring_in_sof`` unchanged. It answers a request for
itself with an 11-byte frame on 11 consecutive ``ring_clk`` edges, and drops
the bytes that arrive while it sends. The master must keep one frame on the ring at a time.
Memory commands are answered BUSY unless the engine is idle. The frame
format, the commands, the registers and the bounds on the answer's time are
in *Mask-test engine interface*, section *Register ring*.

Scan
----

Scan is full, in ten chains that shift on the rising edge. Chains 0 to 8 are
on ``clk`` and chain 9 on ``ring_clk``, and no chain crosses between the
clocks. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The lengths below
are those of the chain list of run 033. The shift simulation of that run's
final netlist (``make scan-shift-final``) shifted every chain with its listed
length, and its twin, with the scan inputs of two flip-flops of chain 4
swapped, failed on chain 4 alone.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - chain
     - clock
     - flip-flops
     - shift clocks to load
   * - 0, 2, 4, 6
     - ``clk``
     - 727 each
     - 727
   * - 1, 3, 5, 7, 8
     - ``clk``
     - 728 each
     - 728
   * - 9
     - ``ring_clk``
     - 116
     - 116

The chains hold 6,664 flip-flops in all. A full load of the longest chain
takes 728 shift clocks, 29.1 us at the shift frequency.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - state
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 117.1875 MHz, ``ring_clk`` 25 MHz
   * - shift
     - 1
     - 1
     - both at 25 MHz
   * - capture
     - 1
     - 0
     -

While ``test_mode`` is 1 the reset synchronizers pass ``rst_n`` and
``ring_rst_n`` straight to the flip-flops, so hold both high through shift and
capture unless you mean to reset. ``scan_en`` holds every SRAM enable low,
which keeps the memories unchanged while shifting, and enables every clock
gate, so all flip-flops shift. A shift changes column 0's counter, which is
held in flip-flops, so send a counter clear after scan. In functional operation tie ``test_mode`` and
``scan_en`` to 0.

Sign-off holds ``test_mode`` and ``scan_en`` at 0 in ``func`` and at 1 in
``shift``, so it times neither capture nor the switching of ``scan_en``, and
capture has no signed-off frequency. The flow leaves both pins free and gives
them the whole ``clk`` period (an input delay of 0.0 ns), since ``scan_en``
changes only between a shift and a capture. Allow at least one shift period
for it to settle on either side of a capture. Runs up to 004 gave both pins
the 3.8 ns budget of the sample inputs; releases 1.0 to 1.3 give them the
period.

Hand-off views
--------------

``make views`` writes the views from the final layout under ``build/views/``.
The sizes are those of run 033, in bytes.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - file
     - contents
     - size
   * - ``mte.gds``
     - layout, with the SRAM layouts
     - 50,830,288
   * - ``mte.v``
     - final netlist without supply pins, for simulation and timing
     - 5,466,052
   * - ``mte_pg.v``
     - final netlist with ``VDD`` and ``VSS``, for LVS at the chip
     - 6,570,924
   * - ``mte.lef``
     - LEF abstract: outline, pins, supply straps, and obstructions from
       Metal1 to TopMetal1
     - 94,845
   * - ``mte_slow_1p08V_125C.lib``
     - timing model at ``slow_1p08V_125C``
     - 213,601
   * - ``mte_typ_1p20V_25C.lib``
     - timing model at ``typ_1p20V_25C``
     - 213,592
   * - ``mte_fast_1p32V_m40C.lib``
     - timing model at ``fast_1p32V_m40C``
     - 213,590
   * - ``mte_slow_1p08V_125C.spef``
     - parasitics of the final layout, capacitance times 1.12
     - 41,487,859
   * - ``mte_typ_1p20V_25C.spef``
     - parasitics of the final layout, capacitance times 1
     - 41,487,856
   * - ``mte_fast_1p32V_m40C.spef``
     - parasitics of the final layout, capacitance times 0.88
     - 41,487,859
   * - ``mte_func.sdc``, ``mte_shift.sdc``
     - the block's constraints in each mode
     - 6,572 and 4,772
   * - ``mte_clock.txt``
     - the ``clk`` figures of `Clocks`_ and the reference register's arrival
       at each corner
     - 1,688

Each timing model takes its input setup and hold tables at the slew of the
block SDC's ``sg13g2_buf_4`` driver without that driver's delay, so that your
timing counts your own driver once. The models of release 1.3 take every
input, the clock pins included, at that driver's slew, where those of release
1.2 took the clock pins at an ideal edge (see `Checking the views`_). Use the
SPEF files for flat timing of the chip. The other files in ``build/views/``
are work files of the model sessions.

Each model input's capacitance is its port net's whole load, wire and pins,
as the SPEF gives it. Drive every input of the model, clock pins included,
from your own cell, and let your timing count that cell's delay into the pin.
The clock latencies and clock arcs in the model already hold the slower edge
that a driven clock pin sees.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` reads the views back. It holds the abstract and the
netlists to the final layout, holds each model input's capacitance to its
port net's load in the SPEF within 1 fF, and times each model in a top that
instantiates it alone. At every corner it compares the worst slack of each
port group with sign-off's flat timing of the block. Outputs must agree
within 0.05 ns either way. An input may lie below flat timing by any amount,
because sign-off lists only the worst path at each endpoint, but not above
it by more than 0.05 ns.

Both sides time every input behind the same driver, as the table shows. The
top drives each model pin with the block SDC's ``sg13g2_buf_4`` and counts
the port budgets from the model's clock pins, so that the clock driver's
delay comes into launch and capture as it does in flat timing, where the
budgets count from a register's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - input
     - flat timing (sign-off)
     - model in the check's top
   * - data and reset pins
     - ``sg13g2_buf_4`` into the routed net
     - ``sg13g2_buf_4`` into the pin's capacitance, then the model's
       tables, taken at that driver's slew through the routed net
   * - clock pins
     - ``sg13g2_buf_4`` into the routed net, then the tree
     - ``sg13g2_buf_4`` into the pin's capacitance, then the model's
       latencies and arcs, taken at that driver's slew through the tree

In release 1.2 (run 018) the models took the clock pins at an ideal edge,
and the top left their driver out. Flat timing has both on every input, and
at the reset ports, whose bound counts from a register's clock arrival
without the capture latency, nothing cancels them. At ``slow_1p08V_125C`` in run 018 the
driver's delay came to 0.031 ns and the slower edge to 0.039 ns of latency,
so the models were 0.070 ns optimistic there. The check passed only because
other terms offset it, with ``rst_n`` 0.025 ns above flat timing, and run
016 read 0.064 ns above.

With the drive alike, the terms below remain. The figures are for
``slow_1p08V_125C`` in run 018, where the check's differences are largest.
They come from ``make views-check`` on run 018's final layout and sign-off,
and from ``report_checks`` on ``rst_n`` and ``ring_rst_n`` in OpenROAD
sessions that read the same layout, the views' SPEF and the block SDC, once
as flat timing and once as the model sessions time it. The flat session
gives sign-off's slack to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - term
     - sign
     - ``rst_n``
     - ``ring_rst_n``
   * - late clock arrival at the reference register: the model carries
       the net derate in the wire resistance, which slows the edges too
     - either way
     - 0.017 ns below
     - 0.011 ns below
   * - register taken as the mean clock arrival, chosen by each side in
       its own session
     - either way
     - 0.002 ns below
     - 0, the same register
   * - reset synchronizer's early clock arrival against the reference
       register's, which the top's reset bound uses
     - either way
     - 0.012 ns below
     - 0.013 ns above
   * - clock driver into the pin's capacitance against the routed net
     - either way
     - 0.001 ns above
     - 0.001 ns above
   * - input driver into the net's whole capacitance (0.064 and 0.22 pF),
       then a ramp at its slew through the net, against the driver into
       the routed net
     - model below
     - 0.015 ns below
     - 0.060 ns below
   * - extraction
     - none
     - 0
     - 0

Above means that the model's slack is the larger. The views' SPEF is
sign-off's extraction, with the same rules, cut resistances and capacitance
scale, so extraction adds nothing. The terms that can put the model above
flat timing add up to 0.033 ns, the larger of the two ports for each, if
they all fall the same way. The tolerance of 0.05 ns leaves 0.017 ns for the
layout to move them, so it stays. The reset synchronizer's term depends on
where the synchronizer sits in the clock tree. If its clock arrives farther
from the reference register's than the margin allows, the check fails
rather than passes a model whose reset bound is off.

In run 033 the check gives these largest differences. The models of
release 1.2, which took the clock pins at an ideal edge, read up to
0.025 ns above flat timing at ``slow_1p08V_125C`` in run 018 (``rst_n``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - corner
     - inputs, most above flat timing
     - outputs, either way
   * - ``slow_1p08V_125C``
     - 0.004 ns
     - 0.007 ns
   * - ``typ_1p20V_25C``
     - 0.003 ns
     - 0.005 ns
   * - ``fast_1p32V_m40C``
     - 0.003 ns
     - 0.009 ns

``make views-check-bad`` shows the check failing on an abstract without the
pin ``in_valid``, on the fast model named as the slow one, and on a slow
model without input capacitance, whose ``scan_in`` group reads 0.090 ns
above flat timing in run 033. A slow model written with the driver kept in its tables, so
that the top counts it twice, is not among those copies. It was checked
once on run 018 and fails on the ``ring_node_id`` hold figure, 0.092 ns
above flat timing, while its setup figures all lie below.

Status
------

Run 031 built release 1.4 (commit ``5b51978``) from a clean clone through
every stage to GDS and ran the whole sign-off in both modes at every corner.
The verdict is ``SIGNOFF PASS mte: 29 passed``. Setup holds by 0.130 ns at
``slow_1p08V_125C`` in ``func`` and hold by 0.023 ns at ``fast_1p32V_m40C``.
Transition, capacitance, clock pin slew, routing, antennas, DRC (the kit's
deck, no waiver; density not checked) and LVS pass. The project's own
checks pass: the clock report (insertion delay 2.442 ns, skew 0.485 ns), the
trunk report, the scan shift, the four-state check and the views check. No
miss of the requirements remains. With the sign-off's release bars
(``--release``) the verdict on run 031's build is ``SIGNOFF PASS mte: 30
passed``.

Run 033 built release 1.4's frozen files again from a clean clone and gave
the same final database, netlist and clock tree database byte for byte. Its
sign-off gave the same verdict, ``SIGNOFF PASS mte: 29 passed``, with the
same setup, hold, clock, power and IR figures, and every own check passed
with its failing twin failing. With the release bars (``--release``) the
verdict on its build is ``SIGNOFF PASS mte: 30 passed``. The figures of this
document are read from it.

ECO 1 (*Mask-test engine ECO 1: allowed violations*), which adds the
``ALLOW`` register, and ECO 2 (*Mask-test engine ECO 2: in_ready after an
abort*), which mends how ``in_ready`` falls after an abort or a stop at a
record boundary, are not part of release 1.4 and have no release yet. ECO 1
takes ECO 2 as well. Their layouts of run 035 pass their own sign-off (see
the README).

Release 1.3 (run 021, commit ``a09625c``) also passed sign-off but missed
the skew (0.620 ns); release 1.4's views replace its views. Release 1.2 (run 018, commit
``97e3fa6``) missed the insertion delay (3.020 ns), release 1.1 (run 011,
commit ``c0832eb``) the insertion delay, the skew and the trunk rule, and
release 1.0 (run 007, commit ``8c78b6b``) gave ``SIGNOFF FAIL``; do not use
their views. Later commits on the main line are not part of release 1.4.

The timing, power and IR figures take the SRAMs as the kit's Liberty and LEF
abstracts describe them, so every figure that involves a macro (its read
path, its clock pin, its share of power and supply current) is an estimate.

The following was not run:

* Capture timing with ``test_mode`` at 1 and ``scan_en`` at 0, and the timing
  of ``scan_en`` itself, as described under `Scan`_.
* The shift simulation of run 033 ran on the final netlist with lint
  waivers for the clock tree's unconnected dummy loads and a width warning
  in the SRAM's behavioural model, each kept to its file and message.
* Current density in the block's grid, and any IR drop outside the block.
* A balance figure for ``ring_clk``.
