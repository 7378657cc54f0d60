Mask-test engine plan
=====================

The mask-test engine (``mte``) checks every acquired record of one
oscilloscope channel against a display mask. Samples arrive 16 to a clock on
``clk`` (117.1875 MHz, 8.533 ns), which is the channel's 1.875 GS/s. Each
display column is reduced to its envelope and compared with the column's
three spans. Columns that can touch a span are read back from the sample
buffer, and every line segment of the trace is tested against the span edges.
Violations are counted per column and region in two counter banks, and each
record leaves with a pass/fail flag and its totals. The block is hardened
flat, as one level named ``mte``, on IHP SG13G2, at a long-life grade.

What you see at the ports and registers is specified in *Mask-test engine
interface*. This document gives the structure, the budgets behind it and the
floorplan.

Data flow
---------

A beat enters the input register and is written to the sample buffer at the
write pointer. The min-max unit reduces it to its minimum and maximum, and
folds them into the column envelope together with the previous sample and,
once it arrives, the next column's first sample. The span word of a column
is read ahead, as soon as the column before it ends, so that it is ready when
the column completes. When the column is complete, the coarse compare tests
the envelope against the spans. A column that can hit a region
is pushed into the refetch queue with everything the refetch needs. A clear
column is dropped, except the last column of a record, which always enters
the queue so that the record's result is given in column order.

The refetch pops one entry at a time and reads the column's beats back, one
beat a clock. Seventeen segment testers test the beat's segments, three
popcounts count the hits per region, and the column sums follow. The column
result goes to the record totals and to the counter banks, which add it to the
column's counts by read-modify-write.

Because the envelope covers exactly the points of the column's segments, and
consecutive segments share their end points, a column is queued exactly when
at least one of its segments hits. A clear column therefore has no
violations and needs no counter update.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - unit
     - module
     - function
   * - input
     - ``mte_input``
     - port register, framing state, cuts, drops, write pointer,
       backpressure
   * - sample buffer
     - ``mte_sample_buffer``
     - six ``RM_IHPSG13_2P_512x32_c2_bm_bist``, one 192-bit beat per address,
       port A writes, port B reads
   * - min-max
     - ``mte_minmax``
     - 16-sample minimum and maximum, column envelope, previous and next
       sample
   * - span tables
     - ``mte_span_table``
     - two ``RM_IHPSG13_1P_512x64_c2_bm_bist``, even and odd columns
   * - coarse compare
     - ``mte_coarse``
     - envelope against spans, holding register, queue push
   * - refetch queue
     - ``mte_refetch_queue``
     - ``QUEUE_DEPTH`` entries of 104 bits
   * - refetch
     - ``mte_refetch``
     - pops entries, reads one beat a clock, carries the previous sample
   * - segment tester
     - ``mte_segment_tester`` (x17)
     - region hits of one segment
   * - popcount
     - ``mte_popcount`` (x3)
     - 17-input population count
   * - counters
     - ``mte_counter_bank``
     - column 0 register, two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` with
       result FIFOs, read-modify-write, clear
   * - results
     - ``mte_result``
     - record totals, pass/fail, record counters
   * - registers
     - ``mte_registers``
     - control and status, memory access, main side of the ring bridge
   * - ring node
     - ``mte_ring_node``
     - ring clock domain, frame forward and answer, ring side of the bridge
   * - wrappers
     - ``mte_sram_2p_512x32``, ``mte_sram_1p_512x64``, ``mte_clock_gate``,
       ``mte_sync``, ``mte_reset_sync``
     - kit macros and cells, reset and synchronizer structures

Queue depth
-----------

The refetch reads at most one beat a clock and the input never delivers more,
so the queue only covers the refetch being busy with a long column while short
columns keep being decided. The sizing case is a 16-beat column that hits,
followed by one-beat columns that all hit. From then on the queue holds 17
entries, with one push and one pop a clock.

``in_ready`` is driven from a flip-flop and a column is pushed four edges
after its beat is accepted, with one more clock in the holding register at a
record's end. Six columns can therefore still be pushed after the almost-full
flag rises. The flag rises at ``QUEUE_DEPTH - 6`` entries and must stay low
at 17, so the flag level must be at least 18 and ``QUEUE_DEPTH`` at least 24.
A depth of 23 would raise the flag at exactly 17 and stall the source in the
sizing case. ``QUEUE_DEPTH`` is 24.

A queue entry holds the column number (10 bits), first beat address (9), beat
count (5), span edges and enables (51), previous and next sample with their
valid bits (26), and the hit, record-last and error flags (3): 104 bits.

Size
----

With ``QUEUE_DEPTH`` at its maximum of 24 the design synthesizes to 23,731
cells (the sign-off size figure, without ABC's buffers), 2,000 to 5,000 below
the 25,000 first planned, because the queue and the segment testers map to
fewer cells than estimated. The specification's limits plan 58,000 cells as a
ceiling, twice the requirements' estimate of about 29,000 placed cells, since
synthesis settings alone move the count by half. The design is neither padded
nor cut toward either figure.

The placed count follows from the synthesized cells and what the flow adds:
tie cells for the tied reset pins, the clock trunks, trees and padding
buffers, and the repair's buffers for slew, setup and hold.
``make cell-census`` counts them by origin on the final database. In run 004,
which gave every tied pin a tie cell of its own, the 43,890 placed cells were:

.. list-table::
   :header-rows: 1

   * - origin
     - cells
   * - synthesized logic
     - 23,731
   * - tie cells
     - 8,527
   * - clock tree buffers and dummy loads
     - 2,148
   * - clock trunk buffers
     - 11
   * - clock padding buffers
     - 995
   * - hold buffers
     - 3,012
   * - slew, capacitance and setup repair buffers
     - 5,271
   * - antenna diodes
     - 195

The flow now lets loads within one 25 um bin share a tie cell, up to the
fanout limit of 8, which leaves about 2,350 tie cells. The sharing at
placement bins a load by its instance's origin, so every tied pin of an SRAM
falls into the SRAM's one bin and its tie nets run along the whole pin edge
(up to 720 um in runs 007 and 008). The repair after routing therefore ties
the macro pins again by each pin's own bin (see `Repair after routing`_).
Run 013 binned each load at its pin at placement, with the macro pins in
bins apart from the cells: that made 604 tie nets to macro pins instead of
308, stood 179 tie cells instead of 106 (886 cells instead of 721) in the
73 um channel between the two span-table SRAMs, whose pin edges face each
other, and global routing then ended with 54 overflows (48 on Metal4), all
in that channel and at its two pin edges. The sharing at placement is back
to the instance's origin, whose placement routed in runs 007 to 011.

Pipeline and latency
--------------------

Edges are counted from the clock edge that accepts a record's last beat
(edge 0). The worst case without queueing is a last column of 16 beats that
hits, behind a previous column of 16 beats that also hits, so the previous
column's reads delay the first read by one clock.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - edge
   * - beat in the input register
     - 0
   * - sample buffer write registered, 16-sample minimum and maximum
     - 1
   * - column envelope
     - 2
   * - coarse compare
     - 3
   * - queue push
     - 4
   * - queue pop (the previous column's last read request is registered at 6)
     - 5 to 6
   * - 16 read requests, registered beside the macros
     - 7 to 22
   * - read data captured beside the macros
     - 9 to 24
   * - transport register
     - 25
   * - segment test
     - 26
   * - popcount
     - 27
   * - column sum and ``col_valid``
     - 28
   * - totals, result register, ``res_valid``
     - 29
   * - counter FIFO, read, capture, increment, write
     - 28 to 36

The result leaves about edge 29, within the 34-edge bound, and does not wait
for the counters. The measured figure is ``result_latency_clocks`` of the
workload run. Only a few stages are spare, so any stage added to the refetch
path needs this table updated first.

Memories and read paths
-----------------------

At the slow corner the macros give read data 6.4 to 6.7 ns after the clock,
so with the 1.113 late derate the read takes 7.2 to 7.5 ns of the 8.533 ns
period. The capture flop's setup and 0.26 ns of uncertainty leave 0.5 to
0.7 ns. Every read port is therefore captured in flip-flops placed within
50 um of its ``DOUT`` pins, with no logic between, and each macro's clock pin
must not arrive later than its capture flops.

The layouts up to release 1.3 kept far less. Run 021's worst read path
(``pair_bank[1].upper``, ``B_DOUT[7]`` to ``read_data[7]``, +0.121 ns;
``make read-paths`` on its final database, which lists the worst path of
every read clock pin in full) spends the period so:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part of the path
     - ns
   * - period
     - 8.533
   * - read, ``B_CLK`` to ``B_DOUT[7]`` (6.598 from the slow Liberty at
       0.046 ns of clock slew and 11 fF, times 1.113)
     - -7.343
   * - setup of the capture flop (``sg13g2_sdfrbpq_1``, a scan flop)
     - -0.325
   * - uncertainty
     - -0.260
   * - margin with both clocks together and no wire
     - 0.605
   * - wire from ``B_DOUT[7]`` to the flop: the flop stands 500 um east of
       the pin, behind two repeaters (``sg13g2_buf_8``, ``sg13g2_buf_16``)
     - -0.356
   * - launch clock at ``B_CLK``, late: 2.153, through the strip's tree and
       five fine pads
     - -2.153
   * - capture clock at the flop, early: 1.920, through the west branch, the
       capture gate and two tree levels
     - +1.920
   * - credit for the common clock path, which ends at the west trunk turn,
       0.746 ns in
     - +0.104
   * - slack (rounded)
     - +0.121

So the plan's 50 um does not hold in the layout: the placer puts the read
data registers by their loads, 450 to 500 um from their pins on the three
sample paths read, which costs up to 0.36 ns. The two clock paths part high
in the tree, so that the derates (late 1.113, early 0.95) fall on 1.4 ns of
the one and 1.3 ns of the other and the common-path credit is small. Up to
release 1.3 the read clock pins therefore led their capture flops by up to
0.6 ns to meet setup, and they were the earliest sinks of the clock.

From release 1.4 on, each read clock pin shares a buffer with its wrapper's
capture gate (see `Clock trunks`_), so the common path ends at that buffer
and its credit covers the whole clock path above it. With the pin arriving
at L and the earliest capture flop at C, both late, and D the late delay
from the shared buffer through the capture gate and the capture tree to the
flop (about 0.6 ns), the slack is

  (period - uncertainty - setup - read) - wire + (C - L) - (1 - 0.95/1.113) D

which for the sample buffers is 0.605 - wire + (C - L) - 0.09 ns, and for
the single-port macros (6.46 ns read, 7.19 ns derated) 0.15 ns more. The
tree stage aims each read clock pin at C - 0.1 ns (``CLOCK_READ_LEAD``), and
so does the clock trim after routing: with run 021's worst wire of 0.36 ns
that leaves 0.26 ns, twice run 021's slack, and the pin stays inside the
clock's window, a lead behind the flops that it feeds. In run 031 (release 1.4) the sample buffers' read paths
keep +0.137 to +0.341 ns (``pair_bank[0].upper`` the worst, against run
021's +0.121 ns) and the single-port macros' +0.439 to +0.657 ns, from
``make read-paths`` on the final database.

Every macro sits behind a wrapper, which registers the request beside the
macro and captures the read data there. A request presented in cycle k is
registered at the end of cycle k, latched by the macro at the end of cycle
k+1, captured at the end of cycle k+2, and is on the wrapper's read data in
cycle k+3. The read data holds until the next read is captured. Addresses and
write data are registered without reset. The enable flops are cleared on a
clock edge by ``mem_rst_n``, which falls a clock before the rest of the main
domain is reset, so a reset cannot corrupt a word. ``*_MEN`` is the enable
flop's output gated low while ``scan_en`` is high. ``*_DLY`` is tied to 1, the
bit masks to all ones, and every BIST input low.

Sample buffer
~~~~~~~~~~~~~

The buffer holds 512 beats. Pair k of the six macros stores beat bits 64k to
64k+63, and each macro 32 of them. Port A writes at the write pointer, and
port B reads only beats that are written and not yet released, so the ports
never address one word in the same clock. Beats are released in order: every
beat older than the oldest beat that the queue or the refetch still needs,
and older than the first beat of the oldest column not yet decided. The
buffer counts as almost full at 464 beats in use, which leaves room for the
beats in flight when ``in_ready`` falls.

Span tables
~~~~~~~~~~~

Column c's span word is in the even table for even c, the odd table for odd
c, at address c[9:1]. The engine reads the next column's word as soon as a
column ends, and after a reset. Ring accesses use the same port while the
engine is idle, and the engine's last read is repeated after each of them.

Counter banks
~~~~~~~~~~~~~

Column 0 is kept in a 60-bit register beside the banks, and the banks hold
columns 1 to 1,023, the even bank the even columns at address c[9:1] and the
odd bank the odd ones. Without the register, a record with an odd number of
one-beat columns would give the even bank two columns in a row at every
record boundary, and back-to-back records of 5 or 1,001 columns would
overload it for good. With it, two columns of one bank are always at least two
input beats apart.

Each bank does one read and one write for every column result it takes. A
read latched at edge t is captured at t+1, the saturating 20-bit increment is
registered at t+2, and the write is latched at t+3. A free-running phase bit
gives the even bank its reads on even phases and its writes on odd ones, and
the odd bank the opposite, so a bank never reads and writes in one clock and
takes one column every second clock. A read of a column whose update is still
in flight takes the in-flight value (same-column forwarding). One-column
records accumulate in the column 0 register, which can add one result a clock.

Column results still reach the counters in bursts, when the queue drains
after a long column and the columns of one parity are clear. Each bank has an
8-entry result FIFO with credit-based backpressure. The refetch holds 8
credits for each bank, spends one when it starts a hit column of that bank,
and gets it back when the bank takes the result out of its FIFO. Column 0 and
clear columns need no credit. A FIFO therefore never overflows, however many
results are in flight, and the refetch waits only when a bank really has 8
results outstanding.

The column 0 register has no reset, like the banks, and its load enable is
cleared by ``mem_rst_n``, so its count survives a main reset. A counter clear
writes 0 to all 512 words of both banks and clears the register.

Unit interfaces
---------------

Every unit of the main domain has ``clk`` and ``rst_n`` (asynchronous, active
low, from the reset synchronizer's ``rst_n``). Units with macros also take
``mem_rst_n`` and ``scan_en``. Single-bit names ending in a verb's past tense
are one-clock pulses. All ports below are driven from flip-flops unless noted.

Input and front end to the refetch queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - signal
     - from
     - meaning
   * - ``push_valid``
     - coarse
     - push one entry this cycle
   * - ``push_column[9:0]``
     - coarse
     - column number
   * - ``push_addr[8:0]``
     - coarse
     - sample buffer address of the column's first beat
   * - ``push_beats[4:0]``
     - coarse
     - beats in the column, 1 to 16
   * - ``push_span[50:0]``
     - coarse
     - span word bits 50:0
   * - ``push_prev[11:0]``, ``push_prev_valid``
     - coarse
     - sample before the column; invalid at a record's first column, where
       segment 0 of the first beat is the point s(a)
   * - ``push_next[11:0]``, ``push_next_valid``
     - coarse
     - next column's first sample; invalid at a record's last column, where
       segment 16 of the last beat is not tested
   * - ``push_hit``
     - coarse
     - the envelope hits a region; 0 only on a clear last column
   * - ``push_rec_last``
     - coarse
     - the column is the record's last
   * - ``push_error``
     - coarse
     - the record was cut; valid with ``push_rec_last``
   * - ``queue_almost_full``
     - queue
     - at least ``QUEUE_DEPTH - 6`` entries, from a flip-flop
   * - ``held_valid``
     - refetch
     - the queue or the refetch holds a column with beats not yet read
   * - ``held_addr[8:0]``
     - refetch
     - oldest beat address still needed by the queue or the refetch

Refetch to the sample buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - signal
     - from
     - meaning
   * - ``read_en``
     - refetch
     - read one beat (request cycle k)
   * - ``read_addr[8:0]``
     - refetch
     - beat address
   * - ``read_data[191:0]``
     - buffer
     - the beat, in cycle k+3, from the capture flops

Refetch to the counter banks and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - signal
     - from
     - meaning
   * - ``col_valid``
     - refetch
     - one column result this cycle
   * - ``col_column[9:0]``
     - refetch
     - column number
   * - ``col_above[8:0]``, ``col_center[8:0]``, ``col_below[8:0]``
     - refetch
     - the column's violations, 0 to 272
   * - ``col_hit``
     - refetch
     - the column was read; 0 for a clear last column (all sums 0)
   * - ``col_rec_last``, ``col_error``
     - refetch
     - the record ends with this column, and was cut
   * - ``even_freed``, ``odd_freed``
     - counters
     - the bank took one result out of its FIFO, one clock each; the
       refetch's credit for that bank returns

Registers to the units
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - signal
     - from
     - meaning
   * - ``run``
     - registers
     - ``CTRL.RUN``
   * - ``abort_pulse``, ``aligned_pulse``
     - registers
     - write of ``ABORT`` or of ``ALIGNED`` with ``RUN``, one clock
   * - ``dropping``
     - input
     - the input drops beats
   * - ``reset_dropped``, ``abort_cut``, ``column_cut``, ``record_cut``
     - input
     - events for the sticky status bits, one clock each
   * - ``input_idle``
     - input
     - no record begun and no beat in the front end's registers
   * - ``front_idle``
     - coarse
     - min-max, holding register and coarse compare hold no column
   * - ``refetch_idle``
     - refetch
     - queue empty, no read or column sum in flight
   * - ``counter_idle``
     - counters
     - FIFOs empty, no read-modify-write or clear in flight
   * - ``span_read``, ``span_write``, ``span_column[9:0]``,
       ``span_wdata[63:0]``
     - registers
     - one span access while idle
   * - ``span_done``, ``span_rdata[63:0]``
     - span table
     - access finished, read data valid with it
   * - ``count_read``, ``count_clear``, ``count_column[9:0]``
     - registers
     - one counter access while idle
   * - ``count_done``, ``count_rdata[59:0]``
     - counters
     - access or clear finished, read data valid with it
   * - ``records_given[31:0]``, ``records_failed[31:0]``
     - results
     - the RECORDS register

The engine is idle when ``run`` is 0 and ``input_idle``, ``front_idle``,
``refetch_idle`` and ``counter_idle`` are all 1.

Macro wrappers
~~~~~~~~~~~~~~

``mte_sram_2p_512x32``: ``clk``, ``mem_rst_n``, ``scan_en``, ``write_en``,
``write_addr[8:0]``, ``write_data[31:0]``, ``read_en``, ``read_addr[8:0]``,
``read_data[31:0]``.

``mte_sram_1p_512x64``: ``clk``, ``mem_rst_n``, ``scan_en``, ``enable``,
``write``, ``addr[8:0]``, ``write_data[63:0]``, ``read_data[63:0]``.

Both follow the timing under *Memories and read paths*.

``mte_clock_gate``: ``clk``, ``enable``, ``scan_en``, ``gated_clk``, on
``sg13g2_slgcp_1``. ``mte_sync``: ``clk``, ``rst_n``, ``d``, ``q``, two
flip-flops with parameter ``RESET_VALUE``. ``mte_reset_sync``: ``clk``,
``test_mode``, ``raw_rst_n``, ``mem_rst_n``, ``rst_n``, with parameter
``SYNC_ASSERT``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 8.533 ns in ``func``, 40 ns in ``shift``
     - everything but the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns in both modes
     - ring node, asynchronous to ``clk``

The two domains meet in a four-phase request and acknowledge handshake, with
two-flop synchronizers on each level. The request fields (command, address,
data) and response fields (status, data) have no reset, are held while their
level is high, and are sampled only once the level is seen.

The main reset is synchronized on assertion and release
(``SYNC_ASSERT = 1``). Two flip-flops without reset sample ``rst_n``. Their
output is ``mem_rst_n``, which clears the macro enables and the column 0 load
enable at the next edge. Two more flip-flops give ``rst_n`` of the main
domain, which resets the rest asynchronously one clock later. The ring reset
is asserted asynchronously and released through two flip-flops
(``SYNC_ASSERT = 0``). In ``test_mode`` both synchronizers pass the pins
through.

The main side of the bridge holds a flag that is cleared by the main reset and
set once the synchronized request has been seen low. Its inverse is the reset
indication, which the ring node synchronizes. The main side takes a request
only while the flag is set, so a short main reset that the ring domain never
samples still holds the indication until the ring node has withdrawn its
request. While an access is in progress the main side watches the
synchronized request. If it falls before the access ends, the access is
finished without an acknowledge, and the next request is taken only after
that. The ring node raises a new request only after it has seen the
acknowledge low.

Modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift`` (both
at 1, both clocks at 25 MHz). Scan is full, with ten chains: nine on ``clk``
and one on ``ring_clk``, none crossing domains. Clock gates are
``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``, on the queue entries, the
register file, the refetch pipeline and the ring frame registers.

The long-life grade is one script that reads the installed kit at build time.
It sets a late cell derate of 1.113 (5% on-chip variation and 6% aging), an
early cell derate of 0.95, net derates of 1.05 and 0.95, in every mode and
corner, transition limits of 1.0 ns on data and 0.5 ns on clock nets, and a
non-default rule at twice the kit's width and spacing on Metal4 and Metal5
for the clock trunks. Setup is signed off at ``slow_1p08V_125C`` and hold at
``fast_1p32V_m40C``, with 0.26 ns of setup and 0.05 ns of hold uncertainty.

Parasitic estimates
-------------------

The tree step balances the clock on parasitics that the tool estimates from
global routes, layer by layer, with the values in ``flow/layer_rc.tcl``, and
the global routing step times and repairs the design on them. Sign-off extracts the routed layout with
the kit's OpenRCX pattern rules at nominal, 20 ohm per cut on Via1 to Via4,
4 ohm on TopVia1 and 2.2 ohm on TopVia2, and scales the capacitance by 1.12 at
the slow corner and by 0.88 at the fast corner. The flow's values are derived
so that its estimates follow that extraction.

The figures come from run 004's databases. The global routes after the clock
tree were estimated, and the detailed router's output, which has the same
netlist, was extracted as sign-off does and scaled to the slow corner, so
that every net is compared with itself. The kit's values were off in three
ways:

* Global routes run longer than the routed wires, by 45% on Metal2, 32% on
  Metal3, 13% on Metal4 and 8% on Metal5.
* The routed wires extract at 0.140, 0.167, 0.145 and 0.171 fF/um on Metal2
  to Metal5 at nominal. The kit gives 0.169, 0.183, 0.166 and 0.086 fF/um,
  without corner scaling, so Metal5 counts half its capacitance.
* Metal2 to Metal5 all extract at about 0.44 ohm/um, against the kit's 2.5
  ohm/um on Metal2 and 0.65 ohm/um on Metal4 and Metal5, and the kit's vias
  take a tenth of sign-off's cut resistance. Vias carry 80% of a data net's
  extracted resistance.

The vias therefore take sign-off's cut resistance. The layer resistance is
fitted per um of routed wire. The layer capacitance is fitted over every net
except the trunks per um of global route, which folds the detour in, and is
scaled by 1.12, 1.0 and 0.88 at the slow, typical and fast corners. The wire
values for placement estimates are fitted the same way on a placement
estimate of the same database, with the vias included in the resistance.

.. list-table::
   :header-rows: 1

   * - layer
     - resistance (ohm/um)
     - capacitance, nominal (fF/um)
   * - Metal2
     - 0.445
     - 0.125
   * - Metal3
     - 0.445
     - 0.167
   * - Metal4
     - 0.436
     - 0.146
   * - Metal5
     - 0.442
     - 0.170
   * - signal wire (placement)
     - 2.41
     - 0.167
   * - clock wire (placement)
     - 2.15
     - 0.154

The comparison was made on two sets of global routes: the routes stored in
the global routing database, where the trunks follow the laid trunk guides,
and routes made again as the tree step makes them for the balance. The table
gives the estimate over the extraction at the slow corner on the stored
routes, where the balance routes give the same capacitance within 1%, and the
clock arrival error over the 6,696 ``clk`` and ``ring_clk`` sinks on both.

.. list-table::
   :header-rows: 1

   * - figure
     - kit's values
     - derived values
   * - data nets (36,920), total capacitance
     - 0.965
     - 1.012
   * - data nets over 5 fF, capacitance error per net (1 sigma)
     - 23.4%
     - 21.3%
   * - SRAM pin nets (3,362), total capacitance
     - 0.904
     - 0.997
   * - clock leaf nets (2,589), total capacitance
     - 0.949
     - 0.966
   * - data nets, Elmore delay to sinks over 10 ps
     - 1.14
     - 1.03
   * - clock leaf nets, Elmore delay to sinks over 10 ps
     - 1.76
     - 1.45
   * - data nets at the fast corner, total capacitance
     - 1.23
     - 1.01
   * - clock arrival error on the balance routes, mean (1 sigma)
     - +0.402 ns (0.083 ns)
     - +0.134 ns (0.081 ns)
   * - clock arrival error on the stored routes, mean (1 sigma)
     - +0.191 ns (0.059 ns)
     - +0.372 ns (0.065 ns)
   * - setup WNS on the balance routes (extracted: -0.831 ns)
     - -0.23 ns
     - -0.27 ns

Below the trunks the estimate now follows the extraction stage by stage. The
error of a clock buffer's delay has fallen from 9.4 to 6.8 ps and that of a
leaf wire's delay from 7.7 to 5.3 ps (1 sigma, balance routes). Three errors
remain, and none of them depends on a layer value:

* Trunks. On the balance routes the trunk nets read about 0.19 fF/um of
  routed trunk with either set of values, while at double width and spacing
  they extract at about 0.09 fF/um. Their capacitance reads 1.6 times too
  high, which adds 24 ps at each trunk buffer and makes up most of the
  remaining 0.13 ns. On the stored routes the trunk guides give every load a
  run of its own, so the diode beside each trunk buffer doubled the run, and
  every pin a via stack to Metal5. There the trunks read 3.4 times their
  extracted capacitance, and the west branch arrived 0.48 ns late against
  0.25 to 0.33 ns for the other ``clk`` branches. The guides now reach each
  diode from the buffer beside it.
* Detours. The spread of 0.08 ns comes mostly from the few clock nets whose
  global route detours where the detailed router does not. Of 1,478 clock
  nets over 10 fF, 15 read more than 1.5 times off, and the register file's
  gated clock net reads 308 fF against 85 fF, which puts its registers
  0.19 ns late. The 6,372 sinks below none of these nets spread by 0.034 ns.
* Neighbours. The capacitance of a single net scatters by 21% because its
  coupling depends on its neighbours. The worst setup path of run 004 runs
  through Metal4 and Metal5 nets in the middle region that extract 20% to 35%
  above their estimate, so the estimate still reads setup about 0.56 ns too
  optimistic and the setup margins of the repairs are still needed.

Floorplan
---------

The die is a 1.5:1 rectangle, wider than tall, sized so that the synthesized
standard cells and the macros fill 53% of the core. The macros cover
1.504 mm2 (six 685.49 x 219.77 um and four 784.48 x 191.34 um). Standard-cell
area leaves out the buffers that ABC inserted, which the flow removes.

The frozen RTL (see the README, section RTL freeze) synthesizes to
473,692.7 um2 in 23,733 cells. The core must then hold (0.474 + 1.504) / 0.53
= 3.733 mm2, which at 1.5:1 and on the row and site grid is
2,370.24 x 1,580.04 um. With a 10 um margin on each side the die is
2,390.40 x 1,602.72 um, 3,831,141.9 um2 (3.831 mm2). The sample column,
1,535.21 um tall once its channels are snapped to rows, fits the core height
with 44.8 um to spare, so R8 holds.

This outline is fixed in the floorplan script (``flow/dimensions.tcl``,
``core_width`` and ``core_height``). The script still derives the outline from
each synthesis report and prints it beside the fixed one, with a warning when
the two differ, and stops the flow if the sample column or the east column
does not fit.

* West strip: 40 um of rows between the west core edge and the sample
  buffer, for the input register bank, with the sample pins along the west
  edge in bit order. The column has no halo on its west face.
* Sample column: the six 2P macros stacked at the west in three face-to-face
  pairs (lower macro MX with pins up, upper macro R0 with pins down), with a
  65 um channel inside each pair and 10 um between pairs. Pair k stores beat
  bits 64k to 64k+63. Its capture flops, request registers and tie cells sit
  in the channel, which opens east into the middle region. The column is
  6 x 219.77 + 3 x 65 + 2 x 10 = 1,533.6 um tall.
* Middle region: min-max, coarse compare, queue and refetch beside the
  channel mouths, the segment testers nearest the read data, and the result
  logic along the north edge under the ``res_*`` pins.
* East column, south-east corner: the counter pair against the south edge
  and the span pair above it, both face-to-face. The span channel is 65 um
  and the counter channel 120 um, because it holds the capture and write
  registers of both banks and the read-modify-write loop.
* North-east: clock entry, ring node, bridge and register file, with the ring
  pins on the east edge above the east column.

Macro halos are 40 um toward the middle region, and none against the core
edge, on the sample column's west face, inside a pair, or between the sample
pairs. Orientation is R0 or MX only. Besides the halos, rows stop 2 um short
of every macro on every side: a row that ends on a macro's edge puts its
Metal1 rail on the macro's own Metal1, and cells beside the edge break the
kit's well and implant spacing to the macro's devices (NW.b1 asks for
1.8 um).

Power grid
----------

The grid has Metal1 rails along the rows and TopMetal1 straps across the
whole core, 2.2 um wide at a 75.6 um pitch, which are the block's supply pins.
Over the SRAMs, Metal5 straps 2 um wide at a 25 um pitch cross the macros'
Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join the TopMetal1 straps
above. ``VDDARRAY!`` is on ``VDD``. TopMetal2 is left to the chip, and signals
use Metal1 to Metal5. The flow stops when an SRAM supply pin has no via to the
grid. Static IR drop must stay within 3% on each rail, fed at the points where
the chip's TopMetal2 straps cross the block's TopMetal1 straps. The chip's
TopMetal2 straps are taken to run east to west, VDD and VSS alternating every
100 um, so each rail has a TopMetal2 strap every 200 um. Each rail's
TopMetal1 straps stand 75.6 um apart, which gives 256 feed points per rail on
the current outline. ``scripts/power_sources.tcl`` writes them into
``signoff/power_sources.toml`` from the placed database.

Clock trunks
------------

The ``clk`` trunk is a chain of placed buffers from the north-east corner
along the north of the middle region to branch buffers at the east mouth of
the middle sample channel, at the centre of the middle region and at the
east column, and to a spine down the west strip. The strip's run leaves the
trunk at its west turn and passes north of the sample column to a spine
buffer at the strip's north end, whose net runs down the strip and feeds
three branch buffers in it, one at the height of each sample channel. In
runs 023 to 025 the spine buffer stood by the middle branch, and the trunk
report failed there: the run down to it and the spine up from it lay side
by side in the 40 um strip, and the buffer's diode, with no row at its
place, stood 11.87 um from its input (*Runs 024 and 025: the trim on the
final wires, and the strip spine off the trunk rule*). The strip has branches of its own
because its input registers lie a column's width (about 700 um) west of the
channel mouth, and in run 004, driven from there, they were the latest group
of the tree. Up to release 1.3 the strip had one branch buffer at its
middle; the tool stood that tree's upper levels at the middle of all its
sinks, east of the sample column, and the strip's leaf buffers hung on wires
of up to 700 um: the nine latest registers of run 021. The strip's
registers now go to the nearest of the three strip branches, and every other
sink to the nearest branch of all, so that the west half of each sample
channel hangs on the strip branch at its mouth. It is routed on Metal4 and Metal5 at twice the kit's width
and spacing, and does not cross an SRAM. Each trunk buffer's input has an
antenna diode: on run 010's routed layout with them disconnected, the input of
``clk_branch_middle``, at the foot of a 777 um Metal4 run, stands at ratio
214.77 against 200. The diode's pin stands 25 um from the buffer's input
pin toward the driver (``CLOCK_TRUNK_DIODE_GAP``, over three global cells),
under the input pin's column where the trunk comes in along y, on a row site
that the legalizer keeps (a place without a row is passed over for the next
direction, and a diode aside of both its input's column and row once the
buffers are legal is placed again from its buffer's legal place), so that the router reaches it with a via stack of
its own from the trunk's layers. Beside the buffer, up to release 1.1, the
router joined the two on Metal2 and Metal3 within their one global cell,
past the trunk report's 1 um allowance for a via stack (8 of run 011's 38
segments off the rule). Run 012 tried 15 um from the buffer's middle, not
held: on its detailed routes 7 trunk segments stayed off the rule, 2 where
the legalizer left a diode in the next global cell and the router joined it
on Metal3 again, and 5 at the three inputs whose diodes stood 4 um aside of
the input's column (a Metal3 hop to each diode, and 2 Metal2 runs at one
input); the 25 um gap and the column were set from those and were checked on the
placed trunk only (every diode pin within 0.61 um of its input's column or
row, and 22.6 to 26.8 um from it), not routed. The tree below each branch buffer is
built by the tool with at most 8 sinks to a buffer, because the kit's Liberty
limits every cell to a fanout of 8. The ``ring_clk`` trunk from its east pin to
its first branch obeys the same rule. Insertion delay must stay within 3.0 ns
and skew within 0.6 ns over every ``clk`` sink, SRAM clock pins included, at
the slow corner with derates. An SRAM's clock may lead its capture flops inside
that window, never trail them.

The tool balances each tree that it builds, but not the trees against each
other: a gated branch, an SRAM clock pin and a tap's ungated registers start
at different depths. The tree step therefore moves the clock gates before the
trees are built and balances the trees after, on global routes. The repair
after routing trims the leaves once more on the routed wires.

* Clock gates. The placer leaves a clock gate by its enable logic, up to
  447 um from the registers that it clocks, and the gate's single drive then
  drives a long wire to its tree. In run 015 the transport gate's group
  arrived 0.9 ns after the median group and set the balance's target. Every
  gate further than 50 um from the middle of its loads is moved to that middle
  before the tree is built (``CLOCK_GATE_REACH``), and its enable net takes
  the distance instead.
* Groups. Every clock sink below the branch buffers falls in one group: the
  registers behind one clock gate, one SRAM clock pin, one subtree of a tap's
  ungated registers (the leaves below one buffer), or one register on a net
  that also drives tree buffers. A group's roots are the tree pins that lead
  only to its sinks, so padding in front of them delays no other group.
* Read branches. Before the balance, each SRAM's read clock pin (port B of a
  sample buffer, the single port of the others) and its wrapper's capture
  gate are put behind one new ``sg13g2_buf_8`` at the gate
  (``CLOCK_LOCAL_BUFFER``), and tree buffers left without loads are removed.
  The read path's launch and capture clocks then part only there, so the
  setup check credits the whole clock path above it (see *Memories and read
  paths*). Up to release 1.3 the sample buffers' read clock pins hung on the
  strip's tree and their capture gates on the west branch, which parted at
  the west trunk turn.
* Lift. A clock gate or register subtree whose mean arrives more than 0.15 ns
  after the median group moves one level up its tree, where the parent net
  has room under the fanout limit, for up to three rounds. A capture gate
  lifts with its SRAM read clock pin, by moving their shared buffer.
* Window. After the lift, the latest sink sets the end of a window as wide as
  the aimed skew, 0.34 ns (``CLOCK_SKEW_AIM``). A group whose sinks all lie
  in the window is left alone. A group whose earliest sink comes before the
  window is padded by what it lacks, plus half of its room up to the window's
  end but no more than 0.06 ns, and never past the end. An SRAM write clock
  pin (port A of a sample buffer) aims 0.15 ns ahead of the window's middle
  and never before its start. An SRAM read clock pin aims 0.1 ns before the
  earliest of its own capture registers (``CLOCK_READ_LEAD``), as they will
  stand after the round, which *Memories and read paths* derives.
* Taps. In the first padding round each tap is padded by the least lack of
  its groups, in ``sg13g2_buf_16`` stages behind the branch buffer, so that
  the trunk still ends at the branch buffer's input and its diode; up to
  release 1.1 the chain stood in front of the buffer, where the hops between
  its pads and the diode were 29 of run 011's 38 trunk segments off the rule.
* Chains. A group's first chain is a driver at the middle of its roots,
  sized for their number (``sg13g2_buf_2`` up to 2 roots, ``_4`` up to 4,
  ``_8`` up to 8), behind ``sg13g2_dlygate4sd3_1`` delay cells for each
  0.63 ns and ``sg13g2_buf_1`` cells for the rest in steps of 0.105 ns. A
  group takes a chain only if the driver alone, about 0.3 ns with its wire,
  keeps the group inside the window. Later rounds add or take off
  ``sg13g2_buf_1`` cells in front of the driver, measured again on new global
  routes each round, so that a first chain's cost need not be known exactly.
  Roots further than 100 um from the middle of their cluster take a chain of
  their own (``CLOCK_PAD_REACH``), since one chain for roots that lie apart
  adds a wire out to the middle and back (in run 011 the latest sinks hung on
  pads 470 um north of the leaves that they drove). *Mask-test engine clock
  padding cells* derives the cells, their steps and their power.
* Leaves. A group's own tree spreads its sinks, so after the group rounds each
  leaf buffer whose earliest register still comes before the window takes
  ``sg13g2_buf_1`` cells in front of its input, and each early register on a
  net that also drives tree cells takes them in front of its clock pin, for
  up to four rounds, each measured on new global routes.
* Fanout. Tree nets that the tool left with more than 8 loads are split by
  position behind new buffers before the balance.

The groups are measured on global routes with the routing stage's own
congestion iterations, since a quicker route detours where it overflows.

Detailed routing moves each leaf by its own amount. In run 018 (the balance
of release 1.2, padded to the latest group's mean in ``sg13g2_buf_8`` pads)
the spread read 0.429 ns on global routes, 0.511 ns on the detailed routes
and 0.463 ns on the final layout, whose repair routes every net again; in
run 016 it grew from 0.567 to 0.706 ns. So the clock is trimmed once more
on the final wires, as the last edit after routing: where its spread is
wider than 0.5 ns, the late tail loses fine cells down to the 99% figure,
the latest register left ends a window of 0.5 ns (``ECO_CLOCK_SKEW_AIM``)
and each leaf before it takes cells in front of its buffer, within the
setup slack of its registers' paths, and only the nets that the trim
changes are routed again (see `Repair after routing`_). The aim leaves the limit a margin for what those
routes move. Up to release 1.3 this trim came before the repair's route of
every net, to a window of 0.36 ns, and that route moved the sinks again: in
run 021 the final layout read 0.620 ns.

Repair after routing
--------------------

The last repair reads the routed database, extracts it as sign-off does and
reads the result at each corner. It repairs slew, capacitance, setup and
hold at all three corners with the clock networks marked do-not-touch,
legalizes the new and resized cells with every other cell locked, and routes
every signal net again (an incremental route of the changed nets did not
converge, see *Run 005: closure, first tree on the fitted estimates*).

A net that the repair makes, or whose pins it changes, has no extracted
wire, and the timing engine then counts it with no wire at all (the tool
warns ``EST-0027 no estimated parasitics``; a test on a small routed block
showed every new buffer's output net unannotated after the repair). Such a
net is estimated from its placement after the repairs, but in run 008 those
estimates did not reach the timer, which reads each corner's extraction, so
the step finds nothing to do. Running the repair again on a mix of
estimates and extraction is not possible either: with an estimate in force,
``repair_design`` replaces every net's extraction with an estimate (seen on
the same test).
The stage therefore avoids making nets where it can, and works in this
order (``flow/eco.tcl``, ``flow/eco_sizing.tcl``, ``flow/eco_ties.tcl``):

#. The incremental global route starts before the first edit, since only the
   nets made or changed after its start get global routes (run 010's first
   try stopped with 369 new tie nets unrouted).
#. Clock leaves. A register clock pin over 0.12 ns at the typical corner
   gets a buffer halfway between its leaf's driver and the pin. Sign-off
   holds every clock pin to 150 ps at that corner, a limit that no Liberty
   view carries, so no repair sees it. The pins over it (up to 0.215 ns) lay
   200 to 980 um from the tree buffer that drives them, where the wire
   itself slows the edge, so a stronger driver would not help. A tree
   buffer's input over 0.45 ns gets a buffer the same way: in run 019 the
   west strip's seven leaf buffers hung on one net 700 um from its driver,
   at 1.05 ns, once the balance no longer padded that group.
#. Tie cells of the macro pins. Each tied SRAM pin is tied again from a cell
   beside its own 25 um bin of the pin edge, at most 8 pins to a cell (see
   `Size`_ for the fault in the sharing at placement).
#. SRAM outputs. An SRAM output that drives more than 40 fF at the slow
   corner gets an ``sg13g2_buf_4`` at its pin. The threshold is 5/8 of the
   64 fF limit, because routing every net afresh moved one output from 45 to
   65 fF in run 009.
#. Sizing. The driver of every net but a clock net that breaks a slew or
   capacitance limit on its extracted wire is sized up a step at a time,
   with one step more as margin. A resized driver keeps its net and the
   net's extraction, so the timer still sees the wire. Flip-flops may grow,
   since every net is routed again.
#. ``repair_design`` takes what sizing left, without ``sg13g2_buf_1``: the
   repeaters that it spaces on estimates were the weakest cells on the
   longest new nets, up to 982 um for a ``sg13g2_buf_1`` in run 008.
#. Setup and hold repair with their margins.
#. Sizing on estimates. The drivers of the nets that the repairs made or
   changed are sized against 0.75 ns of slew on their placement estimates,
   a quarter under the limit, because the routed wire runs longer where the
   router detours. With the limit itself, one repair buffer's input stood
   at 1.044 ns at the slow corner once routed (*Run 014: the clock balance
   routed, one slew miss after the repair*).
#. Legalization of the new and resized cells, the global routes of the
   changed nets, and a detailed route of every net with the trunk guides
   laid again, followed by up to three rounds of antenna diodes.
#. Antenna gates. A gate that still breaks an antenna rule after the diode
   rounds is sized up two steps, which more than triples an
   ``sg13g2_buf_2``'s input area. In runs 009 and 010 the router joined
   each new diode above the violating Metal2, and one net stayed over the
   rule (ratio 220 against 200 at sign-off). This step was tried on run
   010's routed database in a session of its own, not yet in a full run.
#. Marker rounds. The nets named in the router's last markers lose their
   wires and are routed again, for at most four rounds. From the second
   round on, every net whose global route passes within 5, 15 and then 30 um
   of a marker on its layer is routed again with them, because in run 019
   three data nets shorted each other on Metal5 over the west SRAM column in
   both rounds of their own, and on the same routed database with the
   repair of commit ``c3340a0`` one short stood through a round at 5 um.
The clock's last trim and the hold cells follow on the repair's database
in sessions of their own (``flow/eco_clock.tcl``), up to two rounds, each
reading the database from disk and the parasitics of its last extraction:

#. Clock trim. Where the clock's spread is wider than 0.5 ns
   (``ECO_CLOCK_SKEW_AIM``) plus the window tolerance, the late tail comes
   down first: a register point more than the tolerance after the 99%
   figure loses fine cells in front of its chain for what it stands after
   it, where every sink below the chain stays inside the window's new
   start. In run 028 five ``u_coarse.push_entry`` registers stood 0.19 ns
   after the 99% figure behind three fine cells each, and the window that
   they ended left 43 pad points before its start. Then the latest register
   left ends a window of 0.5 ns, each leaf before it takes cells in front of
   its buffer, each SRAM write clock pin comes within 0.5 ns of the latest
   register, and each SRAM read clock pin aims 0.1 ns before its earliest
   capture register, as at the tree stage, but not before the window's
   start: on run 023's detailed routes three read clock pins stood before
   the earliest register. Where the capture registers stand less than a
   lead after the window's start, their capture gate first takes cells in
   front of it for what they lack, and the pin follows them, so that the
   read path keeps its lead; with the pin moved alone, one read path of run
   023 fell to +0.041 ns. The capture registers are raised further where
   the worst read path from the pin would stay under 0.15 ns
   (``ECO_READ_SLACK``), a raise counting at the ratio of the early to the
   late cell derate on the capture side: in run 025 that took
   ``pair_bank[1].lower`` from +0.106 to +0.194 ns, and the worst sample
   buffer read path was +0.133 ns.
#. Setup limits of the trim. A cell in front of a point starts every path
   from its registers later, and one taken off ends every path into them
   sooner. New cells are read back once they stand and come off again,
   nearest first, while the worst setup slack of the paths from the point's
   registers is under 0.05 ns (``ECO_TRIM_SETUP_MARGIN``); a capture gate's
   raise is held the same way; a point loses a cell only for half a step
   or more, and only while the paths into its registers keep the margin.
   In run 028 one fine cell, counted as 0.105 ns but taking 0.179 ns before
   a leaf's ``sg13g2_buf_16``, went in front of ``u_input.beat_data``
   registers whose paths across the die had 0.206 ns, and setup ended at
   -0.019 ns.
#. Hold cells, after the trim. The repair judges hold on the first routes,
   and a net that the router had detoured can come back shorter from the
   new route; the trim moves clock pins too. An endpoint that is then under
   0.02 ns of hold slack at any corner gets an ``sg13g2_dlygate4sd3_1`` in
   front of it, or in front of the buffer that drives it where the endpoint
   is a macro pin. In run 015 the write data net of both span tables fell
   from 0.262 to 0.141 pF on the new route, and the two ``A_DIN[32]`` pins
   missed hold by 0.004 ns at the fast corner; on that database one delay
   cell and one diode took them to +0.069 ns, with setup at +0.071 ns. Up to
   run 028 the hold cells came before the trim, and its second round's move
   of ``pair_bank[0].lower``'s read clock pin left the read address 0.024 ns
   short of hold at the fast corner.
#. Routing. The new cells are legalized with every other cell locked. Only
   the nets that the round made or whose pins it changed are routed again,
   with the nets at SRAM pins and ports and the trunk nets on their guides,
   then one round of antenna diodes, gates sized up for what the diodes
   leave, and the marker rounds. A trunk net then left with a segment below
   Metal4 more than 1 um from its pins is routed again with every net whose
   global route passes within 3 um of it (``ECO_TRUNK_REACH``), up to two
   times: in run 028 the first round reached ``clk_branch_west``'s diode by
   a 1.26 um Metal2 jog. Left in place, the trunk nets are cut by the router
   (``clk_trunk_turn_east_net`` from 1,373.64 to 79.08 um in a trial on run
   028's database). The round fails, and the database before it stands, if
   a net is left in the markers, if a trunk segment stays off its layers,
   or if a clock net outside the round lost half of its wire.

Three findings set this form, all on run 021's routed database. Up to
release 1.3 the trim came before the repair's full route: it added 1,139
cells, and the new routes of every clock net then moved the latest
registers 0.065 ns later and one read clock pin 0.075 ns earlier. Routed
in the same session after an extraction, which drops the router's patches
from the database in memory, the round met 367,375 violations in the
router's first iteration; read from disk with its parasitics from the SPEF,
2,251. The router stops on the off-track stubs at SRAM pins and ports when
it reads them back (``DRT-1010``), so those nets are routed afresh; and
left in place, three trunk nets came out with a fraction of their wire
(``clk_trunk_turn_east_net`` 1,374 um before, 79 um after).

On run 007's routed database (runs 009 and 010) sizing cleared 18 of the 20
slew misses before any buffer was added. In run 009 the last 5 router
markers stood through both marker rounds: they were Metal5 shorts over
``pair_bank[2].lower``'s pin edge between two tie nets of that SRAM's BIST
pins, each 600 um long, and three long data nets. With the new tie cells of
run 010 the route ended with no marker, and the stage took 47 minutes
against 108 (*Run 009: sizing on extracted wires, clock leaf buffers, marker
rounds* and *Run 010: tie cells of the macro pins in the repair after
routing*).
