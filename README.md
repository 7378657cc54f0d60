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

![Placed mte](runs/001_layout_place.png)

## Targets and results

Figures come from commit `fe5584a` (bench, mutants, coverage), from run 001
at commit `2acdc02` (placement, ideal clocks), and from the development runs of
run 003 (clock tree and global routing). Detailed routing has not converged,
so there is no GDS and no full sign-off run yet.

| target | specification | measured | run |
|---|---|---|---|
| samples per clock, any hit rate | 16 | 16.00 | bench `workload` |
| record result latency | at most 34 clocks | 29 clocks | bench `workload` |
| mutants caught | 85% and 70% | 30 of 30 and 20 of 20 | sign-off `mutants` |
| RTL lines and branches covered | 90% | 99.7% and 98.7% | sign-off `coverage` |
| setup slack, slow corner, with derates | at least 0 | +0.205 ns at placement, ideal clocks | run 001 |
| hold slack, fast corner | at least 0 | -0.289 ns at placement, before hold repair | run 001 |
| main clock insertion delay | at most 3.0 ns | 2.90 ns after the tree, not yet routed | run 003 |
| main clock skew | at most 0.6 ns | 0.67 ns after the tree (fails) | run 003 |
| transition, data and clock | 1.0 ns and 0.5 ns | not yet | |
| trunk segments on Metal4/Metal5 at double width | all | not yet | |
| static IR drop per rail | at most 3% | not yet | |
| placed cells (estimate) | about 29,000 | 37,317, of which 8,527 tie cells | run 001 |
| DRC and LVS | clean | not yet; detailed routing has not converged | run 003 |
| scan shift through ten chains | every chain | passes on the placed netlist | `make scan-shift` |
| control outputs known after reset | all | passes (Icarus, four-state) | `make fourstate` |

The block is not signed off. Open items are listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the design review table |
| `rtl/` | SystemVerilog, one module per file, top `mte` |
| `tb/` | the self-checking testbench and the four-state reset check |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | test cases written by `tests/cases/generate.py` |
| `constraints/` | SDC for the modes `func` and `shift`, and the long-life grade |
| `flow/` | OpenROAD-flow-scripts settings and hooks: floorplan, macros, pins, power grid, scan |
| `scripts/` | the floorplan check |
| `signoff/` | sign-off configuration, the specification's limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

You need the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5,
Icarus Verilog, Python 3.11 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Only a `SIGNOFF PASS` from `signoff` counts as signed
off.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's tests, the four-state reset check, `signoff run --only
lock,design,bench,mutants`, the flow through global placement with its
constraint and floorplan checks, `signoff run --early` on the placed
database, and the scan shift simulation with its broken-chain twin.

| command | does |
|---|---|
| `make ci` | everything CI runs |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage, under `build/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make fourstate` | Icarus four-state check of the control outputs after reset |
| `make scan-shift` | shifts a pattern through the ten scan chains of the placed netlist |
| `make cts`, `make global-route`, `make route`, `make finish` | the later stages of the flow |
| `make signoff` | rebuilds to GDS and runs the whole sign-off with the trunk and clock reports |

## Open items and known weaknesses

- Main clock skew is 0.67 ns after the tree, over the 0.6 ns limit (run 003).
- Detailed routing has not converged: shorts to the supply straps over the
  sample SRAMs remain (run 003). There is no GDS, DRC, LVS, IR drop or full
  sign-off run yet.
- The placed design has 8,527 tie cells, one per tied pin (run 001).
- The specification's limits set the planned size to 58,000 cells, twice the
  requirements' estimate (`signoff/pending`, row `limits_cells`).
- The immediate assertion in `mte_span_table` fires before reset has acted
  when a simulation starts from random or all-ones values. Runs that start
  from zeros, as the sign-off bench does, are not affected.
- The bench never fills the sample buffer far enough to lower `in_ready`, does
  not test the RECORDS counters wrapping at 2^32, and uses one node number.
