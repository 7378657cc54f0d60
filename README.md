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

![Final layout, run 031 (release 1.4)](runs/031_layout_final.png)

## Status

Release 1.4 is commit `5b51978`, and it is the first release that meets
every requirement. Run 031 took a clean clone of `5b51978`, on an empty
build folder, through every stage to GDS and ran the whole sign-off in both
modes at every corner (`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`)
without a stop. Its verdict is `SIGNOFF PASS mte: 29 passed`. Of the
project's own checks on the final layout, the clock report (insertion delay
2.442 ns against 3.0 ns, skew 0.485 ns against 0.6 ns), the trunk report,
the scan shift, the four-state check and the views check pass, each with its
failing twin failing, so `make signoff` ends with `13 passed, 0 failed` and
`signoff/pending` holds no row. Setup slack is +0.130 ns at the slow corner
and hold +0.023 ns at the fast one; the workload takes 40.38 mW (clock
20.82 mW) against release 1.1's 47.27 mW and release 1.3's 41.62 mW. The
record is *Run 028: clean run of 9e9f5ef, and the trim held to the
registers' slack*, whose last sections give runs 030 and 031. Run 030 took
run 028's build folder from the repair after routing on the same commit; its
final database, netlist and DEF are byte-for-byte those of run 031, and its
figures equal run 031's line for line. `signoff run signoff/mte.toml
--release` on run 031's build gave
`SIGNOFF PASS mte: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
Run 033 built release 1.4's frozen files once more from a clean clone
(`make finish NUM_CORES=8`, then `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`): its final database, netlist and clock tree
database are byte for byte run 031's, its sign-off gave `SIGNOFF PASS mte:
29 passed` with the same figures (so `runs/signoff.csv` did not change), its
own checks all passed with their twins failing, and `signoff run
signoff/mte.toml --release` on its build gave `SIGNOFF PASS mte: 30 passed`.
*Mask-test engine integration* and the cell census below read every figure
from run 033. Run 034 built release 1.4 once more from a clean clone
(`make finish NUM_CORES=8`), byte for byte again, and made ECO 2 on it.

ECO 1 adds the `ALLOW` register (*Mask-test engine ECO 1: allowed
violations*), and ECO 2 mends a fault of release 1.4 (*Mask-test engine
ECO 2: in_ready after an abort*). Each is made as patches in `eco/` and a
script on release 1.4's final database. ECO 1 takes ECO 2 as well: its copy
takes ECO 2's patches after its own, and its script makes ECO 2's edit. ECO 2
on its own is the same change on release 1.4 alone. Release 1.5 has not been
made: its hand-off views would be ECO 1's, which takes `signoff run
--release` on both ECO configurations and the integration notes moved to
those views.

ECO 2's fault: an abort that took effect in the clock whose registered beat
ended a record left `in_ready` high for one more clock, so the next record
began with `RUN` at 0, and a repeated abort cut it. With ECO 2, `in_ready`
falls at the edge that clears `RUN`. The testbench's `abort_boundary` run
sweeps a plain stop as well as the abort across record boundaries, and
repeats the abort as a plain second write and after a ring reset that cut
its answer. It fails on release 1.4's RTL (`make eco2-bench-bad`) and passes
on both ECO copies.

Run 035 (*Run 035: ECO 1 with ECO 2, and the three configurations in one
sign-off*) built both ECOs on release 1.4's final database and ran the step
lists of release 1.4, ECO 1 and ECO 2 side by side in one `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`. Release 1.4's stages came from run
034's build folder (the same SHA-1 prefixes), and the ECO folders started
empty. Release 1.4 gave `SIGNOFF PASS mte: 29 passed` and ECO 2 `SIGNOFF
PASS mte_eco2: 30 passed; not applicable: rebuilt, levels, faults, record`,
each with every own check passing and every twin failing. ECO 1's frozen
check failed on an exception that matched no change; `bad9a51` took it out
of the configuration, which no stage key reads, and `make signoff
SIGNOFF_CONFIGS=eco1` on the same layout gave
`SIGNOFF PASS mte_eco1: 30 passed; not applicable: rebuilt, levels,
faults, record`, with every own check passing and every twin failing.

| figure | release 1.4 | ECO 2 | ECO 1 with ECO 2 |
|---|---|---|---|
| setup, slow corner | +0.130 ns | +0.124 ns | +0.124 ns |
| hold, fast corner | +0.023 ns | +0.023 ns | +0.025 ns |
| workload power | 40.38 mW | 40.38 mW | 40.96 mW |
| frozen check: cells added, removed, moved | (start) | 2, 0, 0 (at most 4) | 1,209, 17, 0 (at most 1,264) |
| nets routed again (frozen check) | (start) | 284 | 2,635 |
| clock report, insertion and skew | 2.442 ns, 0.485 ns | 2.442 ns, 0.485 ns | 2.453 ns, 0.494 ns |
| scan chains | ten, at their listed lengths | ten | ten (chain 3 787 flops) |
| cells placed | 36,808 | 36,810 | 38,012 |
| bench items | 16 of 16 | 16 of 16 | 16 of 16 |
| mutants caught, all and control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| lines and branches covered | 99.66%, 97.76% | 100%, 98.08% | 100%, 98.10% |

ECO 1 removes 17 cells, the replaced `record_violated` flop and 16 gates of
the old pass rule, all listed in its configuration. Its judgement path to
`u_result.res_pass` is the block's worst path, which the repair rounds meet
with a buffer at each weak judgement gate that drives a long wire (31
buffers in run 035). The layouts were built on `c9b35f1`; `2e78a96` then
changed only the abort test's patches, and the bench, gate-level, coverage
and mutant checks of both ECOs ran with them on run 035's layouts (figures
above). The hand-off views are still release 1.4's.

What changed in the clock since release 1.3, each with its cause in the
records of runs 022 to 028: each SRAM's read clock pin shares a buffer with
its wrapper's capture gate and aims a lead before its capture registers; the
west strip is fed by a spine at its north end and three branch buffers, one
at each sample channel; and the clock trim after routing is the repair's
last edit, in sessions of their own that route only the trim's nets. Since
run 028 the trim first takes fine cells off the late tail down to the 99%
figure, holds every cell that it adds or takes off to the setup slack of its
registers' paths (0.05 ns), puts hold cells after itself, and routes again a
trunk net that its route leaves off the trunk layers. In run 031 the first
round took 8 cells off six chains, added 17 cells, and took the skew from
0.717 to 0.486 ns; the second added 3 (*Run 028*).

Release 1.3 (commit `a09625c`, run 021) is the release before 1.4; its
clock report failed on skew (0.620 ns).

## Targets and results

Figures come from run 021 (release 1.3, commit `a09625c`) and run 031
(release 1.4, commit `5b51978`), each a clean run, from the sign-off of its
final layout; release 1.2's are in the record of run 018. The bench figures are sign-off's own. The figures of releases
1.0 and 1.1 are in the records of runs 007 and 011.

| target | specification | release 1.3 (run 021) | release 1.4 (run 031) | source |
|---|---|---|---|---|
| samples per clock, any hit rate | 16 | 16.00 | 16.00 | sign-off `bench` (`workload`) |
| record result latency | at most 34 clocks | 29 clocks | 29 clocks | sign-off `bench` (`workload`) |
| mutants caught | 85% and 70% | 97% and 100% | 97% and 100% | sign-off `mutants` |
| RTL lines and branches covered | 90% | 99.66% and 97.76% | 99.66% and 97.76% | sign-off `coverage` |
| bench on the synthesized and final netlists | every run, every start | passes (24 of 24) | passes (24 of 24) | sign-off `gatesim` |
| setup slack, `func` | at least 0 | +0.121 ns slow, +2.650 ns typ, +3.275 ns fast | +0.130 ns slow, +2.583 ns typ, +3.277 ns fast | sign-off `slack` |
| setup slack, `shift` | at least 0 | +1.896 ns slow, +4.433 ns typ, +5.891 ns fast | +2.034 ns slow, +4.517 ns typ, +5.944 ns fast | sign-off `slack` |
| hold slack, `func` | at least 0 | +0.111 ns slow, +0.071 ns typ, +0.040 ns fast | +0.111 ns slow, +0.055 ns typ, +0.023 ns fast | sign-off `slack` |
| hold slack, `shift` | at least 0 | +0.111 ns slow, +0.071 ns typ, +0.040 ns fast | +0.191 ns slow, +0.096 ns typ, +0.030 ns fast | sign-off `slack` |
| main clock insertion delay | at most 3.0 ns | 2.726 ns (passes; latest `u_input.beat_data[34]`) | 2.442 ns (passes; latest `u_coarse.push_entry[59]`) | `make clock-report`, final layout, slow corner with derates |
| main clock skew | at most 0.6 ns | 0.620 ns (fails; earliest 2.106 ns at `pair_bank[2].upper` `B_CLK`, earliest register 2.205 ns, 98% of sinks between 2.259 and 2.647 ns) (sign-off's own: latency 2.216 ns, skew 0.485 ns) | 0.485 ns (passes; earliest 1.957 ns at `pair_bank[0].lower` `A_CLK`, 98% of sinks between 2.007 and 2.399 ns) (sign-off's own: latency 2.047 ns, skew 0.421 ns) | `make clock-report`; sign-off `clocks` |
| transition, data | 1.0 ns, and each SRAM pin's own limit | none over | none over | sign-off `electrical` |
| capacitance | each pin's limit | none over | none over | sign-off `electrical` |
| transition, clock pins at typical | 150 ps (sign-off) | 83.3 ps at most | 93.5 ps at most | sign-off `clocks` |
| trunk segments on Metal4/Metal5 at double width and spacing | all | none off the rule: 67 segments (6,512.0 um) on it, and 3 pin escapes within the allowance (1.39 um) | none off the rule: 80 segments on it, and 6 pin escapes within the allowance | `make trunk-report` |
| static IR drop per rail | at most 3% | VDD 0.160% (1.92 mV), VSS 0.112% (1.34 mV) | 0.123% (1.48 mV) on the worse rail | sign-off `ir` |
| routing | no marker | no marker | no marker | sign-off `routing` |
| DRC | clean | 0 markers | 0 markers | sign-off `drc` |
| LVS | clean | clean | clean | sign-off `lvs` |
| antennas | none | none | none | sign-off `antenna` |
| die area (outline goal) | at most 3,831,142 um2 | 3,831,141.9 um2 | 3,831,141.9 um2 | sign-off `goals` |
| placed cells (estimate) | about 29,000 | 38,557 placed | 36,808 placed | sign-off `placement` |
| wire length | | 2,797,732 um | 2,780,818 um | sign-off `routing` |
| power, workload at 8.533 ns, typical corner |  | 41.62 mW (clock 22.05 mW) | 40.38 mW (clock 20.82 mW) | sign-off `power` |
| scan shift through ten chains | every chain | passes on the final netlist; the twin fails | passes on the final netlist; the twin fails | `make scan-shift-final` |
| control outputs known after reset | all | passes; the twin fails | passes; the twin fails | `make fourstate` |
| hand-off views read back | within 0.05 ns of flat timing at the ports | passes at every corner (inputs at most 0.006 ns above flat timing, outputs within 0.007 ns); the twins fail | passes at every corner; the twins fail | `make views-check` |

Placed cells of release 1.4's final layout by origin (`make cell-census`,
run 033, which rebuilt release 1.4 byte for byte).

| origin | cells |
|---|---|
| synthesized logic | 23,764 |
| tie cells, shared within 25 um bins | 2,652 |
| clock tree (the tool's buffers and dummy loads) | 2,104 |
| clock trunks and branches | 13 |
| clock padding | 601 |
| hold buffers and delay cells | 2,180 |
| slew, capacitance and setup repair | 5,293 |
| antenna diodes | 201 |
| placed, all | 36,808 |
| placed, without tie, tree, trunk, padding, hold and repair cells | 23,965 |

The ten SRAM macros and 113,469 filler cells are not counted. The
requirements estimate about 29,000 cells; synthesis alone gives 23,731 at the
largest refetch queue, and the rest follows from the tree, the repairs and
the tie cells. Run 033 reads 40.38 mW on the workload, against 41.62 mW in
release 1.3 (run 021) and 56.11 mW in release 1.2.

## RTL freeze

The RTL was frozen at commit `b464c33`, and the freeze was declared after
run 004, whose clean pass (commit `80d0b65`) built this RTL. The pass called
for no RTL change: its misses lie in the clock tree, the routing beside the
SRAMs and the repair after routing. From the freeze on, CI runs the coverage
check too, and any change to `rtl/` needs a reason from a report, a review or
a failing test.

One change has reached `rtl/` since, for the failing test
`make bench-random-start`. The immediate assertions in `mte_span_table`,
`mte_coarse` and `mte_counter_bank` fired before reset had acted when a
simulation started from random or all-ones values. Each check now waits for
a flag that its own reset sets, so it is armed from the first reset on. The
flags and the checks stand inside `ifndef SYNTHESIS`, because synthesis maps
the same logic differently once a module declares one more variable, even
one that it removes (23,664 cells against 23,733 with the flags visible).
`make bench-random-start` now passes from zeros, three random starts and all
ones, and CI runs it. Sign-off's coverage check then reads 99.66% of
lines and 97.76% of branches in run 021, against 99.65% and 98.68% in run 018.
The three arms where `rst_n` is high before any reset are reached only from
random starts, which the sign-off bench does not make.

The synthesized netlist is unchanged: `make synth` on the changed RTL writes
a `1_2_yosys.v` that differs from the one of `b464c33` only in the source
line numbers of its `src` attributes (SHA-1 `b76e61cc` for both without those
lines), and the same `1_synth.odb` (SHA-1 `294a1560`, also in run 021), so
every later stage starts from the same database.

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
| `signoff/` | sign-off configurations (`mte.toml` for release 1.4's layout, `mte_eco1.toml` for ECO 1, `mte_eco2.toml` for ECO 2), the specification's limits, open items (`pending`) and the generated power sources |
| `eco/eco1/` | ECO 1 (the `ALLOW` register): patches of the RTL, interface, model, bench and design description, the change's own logic, and the scripts that make the change on release 1.4's final database |
| `eco/eco2/` | ECO 2 (`in_ready` falls with `RUN`): patches of the RTL, interface, bench and design description (with copies of the last two for ECO 1's copy), the edit (`abort.tcl`), and the script that makes it on release 1.4's final database |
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
`signoff run --only lock,design,bench`, the RTL bench from random starts, the
mutants and coverage checks, the flow through global placement with its
constraint and floorplan checks (and the floorplan check's failing twin),
`signoff run --early` on the placed database, and the scan shift simulation
with its broken-chain twin. For ECO 1 it applies the patches of `eco/eco1`
to a copy under `build/eco1/src` and runs `signoff/mte_eco1.toml`'s `lock`,
`design` and `bench` checks, and its mutants and coverage, on the patched
copy. For ECO 2 it does the same with `signoff/mte_eco2.toml`, and runs the
testbench's abort sweep on release 1.4's RTL, where it must fail
(`make eco2-bench-bad`). CI leaves the rest of the ECOs' checks to `make signoff`: gate-level
simulation, equivalence, structure, crossings, the frozen check and every
layout, timing and deck check need the changed routed database, which takes
release 1.4's build (about two hours on 8 cores) and the change (about
40 minutes) first.

| command | does |
|---|---|
| `make ci` | everything CI runs |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage, under `build/` |
| `make cts`, `make global-route`, `make route`, `make finish` | the later stages; `route` includes the repair after routing and fill, `finish` writes the GDS |
| `make signoff` | rebuilds release 1.4 to GDS, makes ECO 1 and ECO 2 on it, runs the whole sign-off of each in both modes, then the project's own checks on each final layout, each with its failing twin, the pictures, the views and the cell census; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `SIGNOFF_CONFIGS` picks the configurations (`mte eco1 eco2`) |
| `make eco1` | ECO 1 on release 1.4's final database, to GDS, under `build/eco1/flow` |
| `make eco1-src`, `make eco1-synth`, `make eco1-logic`, `make eco1-cells` | the patched copy, its synthesis, the change's own logic, and the cells that the patch adds in synthesis |
| `make eco1-bench`, `make eco1-mutants`, `make eco1-coverage` | the ECO configuration's bench, mutants and coverage on the patched copy |
| `make eco2`, `make eco2-src`, `make eco2-synth`, `make eco2-cells` | ECO 2 on release 1.4's final database, to GDS, under `build/eco2/flow`, and its patched copy, synthesis and cell count |
| `make eco2-bench`, `make eco2-mutants`, `make eco2-coverage`, `make eco2-bench-bad` | ECO 2's bench, mutants and coverage on its patched copy, and the abort sweep on release 1.4's RTL, which must fail |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make fourstate` | Icarus four-state check of the control outputs after reset |
| `make scan-shift` | shifts a pattern through the ten scan chains of a netlist |
| `make trunk-report`, `make clock-report` | the trunk rule and the clock insertion delay and skew on the final layout |
| `make read-paths` | the worst setup path from each SRAM read clock pin in full, on the database that `CLOCK_STUDY_DB` names |
| `make picture`, `make congestion-picture` | the layout and the global-route congestion as PNG |
| `make views`, `make views-check` | the hand-off views under `build/views/`, and their read-back check against the layout and sign-off's timing (`views-check-bad` is its failing twin) |
| `make cell-census` | placed cells by origin on the final database |
| `make bench-wrap`, `make bench-stall`, `make bench-backlog` | RTL-only bench runs that reach inside the design, each with failing twins (`-bad`) |
| `make bench-random-start` | the RTL bench from a start of zeros, three random starts and all ones, which fails on any assertion that fires |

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
| `mte_slow_1p08V_125C.lib`, `mte_typ_1p20V_25C.lib`, `mte_fast_1p32V_m40C.lib` | timing models, each written with one corner loaded, with every input, clock pins included, at the block driver's slew without its delay |
| `mte_slow_1p08V_125C.spef`, `mte_typ_1p20V_25C.spef`, `mte_fast_1p32V_m40C.spef` | parasitics, extracted as sign-off extracts them |
| `mte_func.sdc`, `mte_shift.sdc`, `mte_clock.txt` | the block constraints as the top reads them, and the `clk` insertion delay and skew to balance against |

`write_timing_model` leaves the long-life derates out of the timing models,
so their setup and hold tables come from derated Liberty and SPEF copies and
their output delays from nominal ones, and the top's SDCs carry the derates
for the output delays. `make views-check` holds the LEF's outline and pins to
the database and the netlist's ports, holds each model input's capacitance to
its port net's load in the SPEF, and times each model in a wrapper against
sign-off's flat slack at the ports, within 0.05 ns. The wrapper drives every
input, clocks included, with the block SDC's driving cell and counts the port
budgets from the model's clock pins, as flat timing counts them from a
register's clock pin. It fails on a LEF with a pin dropped, on a fast model
named as the slow one and on a slow model without input capacitance
(`make views-check-bad`).

## Own checks where sign-off has none

Sign-off does not trace scan chains, judge the trunk rule segment by
segment, or measure the clock against the specification's insertion delay
and skew, so the project's own scripts do, each seen to fail on a bad input
(`make scan-shift-bad`, `trunk-report-bad`, `clock-report-bad`,
`fourstate-bad`, `check-floorplan-bad`, `views-check-bad`). Their results in
runs 021 and 031 are in the table above, those of runs 024, 025 and 028 in
their records, and any miss goes in `signoff/pending`. On the layouts of
ECO 1 with ECO 2 and of ECO 2 in run 035 the same checks pass with their
twins failing (figures under Status).

Trunk report verdict on the final layout of run 031 (release 1.4): PASS, 80
segments on Metal4 and Metal5 at double width and spacing, and 6 pin escapes
within the via-stack allowance; run 021 (release 1.3) passed with 67
segments (6,512.0 um) and 3 pin escapes (1.39 um in all). Release 1.1
(run 011) had 38 segments off the rule (115.6 um), Metal2 and Metal3 jogs
beside the trunk buffers' pins, between tap pads and at antenna diodes; the
records of runs 012 and 014 follow how they went. Runs 024 and 025 failed
it on nine segments at the new strip spine, and run 028 on one Metal2 jog
that a trim round's route left at an antenna diode (their records).

## Open items and known weaknesses

Release 1.4 (runs 031, 033 and 035), ECO 2 and ECO 1 with ECO 2 (run 035)
pass sign-off and every check of the project's own; `signoff/pending` holds
no row.

- Release 1.5 has not been made. It takes `signoff run --release` on both
  ECO configurations, with ECO 1's views as the hand-off and the
  integration notes moved to them.
- Run 035 did not rebuild release 1.4: its stages came from run 034's
  build folder, whose final database, netlist and clock tree database are
  byte for byte runs 031 to 034's. The ECO layouts were built on
  `c9b35f1`, before `2e78a96` changed the abort test's patches. Those
  patches enter both ECOs' stage keys, so `make signoff` on `2e78a96`
  builds both ECOs again, and that run has not been made. The new test ran
  on run 035's layouts in the bench, gate-level, coverage and mutant checks.
- ECO 2's test repeats the abort after a ring reset only where the ring
  reset falls after the abort has taken effect. A ring reset that withdraws
  the request before the main domain takes it leaves the abort done or not
  at a clock the bench cannot plan, and is not reached. A stop is never
  repeated. A stop in the drop after a main reset is held to a low
  `in_ready` from the clock after the edge that clears `RUN`, since the
  interface names that edge only where no beats are dropped. The sweep uses
  one ring reset length (3 ring clocks), one phase between the two clocks
  and a source that streams back to back, and rests on a measured crossing
  delay of 7 clocks; a drift there fails loudly rather than passing.
- The testbench's model sets `COLUMN_CUT` at a column's 16th beat, where the
  RTL and the interface find the cut at the 17th, and its start with
  `ALIGNED` does not cancel a drop after a main reset that has already
  dropped beats, which the RTL and the interface do. No test reaches either
  case (the abort sweep stays at the 18th beat or later, and starts with
  `ALIGNED` only at a record boundary), so neither shows as a failure.
- Mutants: on release 1.4's and ECO 2's RTL one mutant survives, the lost
  reset of `u_counter_bank.banks[0].update_valid`. Sign-off proved the same
  mutant to change no output on ECO 1's copy, whose counter bank is the
  same, and left it undecided on the other two, so no test can catch it.
- ECO 1 timing margin: the judgement's path to `u_result.res_pass` holds
  +0.124 ns at the slow corner in run 035, the block's worst, after four
  attempts (the records of runs 032 and 033). Its gates stand at the middle
  of their pins between total flops up to 900 um apart.

- Read paths: the capture flops of the SRAM read data stand 450 to 500 um
  from their `DOUT` pins, not within the plan's 50 um, and the wire with the
  repair's SRAM output buffer and repeaters takes up to 0.46 ns of the 0.6 ns
  that the read leaves (*Mask-test engine plan*, *Memories and read paths*,
  from `make read-paths`). The clock trim raises the capture registers to
  keep the worst read path at 0.15 ns where the clock's window and the
  setup slack of the paths from those registers allow: run 031's sample
  buffer read paths are +0.137 to +0.341 ns (`pair_bank[0].upper` the
  worst; run 021: +0.121 ns), the single-port macros' +0.439 to +0.657 ns.
  The placement does not hold the 50 um.
- Clock padding costs power: run 031 reads 40.38 mW on the workload
  (20.82 mW of it clock), against 41.62 mW in run 021 and 47.27 mW in
  release 1.1.
- The repair after routing routes every signal and clock net again, so the
  clock nets do not keep their wires through it. The clock trim and the hold
  cells follow in sessions of their own that route only their nets, the
  nets at SRAM pins and ports and the trunk nets. Left in place, trunk nets
  are cut by the router (a trial on run 028's database), so each round
  routes them afresh, and a trunk net that comes out off its layers is
  routed again with its neighbours within 3 um: in runs 030 and 031 the
  first round's route gave the same 1.26 um Metal2 jog as run 028, and one
  such route with 39 neighbours cleared it. Whether that serves on other
  layouts is not known; a segment left fails the round, and the database
  before it stands with its skew.
- The trim counts a fine cell as 0.105 ns, but before a leaf's
  `sg13g2_buf_16` one took 0.179 ns (run 028). It now reads every cell back
  against the setup slack of its registers' paths, but its window is still
  set from the step, so a point may land up to a step from its aim.
- Runs 030 and 031 were made side by side on one machine; run 030 took run
  028's build folder from the repair onward, and run 031 is the clean run of
  the release. Their final databases are byte-for-byte equal.
- Views check: the models of release 1.2 took the clock pins at an ideal
  edge and the check's top left their driver out, while flat timing has the
  driver's delay and slew on every input. At the reset ports, whose bound
  counts from a register's clock arrival without the capture latency, this
  made the models 0.070 ns optimistic at the slow corner (run 018: 0.031 ns
  of driver delay and 0.039 ns of latency from the slower edge), and
  `rst_n` read 0.064 ns above flat timing in run 016 and 0.025 ns in runs
  017 and 018. Release 1.3's models take the clock pins at the driver's
  slew and the check drives them; in run 021 inputs lie at most 0.006 ns
  above flat timing and outputs within 0.004 ns at the slow corner. Two terms
  still move with the layout: which register each side takes as the mean
  clock arrival, and where the reset synchronizers' clock arrives against
  it (0.018 and 0.012 ns in run 018). *Mask-test engine integration*,
  section *Checking the views*, derives the tolerance from them.
- The repair stage's own report after its extraction counted no
  capacitance miss in run 009, where sign-off and a session that reads the
  same SPEF found one SRAM output at 64.76 fF; the cause was not found.
- No legal traffic lowers `in_ready` for back-pressure, because the refetch
  reads one beat a clock and never falls behind the source. Over every
  sign-off bench run the refetch queue holds at most 16 entries against its
  level of 18, and the sample buffer 21 beats against 464
  (`make bench-backlog`). Only a stalled refetch reaches either level, so
  `make bench-stall` forces the stall and checks `in_ready` against both. It
  and the RECORDS wrap at 2^32 (`make bench-wrap`, from a forced start value)
  reach inside the design, so they run on the RTL alone and not in sign-off's
  bench or gate-level runs.
