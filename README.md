# Mask-test engine

The mask-test engine (`mte`) is the waveform mask-test block of an
oscilloscope acquisition ASIC. It takes 16 twelve-bit samples per clock at
117.1875 MHz, reduces every display column to its envelope, reads back the
columns that can touch the mask, tests every line segment of the trace against
the column's three spans, and gives a pass/fail result with violation totals
for each record. Per-column counters and the mask are reached through a
byte-wide register ring. The block is hardened flat on IHP SG13G2 with ten
SRAM macros, at a long-life grade (aging derate, transition limits and a
double-width clock trunk rule).

![Final layout, run 007](runs/007_layout_final.png)

## Status

The block is not signed off. Release 1.0 is commit `8c78b6b` (tag `v1.0`):
run 007 took a clean clone of it, on an empty build folder, through every
stage to GDS and ran the whole sign-off in both modes at every corner
without a stop. The verdict is `SIGNOFF FAIL`: 24 checks pass; routing, lvs
and clocks fail, and slack and electrical stay open. Of the project's own
checks on the final layout, the scan shift and the four-state check pass,
and the trunk report, the clock report and the views check fail. Every miss
stands in `signoff/pending` with its figure and cause, and the record is
`runs/007_release_candidate.rst`. Later commits change the repair after
routing (run 008, `runs/008_sram_output_buffers.rst`) and the documents;
they are not part of release 1.0.

## Targets and results

Figures come from run 007 (release 1.0, commit `8c78b6b`; sign-off of the
final layout) unless the row names another run. The bench figures are
sign-off's own, from the same run.

| target | specification | measured | source |
|---|---|---|---|
| samples per clock, any hit rate | 16 | 16.00 | sign-off `bench` (`workload`) |
| record result latency | at most 34 clocks | 29 clocks | sign-off `bench` (`workload`) |
| mutants caught | 85% and 70% | 100% and 100% | sign-off `mutants` |
| RTL lines and branches covered | 90% | 99.65% and 98.68% | sign-off `coverage` |
| bench on the synthesized and final netlists | every run, every start | passes (24 of 24) | sign-off `gatesim` |
| setup slack, `func` | at least 0 | -0.047 ns at slow (2 endpoints), +2.491 ns typ, +3.211 ns fast | sign-off `slack` |
| setup slack, `shift` | at least 0 | +1.493 ns slow, +4.163 ns typ, +5.689 ns fast | sign-off `slack` |
| hold slack, `func` | at least 0 | +0.122 ns slow, +0.112 ns typ, +0.037 ns fast | sign-off `slack` |
| hold slack, `shift` | at least 0 | +0.227 ns slow, +0.135 ns typ, +0.052 ns fast | sign-off `slack` |
| main clock insertion delay | at most 3.0 ns | 3.275 ns (fails; latest `pair_bank[1].upper.write_data_q[20]`) | `make clock-report`, final layout, slow corner with derates |
| main clock skew | at most 0.6 ns | 0.914 ns (fails; earliest 2.361 ns at the min-max stage 1 registers, 99% of sinks between 2.585 and 3.054 ns) (sign-off's own figures: latency 2.587 ns, skew 0.858 ns) | `make clock-report`; sign-off `clocks` |
| transition, data | 1.0 ns, and each SRAM pin's own limit | 17 pins over at slow (worst `A_DIN[25]` 0.958 ns against 0.595 ns; `place21537/A` 1.35 ns), 6 SRAM inputs over 0.476 ns at typical | sign-off `electrical` |
| capacitance | each pin's limit | 5 SRAM read data outputs over 64 fF at slow, worst 67.5 fF | sign-off `electrical` |
| transition, clock pins at typical | 150 ps (sign-off) | 210.3 ps at 3 of 6,664 pins | sign-off `clocks` |
| trunk segments on Metal4/Metal5 at double width and spacing | all | 39 segments off the rule (129.8 um, longest 14.7 um, on Metal2 and Metal3 beside trunk buffer pins and at the `clk` and `ring_clk` pins) against 5,732.0 um on it | `make trunk-report` |
| static IR drop per rail | at most 3% | VDD 0.145% (1.74 mV), VSS 0.12% | sign-off `ir` |
| routing | no marker | 2 Metal5 shorts | sign-off `routing` |
| DRC | clean | 0 markers (the kit's deck, no waiver; density not checked) | sign-off `drc` |
| LVS | clean | 1 short, from the 2 Metal5 routing shorts | sign-off `lvs` |
| antennas | none | none | sign-off `antenna` |
| die area (outline goal) | at most 3,831,142 um2 | 3,831,141.9 um2 | sign-off `goals` |
| placed cells (estimate) | about 29,000 | 37,737 placed (23,731 synthesized; see the census below) | sign-off `placement` |
| power, workload at 8.533 ns, typical corner | | 47.31 mW (clock 27.74 mW) | sign-off `power` |
| scan shift through ten chains | every chain | passes on the final netlist (Verilator), every chain; the twin with chain 4 broken fails | `make scan-shift-final` |
| control outputs known after reset | all | passes (Icarus, four-state); the twin without reset fails | `make fourstate` |
| hand-off views read back | within 0.05 ns of flat timing at the ports | fails on the hold figure at `ring_node_id`: the models lie 0.108 ns (slow) and 0.059 ns (typical) above flat timing, against the 0.05 ns tolerance; every other port group agrees within it (outputs within 0.007 ns); the twins with a dropped LEF pin and a wrong corner fail | `make views-check` |

Placed cells of the final layout by origin (`make cell-census`, run 007):

| origin | cells |
|---|---|
| synthesized logic | 23,731 |
| tie cells, shared within 25 um bins | 2,346 |
| clock tree (the tool's buffers and dummy loads) | 2,071 |
| clock trunks and branches | 21 |
| clock padding (`sg13g2_buf_8`) | 796 |
| hold buffers | 3,326 |
| slew, capacitance and setup repair | 5,285 |
| antenna diodes | 161 |
| placed, all | 37,737 |
| placed, without tie, tree, trunk, padding, hold and repair cells | 23,892 |

The ten SRAM macros and 111,371 filler cells are not counted. The
requirements estimate about 29,000 cells; synthesis alone gives 23,731 at the
largest refetch queue, and the rest follows from the tree, the repairs and
the tie cells.

## RTL freeze

The RTL is frozen at commit `b464c33`, its last change, and the freeze was
declared after run 004, whose clean pass (commit `80d0b65`) built this RTL.
The pass called for no RTL change: its misses lie in the clock tree, the
routing beside the SRAMs and the repair after routing. From the freeze on,
CI runs the coverage check too, and any change to `rtl/` needs a reason from
a report, a review or a failing test.

The outline derived from the frozen RTL's synthesis (23,733 cells,
473,692.7 um2 without ABC's buffers, and 1,504,310.4 um2 of macros at 53%
utilization and 1.5:1) is fixed in `flow/dimensions.tcl`:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 2,370.24 | 1,580.04 | 3,745,074.0 |
| die | 2,390.40 | 1,602.72 | 3,831,141.9 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the design review table |
| `rtl/` | SystemVerilog, one module per file, top `mte` |
| `tb/` | the self-checking testbench, the four-state reset check and the scan shift bench |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | test cases written by `tests/cases/generate.py` |
| `constraints/` | SDC for the modes `func` and `shift`, and the long-life grade |
| `flow/` | OpenROAD-flow-scripts settings and hooks: floorplan, macros, pins, power grid, scan, clock trunks and balance, routing, repair after routing |
| `scripts/` | the project's own checks and reports: floorplan, scan shift, trunk and clock reports, pictures, power sources, the sign-off summary |
| `signoff/` | sign-off configuration, the specification's limits, open items (`pending`) and the generated power sources |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

## Tools

You need the installed `signoff` command (the project's sign-off; only a
`SIGNOFF PASS` from it counts as signed off), Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout with its Python
module in `$PYTHON_EXE`, Verilator 5, Icarus Verilog, Python 3.11 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's tests, the four-state reset check and its failing twin,
`signoff run --only lock,design,bench`, the mutants and coverage checks, the
flow through global placement with its constraint and floorplan checks (and
the floorplan check's failing twin), `signoff run --early` on the placed
database, and the scan shift simulation with its broken-chain twin.

| command | does |
|---|---|
| `make ci` | everything CI runs |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage, under `build/` |
| `make cts`, `make global-route`, `make route`, `make finish` | the later stages; `route` includes the repair after routing and fill, `finish` writes the GDS |
| `make signoff` | rebuilds to GDS and runs the whole sign-off in both modes, then the project's own checks on the final layout, each with its failing twin, and the pictures; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make fourstate` | Icarus four-state check of the control outputs after reset |
| `make scan-shift` | shifts a pattern through the ten scan chains of a netlist |
| `make trunk-report`, `make clock-report` | the trunk rule and the clock insertion delay and skew on the final layout |
| `make picture`, `make congestion-picture` | the layout and the global-route congestion as PNG |
| `make views`, `make views-check` | the hand-off views under `build/views/`, and their read-back check against the layout and sign-off's timing (`views-check-bad` is its failing twin) |
| `make cell-census` | placed cells by origin on the final database |
| `make bench-wrap`, `make bench-stall`, `make bench-backlog`, `make bench-random-start` | RTL-only bench runs that reach inside the design, each with failing twins (`-bad`) |

`make signoff` writes `build/signoff/summary.txt` with the verdict, the
figures, every failing item and the outcome of each step. A stage runs again
only when the content of its inputs changes; `NUM_CORES` sets the threads
(runs repeat exactly only at the same count; run 007 used 8).

## Hand-off views

`make views` (also run by `make signoff`) writes the views for chip
integration under `build/views/` from the final database. They are never
committed. *Mask-test engine integration* (`doc/integration.rst`) tells the
chip team how to use them.

| file | view |
|---|---|
| `mte.gds` | the layout, SRAM layouts merged |
| `mte.v`, `mte_pg.v` | the final netlist, without and with supply pins |
| `mte.lef` | abstract: outline, signal pins on their edges and layers, `VDD` and `VSS` on the TopMetal1 straps, obstructions over Metal1 to TopMetal1, antenna areas on every pin |
| `mte_slow_1p08V_125C.lib`, `mte_typ_1p20V_25C.lib`, `mte_fast_1p32V_m40C.lib` | timing models, each written with one corner loaded, without a driving cell on the clock ports |
| `mte_slow_1p08V_125C.spef`, `mte_typ_1p20V_25C.spef`, `mte_fast_1p32V_m40C.spef` | parasitics, extracted as sign-off extracts them |
| `mte_func.sdc`, `mte_shift.sdc`, `mte_clock.txt` | the block constraints as the top reads them, and the `clk` insertion delay and skew to balance against |

`write_timing_model` leaves the long-life derates out of the timing models,
so their setup and hold tables come from derated Liberty and SPEF copies and
their output delays from nominal ones, and the top's SDCs carry the derates
for the output delays. `make views-check` holds the LEF's outline and pins to
the database and the netlist's ports, and times each model in a wrapper
against sign-off's flat slack at the ports, within 0.05 ns. It fails on a LEF
with a pin dropped and on a fast model named as the slow one
(`make views-check-bad`).

## Own checks where sign-off has none

Sign-off does not trace scan chains, judge the trunk rule segment by segment,
or measure the clock against the specification's insertion delay and skew, so
the project's own scripts do, each seen to fail on a bad input
(`make scan-shift-bad`, `trunk-report-bad`, `clock-report-bad`,
`fourstate-bad`, `check-floorplan-bad`, `views-check-bad`). Their results in
run 007 are in the table above and in `signoff/pending` where they miss.

Trunk report verdict on the final layout of run 007: FAIL, 39 segments off the rule (129.8 um in all, the longest 14.7 um) and 15 pin escapes within the allowance (8.2 um), against 49 segments (5,732.0 um) on Metal4 and Metal5 at double width and spacing. An excerpt is in `runs/007_release_candidate.rst`.

## Open items and known weaknesses

Every sign-off miss of release 1.0 stands in `signoff/pending` with its
figure and cause, together with the project's own rows:

- Setup at the slow corner, -0.047 ns on 2 endpoints: the sample buffer's
  SRAM read into its capture flop, with 67 fF on the SRAM output. Run 008
  puts a buffer at each SRAM output over its capacitance limit and reached
  -0.021 ns at its repair stage; its sign-off is in its record.
- Slew: 17 pins over their limit at the slow corner and 6 SRAM inputs at
  the typical corner, behind `sg13g2_buf_1` repeaters that the repair after
  routing puts on nets of several hundred microns. The repair times the nets
  that it makes without any wire (`EST-0027`); estimating them inside the
  stage (run 008) did not reach the timer, and a placement estimate reads
  such a net 35% below its extraction.
- Capacitance: 5 SRAM read data outputs at up to 67.5 fF against 64 fF
  (none after run 008's buffers, at its repair stage).
- Clock pin slew at the typical corner: 3 pins of the register file's gated
  clock at up to 210.3 ps against sign-off's 150 ps.
- Routing: 2 Metal5 shorts between three signal nets near (505 to 533,
  1,252 to 1,256) um, which LVS reports as one short. The repair stage routes
  every net afresh (an incremental route stops on DRT-1010 at the router's
  own off-track SRAM pin stubs) and stopped at its 40th iteration with 10
  markers; run 005 ended clean and run 008 with 4.
- Clock report: insertion delay 3.275 ns against 3.0 ns and skew 0.914 ns
  against 0.6 ns at the slow corner with derates, on sign-off's extraction;
  99% of the sinks lie between 2.585 and 3.054 ns. The earliest are the
  min-max stage 1 registers and the latest the second sample pair's upper
  write data registers.
- Trunk rule: 39 segments (129.8 um) on Metal2 and Metal3 beside the trunk
  buffers' pins and at the clock pins, past the report's via-stack allowance.
- Views check: the timing models' hold figure at `ring_node_id` lies 0.108 ns
  above flat timing at the slow corner and 0.059 ns at the typical one; the
  cause was not found. A top that times hold at that input from the models
  must leave that margin.
- Clock padding costs power: 796 `sg13g2_buf_8` pads in run 007 (see the
  plan, *Clock trunks*); chains of smaller buffers have not been tried.
- The immediate assertions in `mte_span_table`, `mte_coarse` and
  `mte_counter_bank` fire before reset has acted when a simulation starts from
  random or all-ones values. `make bench-random-start` shows it and fails, so
  it stays out of `make ci` until the RTL arms these checks only after reset.
  Runs that start from zeros, as the sign-off bench does, are not affected.
- No legal traffic lowers `in_ready` for back-pressure, because the refetch
  reads one beat a clock and never falls behind the source. Over every
  sign-off bench run the refetch queue holds at most 16 entries against its
  level of 18, and the sample buffer 21 beats against 464
  (`make bench-backlog`). Only a stalled refetch reaches either level, so
  `make bench-stall` forces the stall and checks `in_ready` against both. It
  and the RECORDS wrap at 2^32 (`make bench-wrap`, from a forced start value)
  reach inside the design, so they run on the RTL alone and not in sign-off's
  bench or gate-level runs.
