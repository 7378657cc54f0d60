Mask-test engine interface
==========================

The mask-test engine (``mte``) takes records of acquired samples on its west
edge, tests every line segment of the trace against a display mask of three
regions per column, and gives one result per record on its north edge. A
byte-wide register ring on its east edge loads the mask, starts and stops the
engine and reads the per-column violation counters. This document gives what
you see at the ports and registers, and is complete enough to verify from.
The plan (see *Mask-test engine plan*) gives the structure behind it.

Ports
-----

Every port except ``rst_n``, ``ring_rst_n``, ``test_mode`` and ``ring_node_id``
is sampled or driven on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - main clock, 117.1875 MHz (8.533 ns) in ``func``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - async
     - main reset, active low
   * - ``in_valid``
     - in
     - ``clk``
     - a beat is offered
   * - ``in_data[191:0]``
     - in
     - ``clk``
     - 16 unsigned 12-bit samples, sample 0 in bits 11:0 and first in time
   * - ``in_col_last``
     - in
     - ``clk``
     - the beat ends a display column
   * - ``in_rec_last``
     - in
     - ``clk``
     - the beat ends a record (and its column)
   * - ``in_ready``
     - out
     - ``clk``
     - the engine accepts the offered beat; driven from a flip-flop
   * - ``res_valid``
     - out
     - ``clk``
     - a record result is on ``res_*`` for this one clock
   * - ``res_pass``
     - out
     - ``clk``
     - the record has no violation and no error
   * - ``res_error``
     - out
     - ``clk``
     - the record was cut (overlong column, overlong record or abort)
   * - ``res_above[19:0]``
     - out
     - ``clk``
     - violations of the above region in the record
   * - ``res_center[19:0]``
     - out
     - ``clk``
     - violations of the center region in the record
   * - ``res_below[19:0]``
     - out
     - ``clk``
     - violations of the below region in the record
   * - ``ring_clk``
     - in
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - ``ring_clk``
     - a ring byte is offered
   * - ``ring_in_sof``
     - in
     - ``ring_clk``
     - the byte is the first of a frame
   * - ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - ``ring_clk``
     - a ring byte is sent to the next node
   * - ``ring_out_sof``
     - out
     - ``ring_clk``
     - the byte sent is the first of a frame
   * - ``ring_out_data[7:0]``
     - out
     - ``ring_clk``
     - ring byte sent
   * - ``ring_node_id[3:0]``
     - in
     - static
     - this node's number on the ring
   * - ``test_mode``
     - in
     - static
     - 1 in ``shift`` and scan capture, 0 in ``func``
   * - ``scan_en``
     - in
     - ``clk``
     - shift enable of all ten chains
   * - ``scan_in[9:0]``
     - in
     - ``clk``, ``ring_clk``
     - chain inputs; chain 9 is on ``ring_clk``
   * - ``scan_out[9:0]``
     - out
     - ``clk``, ``ring_clk``
     - chain outputs; tied low until the chains are stitched

``ring_out_sof`` and ``ring_out_data`` are 0 whenever ``ring_out_valid`` is
low. ``res_pass``, ``res_error`` and the three totals keep the values of the
last result until the next one, and are 0 after a main reset.

Data format
-----------

A beat is 16 samples. A column is 1 to 16 beats and ends on a beat with
``in_col_last``. A record is 1 to 1,024 columns and ends on a beat with
``in_rec_last``. ``in_rec_last`` also ends the column, whatever
``in_col_last`` says. Columns are numbered from 0 in every record.

A column's span word is 64 bits:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - name
     - meaning
   * - 11:0
     - A
     - above edge
   * - 23:12
     - CL
     - center low edge
   * - 35:24
     - CH
     - center high edge
   * - 47:36
     - B
     - below edge
   * - 48
     - EA
     - above region enabled
   * - 49
     - EC
     - center region enabled
   * - 50
     - EB
     - below region enabled
   * - 63:51
     -
     - stored and read back, no function

Segments and violations
-----------------------

Number the samples of a record s(0), s(1), ... in time order. A segment from
sample u to sample v covers lo = min(u, v) to hi = max(u, v). It hits

* the above region when EA = 1 and hi >= A,
* the center region when EC = 1, hi >= CL and lo <= CH,
* the below region when EB = 1 and lo <= B,

with the span word of the column that tests it. A column whose samples are
s(a) to s(b) tests these segments:

* s(a-1) to s(a), or the point s(a) alone (u = v = s(a)) when the column is
  the first of its record,
* s(i-1) to s(i) for every i from a+1 to b,
* s(b) to s(b+1), unless the column is the last of its record.

The segment that joins two columns is therefore tested by both, each against
its own spans. A span word with CL > CH is allowed. Its center region can
then make the coarse compare queue a column that has no violation, which
costs refetch bandwidth but changes no count. Every hit counts one violation of that region for the column.
The record's totals are the sums of its columns' violations. ``res_pass`` is
1 when all three totals are 0 and ``res_error`` is 0.

Sample stream
-------------

A beat is accepted at a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both 1. The source holds ``in_data``, ``in_col_last`` and
``in_rec_last`` while ``in_valid`` is 1 and the beat is not accepted, and may
lower ``in_valid`` between any two beats.

``in_ready`` is driven from a flip-flop. It is low

* from the fourth ``clk`` edge after ``rst_n`` falls until the engine is
  started,
* while the engine is stopped, at a record boundary or during the drop after
  a main reset,
* when the refetch queue or the sample buffer could overflow.

In sustained traffic that keeps to the data format, ``in_ready`` stays high
at any hit rate, so the engine takes 16 samples per clock.

Results
-------

``res_valid`` is high for one clock for each record that was begun while the
engine ran, in record order, except for records interrupted by a main reset.
There is no ready. The result of a record leaves at most 34 ``clk`` edges
after the edge that accepts its last beat, counted from that edge (edge 0) to
the edge after which ``res_valid`` is high, provided that at most one earlier
column is left to read at that edge. Every earlier column whose envelope,
with the samples that join it to its neighbours, touches an enabled region
is read one beat a clock, in column order, from the edge that accepts its
last beat. Each further column left to read adds its beats. For a
record cut after column 1,023 the bound counts from the beat that makes the
cut. Queueing
behind more columns, of this record or an earlier one, adds their reads.

Per-column counters
-------------------

For each column number (0 to 1,023) and region the engine keeps a 20-bit
count of violations, summed over all records, that stops at 2^20-1. The
counters survive a main reset and a ring reset. A main reset may leave the
counts of every record whose result it drops, and of records whose result
left in the last 32 ``clk`` cycles before ``rst_n`` falls, partly added, in
any order across columns. A counter clear sets
every count to 0.

Cuts, aborts and discards
-------------------------

A column of more than 16 beats is cut after its 16th beat, which is found
when a 17th beat arrives. Its later beats
are dropped, and the next beat after the one with ``in_col_last`` starts the
next column. The joining segment runs from the last kept sample. If a dropped
beat carries ``in_rec_last``, the record ends with the cut column.

A record of more than 1,024 columns is cut after column 1,023, which becomes
the record's last column (no joining segment). The cut is made at the beat
that ends column 1,023 without ``in_rec_last``. The result is given at once,
and the remaining beats are dropped up to and including the one with
``in_rec_last``.

Both cuts set ``res_error`` of the record and a sticky status bit.

An abort command stops the engine. If a record is begun (a beat of it was
accepted and its last beat was not), it ends at once at the last accepted
beat, as if that beat had carried ``in_rec_last``. Its result is given with
``res_error`` set, and the rest of the source's record is dropped up to and
including the beat with ``in_rec_last``. A beat accepted in the same clock as
the abort takes effect belongs to the record before the abort. An abort while
no record is begun only stops the engine, so a repeated abort never drops a
good record. A record that has been cut is no longer begun while its remaining
beats are dropped.

After a main reset, the input drops beats up to and including the next beat
with ``in_rec_last``, unless the start command that follows says that the
source is at a record boundary (``ALIGNED``). Dropped beats give no result,
touch no memory, and set a sticky status bit. The drop after a reset starts
once the engine is started. While an abort or a record cut drops beats,
``in_ready`` stays high, even with the engine stopped. ``ALIGNED`` takes
effect from the clock after the register write. It cancels the drop after a
main reset, also one that has already dropped beats, and never an abort's or
a cut's drop.

Engine states
-------------

The engine runs while ``CTRL.RUN`` is 1. When ``RUN`` is cleared, the record
in progress is completed, and ``in_ready`` then falls at the record boundary.
A record whose first beat is accepted before ``in_ready`` falls is completed.
The engine is idle when ``RUN`` is 0, no record is begun, and every column
has left the pipeline, including the counter write-back. ``STATUS.IDLE``
shows it. Once it reads 1, the engine stays idle, and memory commands are
done, until ``RUN`` is set again. Dropping beats does not keep the engine from being idle.

Register ring
-------------

Frames
~~~~~~

The ring carries frames of 11 bytes, one byte per ``ring_clk`` edge where
``ring_in_valid`` is 1. ``ring_in_sof`` marks byte 0. Bytes of a frame may be
separated by clocks with ``ring_in_valid`` low. A byte with ``ring_in_sof``
starts a new frame and abandons a partial one.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - byte
     - content
   * - 0
     - bit 7: 0 request, 1 response; bits 6:4: command (request) or status
       (response); bits 3:0: node number
   * - 1, 2
     - address, high byte first
   * - 3 to 10
     - 64-bit data, most significant byte first

The node takes a frame whose byte 0 is a request with its own node number
(``ring_node_id``). It forwards every other valid byte, responses included,
with one ``ring_clk`` of delay and its ``ring_in_sof`` unchanged. After the
access, it sends one response frame of 11 bytes on 11 consecutive
``ring_clk`` edges, with its own node number, the request's address, and the
read data. The data is 0 for commands that read nothing and in BUSY and ERROR
answers, and has no meaning in a RESET answer. The ring master keeps one frame
on the ring at a time. Bytes that arrive while the node sends a response are
dropped. A request for this node that arrives while the node is still
handling one is dropped without a response.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 50

   * - code
     - command
     - address
     - action
   * - 0
     - register read
     - register
     - returns the register
   * - 1
     - register write
     - register
     - writes the register
   * - 2
     - span read
     - column
     - returns the column's span word
   * - 3
     - span write
     - column
     - writes the column's span word
   * - 4
     - counter read
     - column
     - returns {4'b0, above, center, below} of the column, 20 bits each
   * - 5
     - counter clear
     - any
     - sets every per-column counter to 0; see *Handshake and access timing*
   * - 6, 7
     - reserved
     -
     - nothing; status ERROR

Commands 2 to 5 are memory commands. They are done only while the engine is
idle; otherwise the answer is BUSY and nothing is done. A column address of
1,024 or more, or an unmapped register, gives ERROR and nothing is done.
ERROR is given before BUSY.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - status
     - name
     - meaning
   * - 0
     - OK
     - done
   * - 1
     - BUSY
     - a memory command while the engine is not idle; nothing done
   * - 2
     - RESET
     - the main domain was in reset; the access may or may not have been done
   * - 3
     - ERROR
     - reserved command or address out of range; nothing done

Registers
~~~~~~~~~

Registers are 64 bits wide. Control and status registers can be accessed at
any time. A write to a read-only register is ignored and answered with OK.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - CTRL
     - R/W
     - bit 0 RUN; bit 1 ABORT (write 1 to abort, reads 0); bit 2 ALIGNED
       (write 1 together with RUN = 1 to cancel the drop after a main reset,
       reads 0). Other bits read 0.
   * - 0x0001
     - STATUS
     - R/W1C
     - bit 0 RUNNING (``RUN``); bit 1 IDLE; bit 2 DROPPING (a drop up
       to a beat with ``in_rec_last`` is armed or in progress, including the
       drop armed by a main reset before the start; the beats dropped from a
       cut column do not set it); bit 8 RESET_DROP, bit 9 ABORT_CUT, bit 10 COLUMN_CUT, bit 11
       RECORD_CUT (sticky, write 1 to clear). Other bits read 0.
   * - 0x0002
     - RECORDS
     - R
     - bits 31:0 records given, bits 63:32 records that failed
       (``res_pass`` = 0); both wrap at 2^32
   * - 0x0003
     - ID
     - R
     - 0x4D54_4500_0001_0018: bits 23:16 version 1, bits 7:0 queue depth

ABORT_CUT is set when an abort ends a begun record. RESET_DROP is set when a
beat is dropped after a main reset. A write of ABORT with RUN = 1 aborts and
leaves the engine stopped, and ALIGNED takes effect only without ABORT. After ABORT, a write of RUN = 1 restarts the
engine, and any drop still in progress continues.

Handshake and access timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request crosses to the main domain with a four-phase request and
acknowledge, through two-flop synchronizers on each side. Every access but a
counter clear is answered within 10 ``ring_clk`` cycles of its last request
byte, and a counter clear within 520 ``clk`` cycles more. A request that
follows an access cut by a ring reset also waits for the rest of that
access.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may be used
alone or together.

Main reset
~~~~~~~~~~

``rst_n`` is synchronized to ``clk`` on assertion and release, so hold it low
for at least three ``clk`` periods. A shorter pulse resets the whole main
domain or none of it. The memory enables are cleared at the third ``clk``
edge after ``rst_n`` falls, and the rest of the main domain is reset from the
fourth, so a write in progress completes or does not start and no other word
changes. From the fourth edge ``in_ready`` and ``res_valid`` are low. The
main domain leaves reset at the fourth ``clk`` edge after ``rst_n`` rises.

A main reset alone

* stops and empties the engine (``RUN`` = 0), clears the sticky bits of
  STATUS and RECORDS, and drops any result not yet given,
* keeps the span words and every per-column counter, column 0 included,
* arms the drop after reset (see above),
* leaves the ring node forwarding frames. A request that reaches the node
  while the main domain is in reset is answered with RESET, the response
  starting within 20 ``ring_clk`` cycles of the request's last byte. A request
  already handed to the main domain is withdrawn and answered with RESET.

The main domain's reset state reaches the ring domain through a synchronizer,
and is held until the main domain has seen the node's request low after the
reset, so a short main reset cannot leave the handshake waiting. A request
completed within 6 ``ring_clk`` cycles after the main reset ends may be
answered with RESET or done; the order is free.

Ring reset
~~~~~~~~~~

A ring reset alone drops the frame that the node is receiving or sending,
keeps ``ring_out_valid`` low while ``ring_rst_n`` is low, and leaves the main
domain running. Bytes that arrive after the ring reset and before the next
byte with ``ring_in_sof`` belong to no frame that the node knows, and are
forwarded. The node ignores ring bytes at the first two ``ring_clk``
edges after ``ring_rst_n`` rises and takes them from the third. A request cut
by a ring reset may or may not have been done, so every ring access must be
safe to repeat. The main domain finishes the cut access without acknowledging
it, and only then takes the next request, so the next request never gets the
cut one's completion.

Both sides ignore the other side's handshake level after their own reset
until they have seen it low.

Test modes
----------

In ``shift`` (``scan_en`` = 1 and ``test_mode`` = 1) both clocks run at
25 MHz and the ten chains shift. ``test_mode`` bypasses the reset
synchronizers, so ``rst_n`` and ``ring_rst_n`` act directly, and
``scan_en`` holds every SRAM enable low. Chains 0 to 8 are on ``clk`` and
chain 9 on ``ring_clk``. A shift changes column 0's counter, which is held in
flip-flops, so send a counter clear after scan.
