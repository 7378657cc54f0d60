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

![Final layout, run 004](runs/004_layout_final.png)

## Status

The block is not signed off. Run 004 took a clean clone through every stage
to GDS and ran the whole sign-off in both modes at every corner: the verdict
is `SIGNOFF FAIL`: 22 checks pass, and routing, antenna, drc, lvs, slack,
clocks and electrical fail. Every miss stands in `signoff/pending` with its figure and
cause, and the record is `runs/004_first_full_pass.rst`.

## Targets and results

Figures come from run 004 (commits `80d0b65` to routing and `e4f706b` from
the repair after routing on; sign-off of the final layout)
unless the row names another run. The bench figures are sign-off's own, from
the same run.

| target | specification | measured | source |
|---|---|---|---|
| samples per clock, any hit rate | 16 | 16.00 | sign-off `bench` (`workload`) |
| record result latency | at most 34 clocks | 29 clocks | sign-off `bench` (`workload`) |
| mutants caught | 85% and 70% | 30 of 30 and 20 of 20 | sign-off `mutants` |
| RTL lines and branches covered | 90% | 99.65% and 98.68% | sign-off `coverage` |
| bench on the synthesized and final netlists | every run, every start | passes (20 of 20) | sign-off `gatesim` |
| setup slack, `func` | at least 0 | -0.889 ns at slow (12 endpoints), +2.714 ns typ, +3.260 ns fast | sign-off `slack` |
| setup slack, `shift` | at least 0 | +2.513 ns slow, +4.821 ns typ, +6.102 ns fast | sign-off `slack` |
| hold slack, `func` | at least 0 | +0.098 ns slow, +0.079 ns typ, +0.042 ns fast | sign-off `slack` |
| hold slack, `shift` | at least 0 | +0.098 ns slow, +0.079 ns typ, +0.042 ns fast | sign-off `slack` |
| main clock insertion delay | at most 3.0 ns | 2.126 ns | `make clock-report`, final layout |
| main clock skew | at most 0.6 ns | 0.608 ns (fails; sign-off's own clock skew figure is 0.570 ns) | `make clock-report`, final layout |
| transition, data | 1.0 ns | 15 pins over at slow, worst 1.389 ns | sign-off `electrical` |
| transition, clock pins at typical | 150 ps (sign-off) | 278 ps at 2 of 6,664 pins | sign-off `clocks` |
| trunk segments on Metal4/Metal5 at double width and spacing | all | 27 off the rule, 483.3 um, against 4,527.5 um on it | `make trunk-report` |
| static IR drop per rail | at most 3% | VDD 0.215%, VSS 0.146% | sign-off `ir` |
| DRC | clean | 35,526 markers: 35,521 minimum area (M2.d, M3.d, M4.d), 3 M2.a, 2 M2.b | sign-off `drc` |
| LVS | clean | 2 supply shorts (from 3 routing shorts to the Metal5 straps over the SRAMs) | sign-off `lvs` |
| antennas | none | 1 net, ratio 293.6 against 200 | sign-off `antenna` |
| placed cells (estimate) | about 29,000 | 43,890 placed (23,731 synthesized; tie, clock, padding, repair and hold cells come on top) | sign-off `placement` |
| power, workload at 8.533 ns, typical corner | | 50.04 mW (clock 30.47 mW) | sign-off `power` |
| scan shift through ten chains | every chain | passes on the final netlist (after a lint waiver, see run 004) | `make scan-shift-final` |
| control outputs known after reset | all | passes (Icarus, four-state) | `make fourstate` |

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
(runs repeat exactly only at the same count; run 004 used 8).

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
`fourstate-bad`, `check-floorplan-bad`). Their results in run 004 are in the
table above and in `signoff/pending` where they miss.

## Open items and known weaknesses

Every sign-off miss stands in `signoff/pending` with its figure and cause,
together with the project's own rows. From run 004:

- Setup at the slow corner, -0.889 ns on 12 endpoints; the five worst
  reported paths run from the west strip's input register into the min-max
  trees: the launch clock arrives 0.55 ns after the
  capture clock, and buf_1 repeaters drive long nets after the repair stage
  routed every net again.
- The repair stage after routing wrote its database after the extraction,
  which dropped the router's patches (9,880 Min_Area routing markers, 35,521
  minimum-area DRC markers), and lost the trunk guides (347.5 um of the `clk`
  trunk on Metal3). Both are fixed in `flow/eco.tcl` after run 004 and have
  not been run yet. The stage routes every net again because the detailed
  router stops on reading back the routed SRAM pin wires (DRT-1010).
- Three shorts between signal wires and the Metal5 straps over the SRAMs at
  their pin edges, which lvs reports as two supply shorts; a few Metal2 width
  and spacing markers.
- Clock skew 0.608 ns against 0.6 ns; clock pin slew 278 ps at the typical
  corner on one leaf net; 15 data pins over 1.0 ns of slew at the slow corner;
  3 SRAM input pins over their typical-corner limit (the flow repairs at the
  slow and fast corners only); one antenna net.
- Trunk jogs of 1.4 to 34 um on Metal2 and Metal3 beside the trunk buffers'
  pins, past the trunk report's 1 um allowance.
- The placed design has 43,890 cells against the requirements' estimate of
  about 29,000: tie cells (one per tied pin), 992 clock padding buffers and
  842 hold buffers come on top of the 23,731 synthesized cells.
- The specification's limits set the planned size to 58,000 cells, twice the
  requirements' estimate (`signoff/pending`, row `limits_cells`).
- The clock report measures on its own nominal extraction; sign-off's slow
  corner takes 12% more capacitance, and sign-off's own skew figure (0.570
  ns) is measured differently.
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
