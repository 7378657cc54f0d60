Mask-test engine design review
==============================

The plan was reviewed twice, from the requirements and the plan alone, by
working concrete cases through it. The first review's cases came in before
any design work. The second review's cases came in while the RTL units were
being written: they were entered here, in the plan and in the specification
at commit ``555e040``, before the first RTL commit (``6e31c61``), so every
unit was committed with their fixes in. Each row below is a
fault that held for the plan, named by its failing case, with the fix that the
plan and the specification now carry and the test or run that covers it. The
last column says whether that test or run has been done and what it showed.
Bench figures are from commit ``fe5584a``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Back-to-back records of 5 or 1,001 one-beat columns, all violating,
       give the even bank three read-modify-writes every five clocks, so its
       backlog grows until the input stalls.
     - high
     - Column 0 in a register beside the banks, 8-entry result FIFOs per bank
       with credit backpressure to the refetch.
     - bench ``workload`` (records of 3, 5 and 1,023 one-beat columns, bursts
       of one parity), counts against the model
     - passes; counts equal the model's
   * - R2
     - A 16-beat hit column followed by one-beat hit columns keeps 17 entries
       queued, and a 20-entry queue with a registered ``in_ready`` stalls the
       source.
     - high
     - Almost-full flag at ``QUEUE_DEPTH - 6``, ``QUEUE_DEPTH`` = 24 (see S3).
     - bench ``workload``, figure ``samples_per_clock``
     - passes; 16.00 samples per clock
   * - R3
     - A record ending on a one-beat column completes two columns on one
       beat, and one of them is lost at the single queue write port.
     - medium
     - The last column waits one clock in a holding register.
     - bench ``cases`` (``one_beat_last``) and ``random``, against the model
     - passes
   * - R4
     - A 16-beat last column behind a 16-beat hit column gets its first read
       a clock later than the latency table assumed.
     - medium
     - The latency table uses this case, and the result does not wait for
       the counters.
     - bench ``workload``, figure ``result_latency_clocks`` (limit 34)
     - passes; 29 clocks
   * - R5
     - A ring reset just after the ring side raises a request, or a main
       reset during the acknowledge, gives a false completion or a stalled
       ring.
     - high
     - Request and response fields without reset, sampled on the handshake,
       each side ignoring the other's level after its own reset until it is
       seen low, the main reset state synchronized into the ring domain with
       a RESET answer.
     - bench ``reset_main`` and ``reset_ring``
     - passes
   * - R6
     - A main reset in the middle of an 800-column record makes the rest of
       the record a new record tested against the wrong columns, and a stop
       with the source paused never reaches idle.
     - medium
     - Drop through the next ``in_rec_last`` after a reset, abort command,
       column and record cuts with ``res_error`` and status bits.
     - bench ``framing``, ``cases`` (``overlong``)
     - passes
   * - R7
     - A main reset within the setup window of a counter write corrupts the
       word or writes word 0.
     - medium
     - Macro enables cleared on a clock edge, addresses and data without
       reset (strengthened by S1).
     - bench ``reset_main``, spans and counters read back
     - passes
   * - R8
     - With 0.41 to 0.47 mm2 of cells the core at 53% and 1.5:1 is shorter
       than a column of six macros with 70 to 80 um channels and halos.
     - high
     - 65 um channels, 10 um between pairs without halo, a 1,533.6 um column,
       checked against the derived outline.
     - first floorplan, CI floorplan check
     - holds; 1,535.21 um column in a 1,580.04 um core (run 001)
   * - R9
     - A 40 um halo on the column's west face removes the rows of the 40 um
       input strip.
     - high
     - No halo on the column's west face.
     - placed design, CI floorplan check
     - holds; input register in the strip (run 001). Since run 004 the rows
       stop 2 um short of every macro (row keep-out for the kit's well and
       implant spacing), and the strip's 359 rows still take all 195 input
       flip-flops
   * - R10
     - Both banks' read-modify-write loops do not fit a 70 to 80 um channel
       lined with about 700 pins.
     - medium
     - A 120 um counter channel.
     - channel density and counter loop timing at placement
     - routed (run 004); the five worst setup paths end in the min-max
       trees. Read out on run 004's final layout at the slow corner with
       sign-off's extraction: the read-modify-write loop from the captured
       read data through the adders into ``last_counts`` has +1.41 ns, the
       SRAM reads into their capture flops +0.37 ns, and the SRAM inputs
       +5.41 ns

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - ``rst_n`` falls just before a counter write-back edge. The
       asynchronously cleared logic changes the address inputs inside their
       setup window while the write enable is still set, and another
       column's word is overwritten.
     - high
     - The main reset is synchronized on assertion too. The macro enables are
       cleared at the third ``clk`` edge and the rest of the domain is reset
       from the fourth.
     - bench ``reset_main`` (counters read back after resets in mid-traffic);
       structure of ``mte_reset_sync``
     - passes
   * - S2
     - A 10 ns main reset during a ring access ends before the ring domain
       samples it. The node keeps its request, the main side waits for it to
       fall, and the ring stops.
     - high
     - The reset indication is held until the main side has seen the request
       low after its reset.
     - bench ``reset_main`` (short reset during a ring access)
     - passes
   * - S3
     - With 23 entries the almost-full flag rises at 17, the level the
       sizing case holds, and stalls the source.
     - high
     - ``QUEUE_DEPTH`` = 24, flag at 18.
     - bench ``workload`` (16-beat hit column followed by one-beat hits)
     - passes; 16.00 samples per clock
   * - S4
     - A ring reset during a counter clear lets the next request take the
       clear's late acknowledge as its own completion.
     - high
     - The main side finishes an access whose request fell without
       acknowledging it, and only then takes a new request.
     - bench ``reset_ring`` (ring reset during a counter clear, then a span
       write)
     - passes
   * - S5
     - After power-up or an abort between records the input drops the next
       complete record, and a repeated abort drops a good record.
     - medium
     - An abort ends only a begun record. A start with ``ALIGNED`` cancels
       the drop after a reset. ECO 2 (*Mask-test engine ECO 2: in_ready
       after an abort*) lowers ``in_ready`` at the edge that clears ``RUN``,
       so no record begins after an abort.
     - bench ``framing`` and ``reset_main``; bench ``abort_boundary`` (run
       with ``framing``), which sweeps a plain stop and the abort from four
       clocks before to four after a record's last beat at five kinds of
       record boundary, and repeats the abort while the next record would
       stream, as a plain second write and after a ring reset that cut the
       first answer
     - release 1.4 fails ``abort_boundary`` (``make eco2-bench-bad``): at
       offset 0 the next record begins after the stop or the abort, and the
       repeat, plain or after a ring reset, cuts it. ECO 2's and ECO 1's
       copies pass it, and their whole bench.
   * - S6
     - A main reset clears column 0's count while the banks keep the other
       columns.
     - medium
     - The column 0 register has no reset, and its load enable is cleared
       like the macro enables.
     - bench ``reset_main`` (column 0 and 1 read back after a reset)
     - passes

ECO 1 review
------------

ECO 1 (*Mask-test engine ECO 1: allowed violations*) changes the
architecture, so its plan was reviewed the same way, from the requirements
and the ECO's own plan alone. The cases worked included a write of
``ALLOW`` at a record's end, a main reset in mid-record with ``ALLOW``
nonzero, the first access after each reset, totals equal to a field, cut
columns and records under the allowance, the result path's timing under the
aged derate, and the new flip-flops' scan and clock. The rows below are the
faults that held for that plan. Figures are from run 032 (trial d) and, for row E1, run 033, each on release 1.4's rebuilt database.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The pass rule adds a 20-bit comparison after the record sum's 20-bit
       addition in one cycle at the slow corner with the aged derate, and the
       plan gives no budget for it and no way out if it fails, since the
       start cells may not move.
     - high
     - The budget is taken from release 1.4's slack at the sum registers'
       inputs. Should it fail, the result can be registered one edge later,
       within the 34-edge bound.
     - ECO sign-off, setup at the slow corner; bench directed field tests
     - passes in runs 033 and 035: a comparison after the sum was about 3.2 ns short at the clock tree stage (run 032); the judgement from registered terms was 0.125 ns short after two sizing rounds (run 032); with buffers at its weak gates on long wires it holds +0.126 ns at sign-off, and +0.124 ns with ECO 2 (run 035)
   * - E2
     - A new leaf hung below a clock gate would clock ``ALLOW`` only while
       that gate is open, so a write while the engine is idle would be lost.
     - high
     - The ECO script follows the new root's net up to the clock port and
       stops unless every driver on the way is a buffer or an inverter.
     - ECO script check; bench writes of ``ALLOW`` while idle, then records
     - passes: every driver from ``clknet_6_33_0_clk_branch_middle_net_regs`` to ``clk`` is a buffer; bench ``allow`` writes ``ALLOW`` before the engine starts and reads it back, and writes it between records
   * - E3
     - The plan named no existing net that the new logic takes over, so a
       read of 0x0004 could return register 0x0000 or ERROR, and 0x0005 to
       0x0007 could alias registers 1 to 3.
     - high
     - The new logic drives the read data and status flip-flops' inputs:
       read data is ``{4'b0, ALLOW}`` for a read of 0x0004 and the old value
       otherwise, the status of a register command at 0x0004 is OK, and
       the old decode stays for every other address.
     - equivalence with the patched RTL's synthesis; bench register tests
       at 0x0000 to 0x0008 and 0xFFFF
     - bench passes; equivalence in the ECO's sign-off
   * - E4
     - The ID constant is logic inside the kept read multiplexer, which no
       step changes, so ID would still read version 1.
     - medium
     - The new logic sets bit 17 and clears bit 16 of the read data for a
       read of 0x0003.
     - equivalence; bench ``ID`` read
     - bench passes; equivalence in the ECO's sign-off
   * - E5
     - If the failed-record count took its event from the old pass logic,
       records that pass under the allowance would still count as failed.
     - medium
     - The count is taken from the ``res_pass`` flip-flop, as in the RTL,
       and equivalence proves the count's next state.
     - equivalence; bench ``RECORDS`` read after records that pass under
       the allowance
     - bench passes (``workload +allow``, ``allow``)
   * - E6
     - Removing the flag's flip-flop breaks its scan chain unless its
       neighbours are joined again, and the chain lengths change.
     - medium
     - The 60 new flip-flops take the removed flip-flop's place in its
       chain, which grows by 59.
     - scan shift simulation through all ten chains on the ECO's layout
     - passes: all ten chains shift, chain 3 with 787 flops
   * - E7
     - Scan paths between flip-flops on old and new leaves can miss hold in
       ``shift``, which a repair in ``func`` alone does not see.
     - medium
     - None in the plan. The ECO's sign-off times both modes at every
       corner.
     - ECO sign-off, hold in ``shift`` at the fast corner
     - shift hold passes at every corner
   * - E8
     - One chain becomes about 60 flip-flops longer than the others, which
       lengthens every shift.
     - low
     - Accepted: 787 against 728 flip-flops, 8% more shift cycles per
       pattern, and no chain-length target applies.
     - scan shift simulation
     - accepted
   * - E9
     - A new root on a tree net that already drives eight pins breaks the
       fanout limit, and its load moves the existing leaves' arrivals.
     - medium
     - The ECO script stops on a parent net with eight or more pins. The
       clock report and both hold corners are read on the final layout.
     - ECO sign-off, electrical and hold; clock report
     - passes: the parent net had 3 pins; clock report 2.455 ns, skew 0.497 ns
   * - E10
     - Release 1.4's free sites hold fill cells, so new cells find no site,
       and taking the fill out breaks the removed-cell target.
     - medium
     - The fill cells are taken out before placement and put back after
       routing, and are listed under the frozen check's exceptions.
     - ECO frozen check; DRC; LVS
     - 113,469 fill cells out and back; the frozen check counts no fill cell
   * - E11
     - A record longer than 1,024 columns could wrap a 20-bit total.
     - low
     - None needed: a record is cut after column 1,023 with ``res_error``
       set (*Mask-test engine interface*, Cuts, aborts and discards), so a
       total is at most 523,264.
     - bench ``cases`` (``overlong``)
     - passes
   * - E12
     - Field tests with equal above and below totals do not tell the two
       fields apart.
     - low
     - The directed tests use a different total in each region.
     - bench directed field tests; model tests
     - passes: the workload's fields are 3, 30 and 10, the model's totals 2, 8 and 4
   * - E13
     - New long nets can break antenna rules after routing.
     - low
     - The ECO script checks and repairs antennas after its detailed route.
     - ECO sign-off, antenna
     - passes: antenna check of the ECO's sign-off
