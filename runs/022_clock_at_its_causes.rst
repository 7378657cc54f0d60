Run 022: the clock's skew at its causes, trials
===============================================

Release 1.3 (run 021, commit ``a09625c``) met every requirement but the
main clock's skew: 0.620 ns on the final layout against the limit of 0.6 ns.
This record covers three attempts at the causes, each judged at global
routing in trials, and the tests of the new repair round on run 021's routed
database. The clean run of the result is *Run 023: clean run of c8397c2,
and what its repair stage showed*.

All trials took run 021's placement through the tree stage and global
routing with ``NUM_CORES=8``, in build folders of their own, from the work
tree as it then stood. The clock figures are the clock report's on the
global-route estimate (slow corner, derates), the clock power is the clock
group of ``report_power`` at the typical corner on the same estimate
(``make clock-study``), and the read slacks are from ``make read-paths``.

Run 021, where the attempts start
---------------------------------

* Bottom of the spread: five sample buffers' read clock pins ``B_CLK`` at
  2.106 to 2.174 ns, the earliest register at 2.205 ns.
* Top: nine ``u_input.beat_data`` registers in the west strip and one write
  data register of ``pair_bank[0].upper`` at 2.683 to 2.726 ns; 99% of the
  sinks arrive by 2.647 ns.
* Growth: 0.528 ns on global routes, 0.610 ns on the detailed routes, 0.620
  on the final layout, after the repair's trim (1,139 cells) and its route of
  every net.

A: SRAM read clock pins against their own capture registers
-----------------------------------------------------------

``make read-paths`` on run 021's final database gives the worst sample
buffer read path in full (``pair_bank[1].upper``, ``B_DOUT[7]`` to
``read_data[7]``, slack +0.121 ns). *Mask-test engine plan*, section
*Memories and read paths*, tabulates it. In short: the read takes 7.343 ns
(6.598 ns from the slow Liberty, times 1.113), the capture flop's setup
0.325 ns and the uncertainty 0.260 ns, which leaves 0.605 ns with both
clocks together and no wire. The wire took 0.356 ns, since the flop stands
500 um east of its pin behind two repeaters (the plan's 50 um does not hold
in the layout), and the clocks the rest: launch 2.153 ns late at ``B_CLK``
through the strip's tree, capture 1.920 ns early through the west branch
and the capture gate, and a common-path credit of only 0.104 ns, since the
two paths part at the west trunk turn, 0.746 ns in.

The fix puts each macro's read clock pin and its wrapper's capture gate
behind one new ``sg13g2_buf_8`` at the gate (``clk_local_1`` to ``_10``),
so that the credit covers the whole path above it, and aims the pin 0.1 ns
before its earliest capture register (``CLOCK_READ_LEAD``; the plan derives
it). Three tries:

* A1, in the balance rounds with the pin as a group of its own. The shared
  buffer added a stage to the capture gates, which the lift then refused to
  move, and a capture gate set the window's end at 2.841 ns, against 2.621
  ns in run 021. Stopped in the tree stage. The lift now moves the shared
  buffer with both loads.
* A2 (trial ``tC2`` below). The read pins still aimed in the balance
  rounds: ``pair_bank[0].upper``'s pin took two chains in series
  (``clk_pad_5`` behind four fine cells, then ``clk_pad_261``), whose first
  fine cells no later round could reach, and it stood 0.25 ns after its
  capture registers: that read path missed setup by 0.034 ns on global
  routes (the block's worst).
* A3 (trial ``tC3``). The balance leaves the read pins alone. After the leaf
  trim each read pin loses all padding down to its shared buffer and takes
  one chain again, a driver at the pin behind fine cells, which later rounds
  trim in front of the driver (``aim_read_pins``). In four rounds the ten
  pins came within 0.02 to 0.05 ns of their aims. Read slacks on global
  routes: 0.179 to 0.352 ns for the sample buffers (0.211 ns and -0.034 ns
  worst in ``tC2``), 0.633 to 0.738 ns for the single-port macros.

B: the latest tail at the tree stage
------------------------------------

Run 021's latest registers hung on leaf buffers in the west strip that the
strip's tree drove from ``clkbuf_3_0_0_clk_branch_strip_net_regs`` at
(361, 748) um, east of the sample column, up to 700 um away. The strip's
run now ends at a spine buffer that feeds three branch buffers in the strip,
one at the height of each sample channel, and the strip's 198 registers go
to the nearest of them.

* B1 (trial ``tC``, with A1's lift fix): only the middle strip branch was
  open to the channels' sinks. The strip's registers came early (their
  branch took four tap pads), but the write data registers of
  ``pair_bank[0]`` hung on a leaf at (212, 268) driven from (397, 752), and
  were the latest sinks at 2.795 ns.
* B2 (trials ``tC2`` and ``tC3``): every sink outside the strip goes to the
  nearest branch of all, so that each channel's west half hangs on the strip
  branch at its mouth. The nine strip registers of run 021's tail now
  arrive inside the spread; the latest sinks are ``u_coarse.push_entry``
  and ``u_minmax`` registers at 2.593 to 2.609 ns in the middle region.

The first try of B2 stopped at the tree stage's legality check
(``DPL-0033``): the spine buffer and the middle strip branch stood on one
point, and their antenna diodes, held where they stood, overlapped. The
spine buffer now stands two diode gaps above it.

.. list-table:: Trials at global routing
   :header-rows: 1

   * -
     - run 021
     - ``tC`` (A1 lift, B1)
     - ``tC2`` (A2, B2)
     - ``tC3`` (A3, B2)
   * - window at the tree stage
     - 2.281 to 2.621 ns
     - 2.309 to 2.649 ns
     - 2.221 to 2.561 ns
     - 2.221 to 2.561 ns
   * - insertion / skew
     - 2.772 / 0.528 ns
     - 2.795 / 0.521 ns
     - 2.642 / 0.451 ns
     - 2.609 / 0.493 ns
   * - 1% / 99% of sinks
     -
     - 2.299 / 2.614 ns
     - 2.205 / 2.530 ns
     - 2.211 / 2.538 ns
   * - earliest sink
     - a sample buffer's ``B_CLK``
     - ``u_refetch.shift[6].tag[10]``, 2.274 ns
     - ``u_registers.read_access``, 2.191 ns
     - ``u_span_table.odd_table`` ``A_CLK``, 2.115 ns
   * - latest sink
     -
     - ``pair_bank[0].lower.write_data_q[4]``
     - ``u_minmax.stage1_low[1][11]``
     - ``u_coarse.push_entry[23]``
   * - clk pads: ``buf_1`` / ``buf_2`` / ``buf_4`` / ``buf_8`` / delay / tap
     -
     - 502 / 188 / 42 / 28 / 4 / 9
     - 293 / 198 / 47 / 25 / 2 / 4
     - 254 / 189 / 47 / 23 / 5 / 4
   * - clock power estimate
     - 27.9 mW
     - 28.4 mW
     - 27.8 mW
     - 27.7 mW
   * - setup / hold, global routes
     - +0.027 / +0.015 ns
     - +0.137 / +0.049 ns
     - -0.034 / +0.036 ns
     - +0.179 / -0.057 ns

Run 021's column is its tree stage and global routes as logged, which
repeat trial B of *Run 019: clock balance on a window* (its clock power
figure is trial B's). In ``tC3`` the earliest sinks are the single-port
macros' clock pins (2.115 to 2.145 ns), a lead before their capture
registers, whose read paths have 0.63 ns and more; the earliest register is
at 2.199 ns. The hold misses of ``tC3`` on global routes (-0.057 ns, four
endpoints) are scan shift hops into ``u_coarse.push_entry``, whose east
branch now carries two tap pads, left after the global-route stage's
antenna jumpers; its hold repair had reached +0.050 ns before them, and the
repair after routing repairs hold with a margin of 0.08 ns on the extracted
wires.

C: the trim on the final wires
------------------------------

Up to release 1.3 the repair after routing trimmed the clock before its
route of every net. The trim is now the last edit: rounds of
``flow/eco_clock.tcl``, each a session of its own, read the repaired
database from disk with the parasitics of its last extraction, put delay
cells at hold endpoints under 0.02 ns, trim the leaves outside a 0.5 ns
window (and aim the read pins) where the spread is wider, legalize with
every other cell locked, and route again only the nets that changed, with
the nets at SRAM pins and ports and the trunk nets. Tests on run 021's
final repaired database (``5_2_route.odb``) at 4 threads:

* Routing only the trim's 14 nets (7 cells added, 2 removed), in a session
  that had extracted the database first, stopped the router in its first
  iteration on the off-track stubs at SRAM pins (``DRT-1010``). Those nets,
  and the port nets, are now routed afresh with the round's: 2,126 nets of
  38,671.
* With them, in the same kind of session, the router met 367,375
  violations in its first iteration (Metal3 shorts, Metal2 minimum areas),
  since the extraction drops the router's patches from the database in
  memory. Read from disk, with the parasitics from the SPEF of the repair's
  own extraction, the same edits met 2,251, and the route converged.
* Left in place, three trunk nets came out cut
  (``clk_trunk_turn_east_net`` 1,374 um before, 79 um after), and the clock
  read 0.2 ns early (1.937 to 2.530 ns). The trunk nets are now routed
  afresh on their guides, and the round fails if a clock net outside it
  loses half of its wire.
* The check, first at a tenth of the wire, then stopped a round on a 17 um clock net that the router had
  shortened by 2.1 um, so it now asks for half of the wire and 20 um. One
  antenna violation had stood through three diode rounds there
  (``place18560/A``, a ``sg13g2_buf_1`` input): the round now takes one
  diode round and then sizes the gate up, as the repair does.
* The last test, with all of the above: 7 cells added and 2 removed; the
  router changed 10 of the 3,396 clock nets outside the round, by at most
  8.4 um; skew 0.620 -> 0.573 ns (2.106 to 2.726 ns before, 2.154 to 2.727
  ns after); 19.6 minutes. On this database, whose read clock pins part
  from their capture gates at the west trunk turn, the read pins' aim took
  setup from +0.121 to +0.011 ns: the aim assumes the shared branch of A.

Judgement
---------

``tC3`` meets the aims at global routing: insertion 2.609 ns, skew 0.493
ns, the read paths 0.179 ns and more, clock power 27.7 mW against run 021's
27.9 mW. It is the tree stage of commit ``c8397c2``, whose clean run is run
023.
