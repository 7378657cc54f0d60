Mask-test engine ECO 1: allowed violations
==========================================

Compliance mask tests often let a waveform pass with a few hits. ECO 1 adds
a register, ``ALLOW``, that holds the number of violations of each region
that a record may have and still pass. It is made on the routed database of
release 1.4, so that the rest of the layout, and its sign-off, stay as they
are. This document gives the change as you see it at the ports and
registers, the reasons for the way it is built, and how it is checked.

Interface change
----------------

The ports, the register ring protocol, the other registers, the throughput of
16 samples per clock, the 34-clock result bound and every reset rule stay as
*Mask-test engine interface* gives them. Three things change.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - address
     - name
     - access
     - fields
   * - 0x0003
     - ID
     - R
     - 0x4D54_4500_0002_0018: bits 23:16 version 2, bits 7:0 queue depth
   * - 0x0004
     - ALLOW
     - R/W
     - bits 19:0 allowed violations of the above region per record, bits
       39:20 of the center region, bits 59:40 of the below region. Other
       bits read 0.

Addresses 0x0005 and above stay unmapped and give ERROR.

``res_pass`` is 1 when ``res_error`` is 0 and each total is at most its field
of ``ALLOW``: ``res_above`` <= ``ALLOW[19:0]``, ``res_center`` <=
``ALLOW[39:20]`` and ``res_below`` <= ``ALLOW[59:40]``. ``RECORDS`` bits 63:32
still count the results with ``res_pass`` = 0.

A main reset sets ``ALLOW`` to 0. A ring reset alone leaves it. With
``ALLOW`` at 0 a record passes only when all three totals are 0 and
``res_error`` is 0, which is release 1.4's rule.

Writes and results
~~~~~~~~~~~~~~~~~~

Each result is judged against one value of ``ALLOW``, the one held in the
``clk`` cycle before the edge that raises ``res_valid`` for it. A write of
``ALLOW`` takes effect at one ``clk`` edge for all 60 bits. A result whose
``res_valid`` rises at that same edge is judged with the old value, and a
result whose ``res_valid`` rises at any later edge with the new one. No
result sees some fields old and some new.

The write crosses from ``ring_clk``, so its edge cannot be seen at the ports.
A result given before the write's last request byte is sent uses the old
value. A result given after the first byte of the write's response uses the
new value. A result in between may use either, and the order is free. To
apply a new allowance to a whole record, write ``ALLOW`` between records,
for example while the engine is idle.

A main reset in the middle of a record drops that record's result, as before,
and the next record is judged against 0 until ``ALLOW`` is written again.

Why zero gives the old result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps a flag, ``record_violated``, that is set by any column of
the record with a violation and is cleared at the record's end and by a main
reset, and passes a record when the flag and the last column are clear. The
totals are cleared and added on exactly the same events. A total is the sum
of the record's column counts, each 0 to 511, over at most 1,024 columns, so
it is at most 523,264 and never wraps in 20 bits. A total is therefore 0
exactly when no column of the record had a violation in that region, and
``total <= 0`` is the old flag's test. The flag is removed in the change,
since the comparisons replace it. The testbench checks the property on every
result while ``ALLOW`` is 0: ``res_pass`` equals ``res_error`` = 0 with all
three totals 0.

RTL change
----------

The change touches two units and the top.

* Register file (``mte_registers``): the register select widens to three
  address bits, address 4 is mapped, ``ALLOW`` is a 60-bit register with a
  load enable on the main clock and the main reset, it is read as
  ``{4'b0, ALLOW}``, and the ID constant is version 2.
* Result (``mte_result``): ``res_pass`` compares the three record sums with
  the fields of ``ALLOW`` in the clock of the record's last column, where
  the old rule tested the flag. The flag is removed.
* Top (``mte``): ``ALLOW`` runs from the register file to the result unit.

The register has a load enable and no clock gate of its own, so its flops
join existing levels of the clock tree and need no new gate in the layout.
The comparisons add no stage: the result register is still written at edge
29 of *Mask-test engine plan*, section Pipeline and latency.

The RTL of release 1.4 is not edited. The change is a patch, and ``make``
applies it to a copy under ``build/``, together with the patches of the
reference model, the testbench and this interface.

Layout change
-------------

The change is made on release 1.4's final database, by a script that adds
only what the patched RTL needs and routes only the nets whose pins changed.

* Logic. The new logic is written as a small netlist whose inputs are nets
  that the frozen layout already has, found by the pins of named flops: the
  request fields, the bridge state, the column and total registers and the
  read data and status flops' inputs. It is synthesized alone to the kit's
  cells (``make eco1-logic``) and added to the database. This keeps the added
  cells to what the change needs. A copy of the patched RTL's full fan-in
  cones would also rebuild the 64-bit read multiplexer that the layout
  already has.
* Judgement. In the RTL the pass rule compares each record sum with its
  field. In the layout the sum leaves the result unit's 20-bit adder late in
  the cycle (at the result flops' inputs about 8.6 ns after the edge on the
  release's clock tree database), and a comparison after it missed setup by
  about 3.2 ns there (run 032). The netlist therefore judges each region from the registered
  terms: with d = (field - total) mod 2^20 and its borrow, the sum is within
  the field when the field is at least the total and the column is at most
  d, and where the sum wraps either condition is enough. A 20-bit total
  never wraps in a record, but the test is exact for every total, so that
  equivalence holds on every state. The judgement is mapped for speed, the
  rest for area.
* Taps. Each start net that the new logic reads is tapped by a buffer beside
  the flop pin where it is found, so that the start driver sees one short
  load more. Where that net already drives eight pins, the tap is taken
  behind a buffer on the net, or else the tap also drives the net's scan
  input, which only shift mode uses.
* Flip-flops. The 60 ``ALLOW`` flops are scan flops with the main reset, named
  as synthesis of the patched RTL names them, so that equivalence matches
  them by name. The ``record_violated`` flop and the gates that only it and
  the old pass rule used are removed, and listed.
* Scan. The new flops take the removed flop's place in its ``clk`` chain,
  which grows by 59.
* Clock. The new flops are clocked by eight new leaf buffers of at most eight
  flops each, below one new buffer that hangs on the tree net two levels
  above the removed flop, so the new flops sit as deep in the tree as the
  removed one. Every driver from that net to the clock port is a buffer or
  an inverter, since a leaf under a clock gate would lose writes while the
  gate is shut. The clock is not trimmed again (see Routing).
* Reset, scan enable and fanout. The new flops' reset and scan enable, and
  every new net of more than eight pins, take buffer trees of at most eight
  loads per buffer. New cells over a slew or capacitance limit are sized up.
* Placement. Start cells are locked. The gates that drive a start flop's
  input stand beside it, the rest at the middle of their pins, and the new
  cells are legalized alone.
* Routing. Global and detailed routing run incrementally on the nets whose
  pins changed, with the nets at SRAM pins and ports and the trunk nets, as
  the release's repair rounds do. Antennas are repaired and the nets in the
  router's last markers routed again.
* Repair. Sessions of their own, up to three, read the routed layout with
  its extraction. In each, a new logic net whose driver's slew at the slow
  corner is over 0.5 ns, on a path with less than 0.2 ns of setup slack,
  takes an ``sg13g2_buf_4`` at the driver's pin: the judgement's gates stand
  between total flops far apart, and the weakest of them have no larger
  size. Then ``repair_timing`` sizes the new cells on paths short of setup,
  with every start instance held, and the new cells over a slew or
  capacitance limit are sized up. Delay cells go at the endpoints under the
  release's routed hold margin (0.02 ns), and the session routes its
  changed nets the same way. A session that changes nothing ends the
  rounds. They take only the hold part of the release's repair rounds. A
  first trial that ran the whole rounds on the changed database raised the
  slowest sample buffer's capture gate once more, since its read path stays
  under the rounds' 0.15 ns aim, and the skew went from 0.496 to 0.606 ns,
  over the specification's limit (run 032).
* Fill, extraction and the final reports are the flow's own steps.

Verification
------------

The reference model and the testbench are patched from this interface
change, the testbench independently of the RTL patch. Directed tests cover
each field at 0, at the record's total, one below it and at 2^20-1; a write
of ``ALLOW`` in mid-traffic and at a result's edge; ``ALLOW`` after a main
reset alone and after a ring reset alone, in mid-traffic, with an access in
the first cycle after each reset ends; ``ID``; and ERROR at 0x0005. The
sustained workload runs with ``ALLOW`` at 0 and at a nonzero value, and
measures throughput and latency in both.

ECO 1 has its own sign-off configuration, with the specification's limits,
the patched RTL and the patched RTL's synthesized netlist, against which
equivalence proves the final netlist. Its frozen check holds the ports, pins,
pin order, outline and placement of release 1.4, and the clock tree apart
from the added flops and leaves. Its targets are at most twice the patch's
synthesized cell count added, no cell moved, and only the replaced cells
removed.
