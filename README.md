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

![Final layout, run 011](runs/011_layout_final.png)

## Status

The `signoff` command passes on release 1.1, but the block is not signed
off against its requirements: two of them, which the project's own reports
hold it to, still miss (the clock's insertion delay and skew, and the trunk
rule). Release 1.1 is commit `c0832eb` (tag `v1.1`): run 011 took a clean clone of it, on an empty
build folder, through every stage to GDS and ran the whole sign-off in both
modes at every corner (`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`)
without a stop. Its verdict is `SIGNOFF PASS mte: 29 passed`, and
`signoff run signoff/mte.toml --release` on the same build gives
`SIGNOFF PASS mte: 30 passed`. Of the project's own checks on the final
layout, the scan shift, the four-state check and the views check pass; the
clock report (insertion delay 3.253 ns against 3.0 ns, skew 0.898 ns against
0.6 ns) and the trunk report (38 segments off the rule) fail, and both stand
in `signoff/pending`. The record is `runs/011_clean_signoff.rst`.

Release 1.0 (commit `8c78b6b`, tag `v1.0`, run 007) gave `SIGNOFF FAIL`.

The current commit changes the clock tree stage and the tie sharing at
placement, after release 1.1: the tap padding stands behind each branch
buffer, the trunk inputs' antenna diodes stand 25 um from their buffers'
inputs on held row sites, a group's roots that lie apart take a chain of pads for each
cluster, and a register on a net that also drives tree buffers is a balance
group of its own. Run 012 tried them from the clock tree on, in trials
(see its record for what was run and what was not): with the tap chains
behind the branches and the diodes out of their buffers' global cells, one
trial's final layout has 7 trunk segments off the rule instead of 38, and
a clock report of 3.123 ns and 0.675 ns, though its setup missed by
0.063 ns after the repair; the clock tree stage as committed narrowed the
clock spread at global routing from 0.784 to 0.430 ns at +0.133 ns of
setup, with 1,666 pads against 796. No full run has had the current commit.

## Targets and results

Figures come from run 007 (release 1.0, commit `8c78b6b`) and run 011
(release 1.1, commit `c0832eb`), each a clean run, from the sign-off of its
final layout. The bench figures are sign-off's own.

| target | specification | release 1.0 (run 007) | release 1.1 (run 011) | source |
|---|---|---|---|---|
| samples per clock, any hit rate | 16 | 16.00 | 16.00 | sign-off `bench` (`workload`) |
| record result latency | at most 34 clocks | 29 clocks | 29 clocks | sign-off `bench` (`workload`) |
| mutants caught | 85% and 70% | 100% and 100% | 100% and 100% | sign-off `mutants` |
| RTL lines and branches covered | 90% | 99.65% and 98.68% | 99.65% and 98.68% | sign-off `coverage` |
| bench on the synthesized and final netlists | every run, every start | passes (24 of 24) | passes (24 of 24) | sign-off `gatesim` |
| setup slack, `func` | at least 0 | -0.047 ns at slow (2 endpoints), +2.491 ns typ, +3.211 ns fast | +0.024 ns slow, +2.498 ns typ, +3.217 ns fast | sign-off `slack` |
| setup slack, `shift` | at least 0 | +1.493 ns slow, +4.163 ns typ, +5.689 ns fast | +1.500 ns slow, +4.168 ns typ, +5.692 ns fast | sign-off `slack` |
| hold slack, `func` | at least 0 | +0.122 ns slow, +0.112 ns typ, +0.037 ns fast | +0.030 ns slow, +0.041 ns typ, +0.026 ns fast | sign-off `slack` |
| hold slack, `shift` | at least 0 | +0.227 ns slow, +0.135 ns typ, +0.052 ns fast | +0.216 ns slow, +0.122 ns typ, +0.065 ns fast | sign-off `slack` |
| main clock insertion delay | at most 3.0 ns | 3.275 ns (fails; latest `pair_bank[1].upper.write_data_q[20]`) | 3.253 ns (fails; latest `pair_bank[1].upper.write_data_q[10]`) | `make clock-report`, final layout, slow corner with derates |
| main clock skew | at most 0.6 ns | 0.914 ns (fails; earliest 2.361 ns at the min-max stage 1 registers, 99% of sinks between 2.585 and 3.054 ns) (sign-off's own figures: latency 2.587 ns, skew 0.858 ns) | 0.898 ns (fails; earliest 2.356 ns at the min-max stage 1 registers, 98% of sinks between 2.551 and 2.969 ns) (sign-off's own: latency 2.584 ns, skew 0.843 ns) | `make clock-report`; sign-off `clocks` |
| transition, data | 1.0 ns, and each SRAM pin's own limit | 17 pins over at slow (worst `A_DIN[25]` 0.958 ns against 0.595 ns; `place21537/A` 1.35 ns), 6 SRAM inputs over 0.476 ns at typical | none over | sign-off `electrical` |
| capacitance | each pin's limit | 5 SRAM read data outputs over 64 fF at slow, worst 67.5 fF | none over | sign-off `electrical` |
| transition, clock pins at typical | 150 ps (sign-off) | 210.3 ps at 3 of 6,664 pins | 115.3 ps at most | sign-off `clocks` |
| trunk segments on Metal4/Metal5 at double width and spacing | all | 39 segments off the rule (129.8 um, longest 14.7 um, on Metal2 and Metal3 beside trunk buffer pins and at the `clk` and `ring_clk` pins) against 5,732.0 um on it | 38 segments off the rule (115.6 um, longest 10.08 um) against 5,746.3 um on it | `make trunk-report` |
| static IR drop per rail | at most 3% | VDD 0.145% (1.74 mV), VSS 0.12% | VDD 0.153% (1.84 mV), VSS 0.118% | sign-off `ir` |
| routing | no marker | 2 Metal5 shorts | no marker | sign-off `routing` |
| DRC | clean | 0 markers (the kit's deck, no waiver; density not checked) | 0 markers | sign-off `drc` |
| LVS | clean | 1 short, from the 2 Metal5 routing shorts | clean | sign-off `lvs` |
| antennas | none | none | none | sign-off `antenna` |
| die area (outline goal) | at most 3,831,142 um2 | 3,831,141.9 um2 | 3,831,141.9 um2 | sign-off `goals` |
| placed cells (estimate) | about 29,000 | 37,737 placed (23,731 synthesized; see the census below) | 38,066 placed | sign-off `placement` |
| power, workload at 8.533 ns, typical corner | | 47.31 mW (clock 27.74 mW) | 47.27 mW (clock 27.71 mW) | sign-off `power` |
| scan shift through ten chains | every chain | passes on the final netlist (Verilator), every chain; the twin with chain 4 broken fails | passes on the final netlist; the twin fails | `make scan-shift-final` |
| control outputs known after reset | all | passes (Icarus, four-state); the twin without reset fails | passes; the twin fails | `make fourstate` |
| hand-off views read back | within 0.05 ns of flat timing at the ports | fails on the hold figure at `ring_node_id`: the models lie 0.108 ns (slow) and 0.059 ns (typical) above flat timing, against the 0.05 ns tolerance; every other port group agrees within it (outputs within 0.007 ns); the twins with a dropped LEF pin and a wrong corner fail | passes at every corner (`ring_node_id` hold +0.013 ns slow; closest `ring_rst_n` setup +0.043 ns slow); the twins fail | `make views-check` |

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
(runs repeat exactly only at the same count: run 011 repeated run 007's
databases byte for byte through detailed routing, both at 8).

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
| `mte_slow_1p08V_125C.lib`, `mte_typ_1p20V_25C.lib`, `mte_fast_1p32V_m40C.lib` | timing models, each written with one corner loaded, without a driving cell on the clock ports, and with the input setup and hold tables at the input driver's slew without its delay |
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
runs 007 and 011 are in the table above and in `signoff/pending` where they miss.

Trunk report verdict on the final layout of run 011 (release 1.1): FAIL, 38 segments off the rule (115.6 um in all, the longest 10.08 um) and 12 pin escapes within the allowance (6.8 um), against 49 segments (5,746.3 um) on Metal4 and Metal5 at double width and spacing. Run 007 (release 1.0) had 39 segments off the rule (129.8 um); excerpts are in the records of runs 007 and 010 (run 011's segment list is line for line run 010's).

## Open items and known weaknesses

`signoff/pending` lists the misses of run 011 (release 1.1) with their
figures and causes; both are the project's own rows, and sign-off itself
passes. Release 1.0 (run 007) missed more; its misses are in its record.

- Clock report: insertion delay 3.253 ns against 3.0 ns and skew 0.898 ns
  against 0.6 ns at the slow corner with derates (run 011, as run 010); 98%
  of the sinks lie between 2.551 and 2.969 ns. The latest sinks, the second
  sample pair's upper write data registers, hang on three pads that the
  balance stood at the middle of their group's roots, 470 um north of the
  leaves that they drive; the earliest, two min-max stage 1 registers, sit
  320 um from a tree buffer that also drives leaves, so their arrival went
  into that group's mean. Sign-off's own clocks check passes. The current
  commit pads clusters of roots apart and makes such registers groups of
  their own; at global routing in run 012 (trial E) that gave a spread of
  0.430 ns against 0.784 ns, but a latest sink at 3.154 ns and a mean at
  2.943 ns, and it takes 1,666 pads instead of 796 (about 11 mW).
- Trunk rule: 38 segments (115.6 um, the longest 10.08 um) on Metal2 and
  Metal3 (run 011). 25 of them are hops between the pads that stood in
  front of three branch buffers, on trunk nets, and 4 join two branch
  buffers' antenna diodes, left on the trunk net, to the first pad. 8 join a
  trunk input's diode, placed beside its buffer, to the buffer's input on
  Metal2 and Metal3, past the report's 1 um via-stack allowance (by 0.14 um
  at `clk_trunk_turn_middle`). The last, the 10.08 um jog, reaches a diode
  that the routing stage's antenna repair added to
  `clk_trunk_turn_middle_net`.
  The current commit pads behind the branch buffers and stands each diode
  25 um from its buffer's input, in its column; a trial of run 012 with the
  diodes 15 um from the buffer's middle left 7 segments (37.0 um), all at
  diodes that the router still reached on Metal3 from the trunk.
- The tie sharing at placement binned a load by its instance's origin up to
  release 1.1, so an SRAM's tied pins shared tie nets up to 720 um long, and
  the repair stage ties them again by each pin's own bin (604 tie cells in
  run 011). The current commit bins by pin at placement; only global
  placement has been run with it.
- Views check: it passes, but the setup figure at `ring_rst_n` lies 0.043 ns
  above flat timing at the slow corner (runs 010 and 011; 0.052 ns, over the
  tolerance, in run 009). Flat timing drives the `ring_clk` port through
  sign-off's driving cell, which the models leave out, and the reset's
  bound ignores the capture clock's latency, so the difference does not
  cancel.
- The repair stage's own report after its extraction counted no
  capacitance miss in run 009, where sign-off and a session that reads the
  same SPEF found one SRAM output at 64.76 fF; the cause was not found.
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
