Mask-test engine ECO 2: in_ready after an abort
===============================================

In release 1.4, ``in_ready`` is loaded at each edge from ``RUN`` as it was in
the clock before. An abort, or any write that clears ``RUN``, therefore
leaves ``in_ready`` high for one more clock. When the abort takes effect in
the clock whose registered beat ends a record, that extra clock lets the
first beat of the next record in, and the record then begins and runs with
``RUN`` at 0. Nothing stops it, and a repeat of the abort, which a ring
master sends when a ring reset cuts the first answer, cuts it with
``res_error`` set. The same happens wherever a record boundary falls in the
clock of the abort: a kept last beat, a dropped beat with ``in_rec_last``
that ends a cut column, the end of an abort's or a record cut's drop, and
the end of the drop after a main reset.

ECO 2 makes ``in_ready`` fall at the edge where ``RUN`` falls. It is made on
the routed database of release 1.4, and ECO 1 takes it as well.

Interface change
----------------

In *Mask-test engine interface*, section Cuts, aborts and discards, the
sentence "A beat accepted in the same clock as the abort takes effect belongs
to the record before the abort" now names that edge, the one that clears
``RUN``, and is followed by the outcome: from that edge ``in_ready`` is high
only while the rest of a record is dropped, so no record begins after an
abort until ``RUN`` is set again. A repeat of the abort then finds no
record begun and changes nothing. Section Engine states gains that, when no
record is begun and no beats are being dropped, ``in_ready`` is low from the
edge that clears ``RUN``. A record whose first beat is accepted before
``in_ready`` falls is still completed after a stop, and cut by an abort.

Nothing else changes at the ports. A start still raises ``in_ready`` one
clock after ``RUN`` rises.

RTL change
----------

* Register file (``mte_registers``): a new output, ``run_kept``, is 1 when
  ``RUN`` is 1 and the write in this clock, if any, leaves it set.
* Input (``mte_input``): the next ``in_ready`` and the drop after a main reset
  read ``run_kept`` where they read ``RUN``.
* Top (``mte``): ``run_kept`` runs from the register file to the input.

After the edge that clears ``RUN``, ``in_ready`` can be high only if the
beat accepted at that edge leaves a record begun, or an abort's or a record
cut's drop goes on. In the first case the abort, which acts in the clock
after that edge, cuts the record and drops its rest, and in the second the
drop takes the beats. Either way the beats that ``in_ready`` still lets in
belong to a drop.

Layout change
-------------

``run_kept`` equals ``RUN`` and the D input of the ``RUN`` flip-flop, both
high. The script therefore finds, in the logic cone of the ``in_ready``
flip-flop, every pin that reads ``RUN`` straight or through buffers and
inverters, makes an AND gate and a NAND gate of ``RUN`` and its D input
beside the ``RUN`` flip-flop, and moves each such pin to the gate of its
polarity. Every cell from such a pin to ``in_ready`` must serve ``in_ready``
alone, or the script stops. The new cells are sized up where they drive a
net over a slew or capacitance limit and legalized with every other cell
locked, and the changed nets are routed as in ECO 1. Fill, extraction and
the final reports are the flow's own steps.

On release 1.4's database the edit stands alone (``make eco2``). In ECO 1's
build, ECO 1's script makes the same edit before its own placement and
routing (``make eco1``).

Verification
------------

The testbench's ``abort_boundary`` run streams records back to back and
sweeps a register write that clears ``RUN`` across the clocks around a
record's last beat, from four before to four after, for each kind of record
boundary. At each clock it makes three trials:

* a plain stop, after which the record in progress is completed, no record
  begins until ``RUN`` is set again, ``in_ready`` is low from the edge that
  clears ``RUN`` when no record is begun and no beats are dropped, and a
  drop after a main reset waits for the next start,
* an abort whose response a ring reset cuts, before the response's first
  byte or after 4 or 8 bytes, and which the ring master repeats as soon as
  the ring reset ends, while the next record would stream,
* an abort that is repeated by a plain second write once the results of the
  records begun before it are in.

The ring reset falls after the clock where the abort takes effect, so the
node has done the abort though the ring master cannot tell. The run checks
that the repeat cuts nothing, that results and ``RECORDS`` count only the
records begun before the first write, that each result is the model's, and
that records run normally after the restart. It fails on release 1.4's RTL
(``make eco2-bench-bad``), where at the first boundary the stop, the repeat
after a ring reset and the plain repeat each report a record begun after
``RUN`` fell, and passes with the patch, in ECO 2's copy and in ECO 1's.

ECO 2 has its own sign-off configuration, with the specification's limits,
the patched RTL and the patched RTL's synthesized netlist, against which
equivalence proves the final netlist. Its frozen check holds the ports,
pins, pin order, outline, placement and clock tree of release 1.4, except
the two new gates, and allows at most four cells added and none moved or
removed.
