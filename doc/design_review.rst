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
       the drop after a reset.
     - bench ``framing`` and ``reset_main``
     - passes
   * - S6
     - A main reset clears column 0's count while the banks keep the other
       columns.
     - medium
     - The column 0 register has no reset, and its load enable is cleared
       like the macro enables.
     - bench ``reset_main`` (column 0 and 1 read back after a reset)
     - passes
