# Mask-test engine build

NUM_CORES ?= 6
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mte/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mte/base
STAMPS = $(FLOW_WORK)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(RTL_FILES)"
ORFS_RUN = $(ORFS) run

# Stage keys
# A stage reruns when the digest of its inputs changes, and the key of each
# stage takes in the key of the stage before it.
digest = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
settings = $(shell awk '/^## /{keep = ($$0 == "## $(1)")} keep' flow/config.mk | sha256sum | cut -c1-16)
key = $(shell echo '$(1)' | sha256sum | cut -c1-16)

SYNTH_INPUTS = $(RTL_FILES) constraints/mte_func.sdc constraints/long_life.tcl flow/layer_rc.tcl
FLOORPLAN_INPUTS = flow/dimensions.tcl flow/outline.tcl flow/post_floorplan.tcl flow/pins.tcl \
  flow/tracks.tcl flow/route_layers.tcl $(wildcard flow/scan_replace.tcl)
GLOBAL_PLACE_INPUTS = flow/post_place_skip_io.tcl flow/tie_share.tcl $(wildcard flow/scan_stitch.tcl)

SYNTH_KEY := $(call key,$(RTL_FILES) $(call digest,$(SYNTH_INPUTS)) $(call settings,Design) $(call settings,Synthesis))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(call digest,$(FLOORPLAN_INPUTS)) $(call settings,Floorplan))
MACRO_KEY := $(call key,$(FLOORPLAN_KEY) $(call digest,flow/macros.tcl))
ROWS_KEY := $(call key,$(MACRO_KEY) $(call digest,flow/rows.tcl))
PDN_KEY := $(call key,$(ROWS_KEY) $(call digest,flow/pdn.tcl flow/sram_straps.tcl flow/supply_check.tcl))
GLOBAL_PLACE_KEY := $(call key,$(PDN_KEY) $(call digest,$(GLOBAL_PLACE_INPUTS)) $(call settings,Placement))
PLACE_KEY := $(call key,$(GLOBAL_PLACE_KEY))
TIMING_KEY := $(call key,$(PLACE_KEY) $(call digest,flow/timing_report.tcl))

CTS_INPUTS = flow/pre_cts.tcl flow/trunk.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/route_setup.tcl \
  flow/stage_timing.tcl flow/dimensions.tcl
GLOBAL_ROUTE_INPUTS = flow/global_route.tcl flow/post_global_route.tcl flow/route_setup.tcl flow/stage_timing.tcl
FINISH_INPUTS = flow/final_timing.tcl flow/stage_timing.tcl

CTS_KEY := $(call key,$(PLACE_KEY) $(call digest,$(CTS_INPUTS)) $(call settings,Clock tree))
GLOBAL_ROUTE_KEY := $(call key,$(CTS_KEY) $(call digest,$(GLOBAL_ROUTE_INPUTS)) $(call settings,Routing))
ROUTE_KEY := $(call key,$(GLOBAL_ROUTE_KEY))
ECO_KEY := $(call key,$(ROUTE_KEY) $(call digest,flow/eco.tcl flow/eco_sizing.tcl flow/eco_ties.tcl flow/eco_hold.tcl flow/trunk_guides.tcl flow/extract.tcl \
  flow/clock_balance.tcl flow/eco_clock.tcl) \
  $(call settings,Extraction) $(call settings,Repair after routing))
ECO_CLOCK_ROUNDS := $(shell sed -n 's/^export ECO_CLOCK_ROUNDS = //p' flow/config.mk)
FINISH_KEY := $(call key,$(ECO_KEY) $(call digest,$(FINISH_INPUTS)) $(call settings,Finish))

.PHONY: synth floorplan global-place place check-floorplan check-floorplan-bad check-constraints ci-flow
.PHONY: ci model-test fourstate fourstate-bad bench mutants coverage early picture power-sources

# Tests of continuous integration
# Every step runs even after a failure, and the last line counts them.
CI_STEPS = model-test fourstate fourstate-bad bench eco1-bench eco2-bench eco2-bench-bad bench-random-start mutants coverage \
  eco1-mutants eco1-coverage eco2-mutants eco2-coverage ci-flow check-floorplan-bad early ci-scan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: make $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS = $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIGNOFF = signoff run signoff/mte.toml
PLACED_GP_DB = $(FLOW_RESULTS)/3_3_place_gp.odb

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# Four-state reset check in Icarus
build/fourstate/sim: $(DESIGN_FILES) tb/mte_fourstate_tb.sv
	@mkdir -p build/fourstate
	iverilog -g2012 -o $@ -s mte_fourstate_tb $(DESIGN_FILES) tb/mte_fourstate_tb.sv $(SIM_MODELS) \
	  2> build/fourstate/compile.log || (cat build/fourstate/compile.log && exit 1)

fourstate: build/fourstate/sim
	vvp -n build/fourstate/sim | tee build/fourstate/run.log
	@grep -q "^FOURSTATE PASS" build/fourstate/run.log

# The same check without a reset, which must fail
fourstate-bad: build/fourstate/sim
	vvp -n build/fourstate/sim +no_reset | tee build/fourstate/run_bad.log
	@if grep -q "^FOURSTATE FAIL" build/fourstate/run_bad.log; then \
	  echo "fourstate-bad: the check failed without a reset, as it must"; \
	else echo "fourstate-bad: the check passed without a reset"; exit 1; fi

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# One worker each: with six, a CI run once stopped in mutants because a bench
# script was still held open for writing when another worker started it
# ("prlimit: failed to execute ...: Text file busy").
mutants:
	$(SIGNOFF) --only mutants -j 1 --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage -j 1 --out build/signoff/coverage

# RTL bench with its wrapper
# The wrapper reaches inside the design (to preset RECORDS, stall the refetch
# and watch the queue and the sample buffer), so these runs stay out of
# sign-off's bench and work on the RTL alone.
BENCH_RTL_WORK ?= build/bench_rtl
BENCH_RTL_THREADS ?= 4
BENCH_RTL = $(BENCH_RTL_WORK)/obj/Vmte_tb_rtl
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RTL_MODELS = tb/sg13g2_slgcp_1.sv $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(BENCH_RTL): $(DESIGN_FILES) $(BENCH_FILES) tb/mte_tb_rtl.sv tb/sg13g2_slgcp_1.sv
	@mkdir -p $(BENCH_RTL_WORK)
	@echo "bench-rtl: compiling the RTL bench with Verilator"
	@verilator --binary --timing -j $(BENCH_RTL_THREADS) --top-module mte_tb_rtl --Mdir $(BENCH_RTL_WORK)/obj \
	  +define+FUNCTIONAL --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  $(BENCH_RTL_MODELS) $(DESIGN_FILES) $(BENCH_FILES) tb/mte_tb_rtl.sv \
	  > $(BENCH_RTL_WORK)/compile.log 2>&1 || (cat $(BENCH_RTL_WORK)/compile.log && exit 1)

# One run: $(1) names the log, $(2) gives the plusargs
# The run passes on a last BENCH PASS line with no failure, assertion or error.
bench_rtl_run = { $(BENCH_RTL) $(2) +period_ns=8.533 2>&1 | tee $(BENCH_RTL_WORK)/$(1).log; \
  ! grep -qE "BENCH FAIL|Assertion failed|%Error" $(BENCH_RTL_WORK)/$(1).log && \
  test "$$(grep '^BENCH' $(BENCH_RTL_WORK)/$(1).log | tail -n 1)" = "BENCH PASS"; }

.PHONY: bench-rtl bench-wrap bench-wrap-bad bench-stall bench-stall-bad bench-backlog bench-backlog-bad
.PHONY: bench-sustained-bad bench-nodes-bad bench-random-start

bench-rtl: $(BENCH_RTL)

# RECORDS preset near 2^32, then records that pass and fail across the wrap
bench-wrap: $(BENCH_RTL)
	@if $(call bench_rtl_run,wrap,+test=wrap); then echo "bench-wrap: PASS"; \
	else echo "bench-wrap: FAIL"; exit 1; fi

# The same run expecting RECORDS to saturate, which must fail
bench-wrap-bad: $(BENCH_RTL)
	@if $(call bench_rtl_run,wrap_bad,+test=wrap +records_saturate); then \
	  echo "bench-wrap-bad: FAIL, the check passed counts that saturate"; exit 1; \
	else echo "bench-wrap-bad: PASS, the check failed on counts that saturate, as it must"; fi

# Refetch held until the sample buffer and then the queue lower in_ready
bench-stall: $(BENCH_RTL)
	@if $(call bench_rtl_run,stall,+test=stall); then echo "bench-stall: PASS"; \
	else echo "bench-stall: FAIL"; exit 1; fi

# The same run with the buffer level taken 6 beats too high, which must fail
bench-stall-bad: $(BENCH_RTL)
	@if $(call bench_rtl_run,stall_bad,+test=stall +buffer_level=470); then \
	  echo "bench-stall-bad: FAIL, the in_ready check passed a wrong buffer level"; exit 1; \
	else echo "bench-stall-bad: PASS, the in_ready check failed on a wrong buffer level, as it must"; fi

# Every sign-off bench run, with the queue and the buffer held below their levels
bench-backlog: $(BENCH_RTL)
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	  > $(BENCH_RTL_WORK)/plusargs.txt
	@failed=0; \
	while read -r plusargs; do \
	  name=backlog_$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
	  if $(call bench_rtl_run,$$name,$$plusargs) > /dev/null; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "bench-backlog: $$plusargs $$result, $$(grep '^mte_tb_rtl: worst' $(BENCH_RTL_WORK)/$$name.log | cut -c13-)"; \
	done < $(BENCH_RTL_WORK)/plusargs.txt; \
	if [ $$failed -eq 0 ]; then echo "bench-backlog: PASS"; else echo "bench-backlog: FAIL, $$failed runs failed"; exit 1; fi

# The workload with the queue level taken at 12 entries, which must fail
bench-backlog-bad: $(BENCH_RTL)
	@if $(call bench_rtl_run,backlog_bad,+test=workload +queue_level=12); then \
	  echo "bench-backlog-bad: FAIL, the check passed a queue level of 12"; exit 1; \
	else echo "bench-backlog-bad: PASS, the check failed on a queue level of 12, as it must"; fi

# Back-pressure traffic with the refetch stalled for 300 clocks, which the sustained check must catch
bench-sustained-bad: $(BENCH_RTL)
	@if $(call bench_rtl_run,sustained_bad,+test=backpressure +stall_at_beat=300); then \
	  echo "bench-sustained-bad: FAIL, the sustained check passed a stalled refetch"; exit 1; \
	else echo "bench-sustained-bad: PASS, the sustained check failed on a stalled refetch, as it must"; fi

# Node numbers with the strap one bit off the ring master's number, which must fail
bench-nodes-bad: $(BENCH_RTL)
	@if $(call bench_rtl_run,nodes_bad,+test=nodes +node_flip=2); then \
	  echo "bench-nodes-bad: FAIL, the node test passed a wrong strap"; exit 1; \
	else echo "bench-nodes-bad: PASS, the node test failed on a wrong strap, as it must"; fi

# RTL bench from a start of zeros, three random starts and one of all ones
# Verilator fills every variable without an initial value before the reset
# acts. Errors do not stop the run, so every assertion that fires is listed.
RANDOM_START_TEST ?= +test=workload
bench-random-start: $(BENCH_RTL)
	@failed=0; fired=""; \
	for start in 0,1 2,1 2,2 2,3 1,1; do \
	  fill=$${start%,*}; seed=$${start#*,}; name=random_start_$${fill}_$${seed}; \
	  if $(call bench_rtl_run,$$name,$(RANDOM_START_TEST) +verilator+rand+reset+$$fill +verilator+seed+$$seed \
	    +verilator+error+limit+1000) > /dev/null; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "bench-random-start: +verilator+rand+reset+$$fill +verilator+seed+$$seed $$result"; \
	  grep "Assertion failed" $(BENCH_RTL_WORK)/$$name.log | sed 's/^/  /' | sort -u -k2 | head -n 8; \
	  fired="$$fired $$(grep -o '[a-z_]*\.sv:[0-9]*: Assertion' $(BENCH_RTL_WORK)/$$name.log | cut -d: -f1-2)"; \
	done; \
	fired=$$(echo $$fired | tr ' ' '\n' | sort -u | tr '\n' ' '); \
	if [ $$failed -eq 0 ]; then echo "bench-random-start: PASS"; \
	else echo "bench-random-start: FAIL, $$failed of 5 starts failed; assertions fired: $$fired"; exit 1; fi

# Sign-off's early checks on the globally placed database
early: global-place
	$(SIGNOFF) --early $(PLACED_GP_DB) --out build/signoff/early

# Supply feed points for the IR drop check, from the placed database
power-sources: place
	SOURCES_DB=$(FLOW_RESULTS)/3_place.odb SOURCES_TOML=signoff/power_sources.toml \
	  openroad -no_splash -no_init -exit scripts/power_sources.tcl

# Congestion picture from the global-route guides
CONGESTION_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
CONGESTION_PICTURE ?= build/pictures/congestion_grt.png
.PHONY: congestion-picture
congestion-picture:
	@mkdir -p $(dir $(CONGESTION_PICTURE))
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_TSV=$(CONGESTION_PICTURE:.png=.tsv) \
	  openroad -no_splash -no_init -exit scripts/congestion_dump.tcl
	python3 scripts/congestion_picture.py $(CONGESTION_PICTURE:.png=.tsv) $(CONGESTION_PICTURE) \
	  --adjustments "$$(awk '/^export ROUTING_LAYER_ADJUSTMENTS/ {$$1 = $$2 = $$3 = ""; print}' flow/config.mk)"

# Layout picture of the placed database
PICTURE_DB ?= $(FLOW_RESULTS)/3_place.odb
PICTURE ?= build/pictures/layout_place.png
picture:
	@mkdir -p $(dir $(PICTURE))
	PICTURE_DB=$(PICTURE_DB) PICTURE_TSV=$(PICTURE:.png=.tsv) openroad -no_splash -no_init -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE:.png=.tsv) $(PICTURE)

synth: $(STAMPS)/synth-$(SYNTH_KEY)
	$(ORFS_RUN) RUN_SCRIPT=flow/outline.tcl RUN_LOG_NAME_STEM=outline

floorplan: $(STAMPS)/pdn-$(PDN_KEY)

global-place: $(STAMPS)/global-place-$(GLOBAL_PLACE_KEY)

place: $(STAMPS)/timing-$(TIMING_KEY)

# Synthesis
$(STAMPS)/synth-$(SYNTH_KEY):
	@test -n "$(RTL_FILES)" || (echo "No RTL files found in rtl/" && exit 1)
	@mkdir -p $(STAMPS) && rm -f $(STAMPS)/synth-*
	$(ORFS) clean_synth
	$(ORFS) synth
	@touch $@

# Outline, tracks, pins and scan flops
$(STAMPS)/floorplan-$(FLOORPLAN_KEY): | $(STAMPS)/synth-$(SYNTH_KEY)
	@rm -f $(STAMPS)/floorplan-*
	$(ORFS) do-2_1_floorplan
	@touch $@

# Macros
$(STAMPS)/macro-$(MACRO_KEY): | $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	@rm -f $(STAMPS)/macro-*
	$(ORFS) do-2_2_floorplan_macro
	@touch $@

# Rows and keep-outs
$(STAMPS)/rows-$(ROWS_KEY): | $(STAMPS)/macro-$(MACRO_KEY)
	@rm -f $(STAMPS)/rows-*
	$(ORFS) do-2_3_floorplan_tapcell
	@touch $@

# Power grid
$(STAMPS)/pdn-$(PDN_KEY): | $(STAMPS)/rows-$(ROWS_KEY)
	@rm -f $(STAMPS)/pdn-*
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	@touch $@

# Global placement with scan stitching
$(STAMPS)/global-place-$(GLOBAL_PLACE_KEY): | $(STAMPS)/pdn-$(PDN_KEY)
	@rm -f $(STAMPS)/global-place-*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

# Repair and detailed placement
$(STAMPS)/place-$(PLACE_KEY): | $(STAMPS)/global-place-$(GLOBAL_PLACE_KEY)
	@rm -f $(STAMPS)/place-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

# Timing at placement
$(STAMPS)/timing-$(TIMING_KEY): | $(STAMPS)/place-$(PLACE_KEY)
	@rm -f $(STAMPS)/timing-*
	$(ORFS_RUN) RUN_SCRIPT=flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_place
	@touch $@

# Floorplan check on the placed design
CHECK_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
check-floorplan: global-place
	$(ORFS_RUN) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(CHECK_DB)

# Floorplan check on a sample macro turned R180, which must fail
check-floorplan-bad: global-place
	@mkdir -p $(FLOW_WORK)/bad
	printf '%s\n' \
	  'read_db $(CHECK_DB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match RM_IHPSG13_2P* [[$$inst getMaster] getName]]} break' \
	  '}' \
	  'set location [$$inst getLocation]' \
	  '$$inst setPlacementStatus PLACED' \
	  '$$inst setOrient R180' \
	  '$$inst setLocation {*}$$location' \
	  '$$inst setPlacementStatus FIRM' \
	  'puts "turned [$$inst getName] to [$$inst getOrient]"' \
	  'write_db $(FLOW_WORK)/bad/turned.odb' \
	  | openroad -no_splash -no_init
	@if $(ORFS_RUN) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_DB=$(FLOW_WORK)/bad/turned.odb; then \
	  echo "check-floorplan-bad: the check passed a macro turned R180"; exit 1; \
	else echo "check-floorplan-bad: the check failed on the turned macro, as it must"; fi

# Constraint check on the placed design
check-constraints: global-place
	$(ORFS_RUN) RUN_SCRIPT=flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints

# Flow through global placement for continuous integration
ci-flow: check-floorplan check-constraints

# Scan shift simulation of a placed or final database
SCAN_DB ?= $(FLOW_RESULTS)/3_place.odb
SCAN_CHAINS ?= $(dir $(SCAN_DB))scan_chains.txt
SCAN_SIMULATOR ?= verilator
SCAN_SEED ?= 1
SCAN_BREAK_CHAIN ?= 4
SCAN_SHIFT = python3 scripts/scan_shift.py --database $(SCAN_DB) --chains $(SCAN_CHAINS) \
  --simulator $(SCAN_SIMULATOR) --seed $(SCAN_SEED)

.PHONY: scan-shift scan-shift-bad ci-scan

scan-shift:
	$(SCAN_SHIFT) --work build/scan_sim/shift

# The same shift with two scan inputs swapped in one chain, which must fail
scan-shift-bad:
	$(SCAN_SHIFT) --work build/scan_sim/shift_bad --break-chain $(SCAN_BREAK_CHAIN)

# Both on the globally placed database, where the chains are first stitched
ci-scan: global-place
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(PLACED_GP_DB)
	$(MAKE) --no-print-directory scan-shift-bad SCAN_DB=$(PLACED_GP_DB)

# Clock tree, routing and layout
.PHONY: cts global-route route finish gds signoff
.PHONY: trunk-report trunk-report-bad clock-report clock-report-bad

cts: $(STAMPS)/cts-$(CTS_KEY)

global-route: $(STAMPS)/global-route-$(GLOBAL_ROUTE_KEY)

route: $(STAMPS)/eco-$(ECO_KEY)

finish: $(STAMPS)/finish-$(FINISH_KEY)

gds: finish

# Trunks, trees, balance and repair
$(STAMPS)/cts-$(CTS_KEY): | $(STAMPS)/place-$(PLACE_KEY)
	@rm -f $(STAMPS)/cts-*
	$(ORFS) do-4_1_cts do-4_cts
	@touch $@

# Global routing, repair and antennas
$(STAMPS)/global-route-$(GLOBAL_ROUTE_KEY): | $(STAMPS)/cts-$(CTS_KEY)
	@rm -f $(STAMPS)/global-route-*
	$(ORFS) do-5_1_grt
	@touch $@

# Detailed routing and antennas
# The router's database is kept as it is for the repair after routing.
$(STAMPS)/route-$(ROUTE_KEY): | $(STAMPS)/global-route-$(GLOBAL_ROUTE_KEY)
	@rm -f $(STAMPS)/route-*
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_pre_eco.odb
	@touch $@

# Repair after routing, then fill
# The repair reads the router's database and writes the one that fill reads.
# Then each round of flow/eco_clock.tcl, a session of its own, mends hold and
# trims the clock on that database, until a round changes nothing.
# Should the repair stop, the router's database goes on unrepaired, so that
# the layout still reaches sign-off, and eco_failed.txt says so.
$(STAMPS)/eco-$(ECO_KEY): | $(STAMPS)/route-$(ROUTE_KEY)
	@rm -f $(STAMPS)/eco-* $(FLOW_RESULTS)/eco_failed.txt
	test -f $(FLOW_RESULTS)/5_2_route_pre_eco.odb || \
	  cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_pre_eco.odb
	$(ORFS_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco || \
	  (echo "eco: FAILED, the repair after routing stopped; the router's database goes on unrepaired" \
	    | tee $(FLOW_RESULTS)/eco_failed.txt && \
	   cp $(FLOW_RESULTS)/5_2_route_pre_eco.odb $(FLOW_RESULTS)/5_2_route.odb)
	@rm -f $(FLOW_RESULTS)/5_2_route_clock_done.txt $(FLOW_RESULTS)/eco_clock_failed.txt
	@test -f $(FLOW_RESULTS)/eco_failed.txt || for round in $$(seq 1 $(ECO_CLOCK_ROUNDS)); do \
	  test -f $(FLOW_RESULTS)/5_2_route_clock_done.txt && break; \
	  echo "eco_clock: round $$round"; \
	  $(ORFS_RUN) RUN_SCRIPT=flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_2_eco_clock_$$round ECO_CLOCK_ROUND=$$round || \
	    { echo "eco_clock: round $$round stopped; the database written before it stands" \
	      | tee -a $(FLOW_RESULTS)/eco_clock_failed.txt; break; }; \
	done
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Extraction, final timing and GDS
$(STAMPS)/finish-$(FINISH_KEY): | $(STAMPS)/eco-$(ECO_KEY)
	@rm -f $(STAMPS)/finish-*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(ORFS) elapsed
	@touch $@

# Sign-off on the rebuilt layout
# The whole sign-off in both modes, then the project's own checks on the final
# netlist and database, each with its failing twin. Every step runs even after
# a failure, and the summary gives the verdict, the figures and each step.
# Release 1.4's steps, ECO 1's and ECO 2's (which first build their change)
# run side by side, each list in order, with their logs in
# build/signoff/steps_mte.log, steps_eco1.log and steps_eco2.log.
# SIGNOFF_CONFIGS picks the lists, and SIGNOFF_FLAGS = --record writes the
# run's figures to runs/signoff.csv.
SIGNOFF_CONFIGS ?= mte eco1 eco2
SIGNOFF_FLAGS ?=
FINAL_DB = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_STEPS = signoff-full scan-shift-final scan-shift-final-bad fourstate fourstate-bad \
  trunk-report trunk-report-bad clock-report clock-report-bad pictures views views-check views-check-bad cell-census
.PHONY: signoff-full scan-shift-final scan-shift-final-bad
signoff: finish
	@mkdir -p build/signoff
	@run_steps() { \
	  : > build/signoff/steps_$$1.txt; \
	  for step in $$2; do \
	    echo "signoff: make $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo "pass $$step" >> build/signoff/steps_$$1.txt; \
	    else echo "fail $$step" >> build/signoff/steps_$$1.txt; echo "signoff: make $$step failed"; fi; \
	  done; \
	}; \
	echo "signoff: the steps of $(SIGNOFF_CONFIGS) side by side"; \
	jobs=""; expected=0; rm -f build/signoff/steps.txt; \
	for config in $(SIGNOFF_CONFIGS); do \
	  case $$config in \
	    mte) steps="$(SIGNOFF_STEPS)";; \
	    eco1) steps="$(ECO1_SIGNOFF_STEPS)";; \
	    eco2) steps="$(ECO2_SIGNOFF_STEPS)";; \
	    *) echo "signoff: no configuration $$config"; exit 1;; \
	  esac; \
	  set -- $$steps; expected=$$((expected + $$#)); \
	  run_steps $$config "$$steps" > build/signoff/steps_$$config.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	wait $$jobs; \
	for config in $(SIGNOFF_CONFIGS); do \
	  cat build/signoff/steps_$$config.txt >> build/signoff/steps.txt; \
	  case $$config in \
	    mte) python3 scripts/signoff_summary.py --report build/signoff/full/report.json \
	      --steps build/signoff/steps_mte.txt --clock $(FLOW_REPORTS)/clock_report.rpt \
	      --trunk $(FLOW_REPORTS)/trunk_report.rpt --eco-failed $(FLOW_RESULTS)/eco_failed.txt \
	      --out build/signoff/summary.txt;; \
	    eco1) python3 scripts/signoff_summary.py --report build/signoff/eco1_full/report.json \
	      --steps build/signoff/steps_eco1.txt --clock $(ECO1_REPORTS)/clock_report.rpt \
	      --trunk $(ECO1_REPORTS)/trunk_report.rpt --out build/signoff/eco1_summary.txt;; \
	    eco2) python3 scripts/signoff_summary.py --report build/signoff/eco2_full/report.json \
	      --steps build/signoff/steps_eco2.txt --clock $(ECO2_REPORTS)/clock_report.rpt \
	      --trunk $(ECO2_REPORTS)/trunk_report.rpt --out build/signoff/eco2_summary.txt;; \
	  esac; \
	done; \
	passed=$$(grep -c "^pass " build/signoff/steps.txt); failed=$$(grep -c "^fail " build/signoff/steps.txt); \
	grep "^fail " build/signoff/steps.txt || true; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $$expected
signoff-full: finish
	$(SIGNOFF) --out build/signoff/full -j $(NUM_CORES) $(SIGNOFF_FLAGS)
# Pictures of the final layout and of the global route's congestion
.PHONY: pictures
pictures: finish
	$(MAKE) --no-print-directory picture PICTURE_DB=$(FINAL_DB) PICTURE=build/pictures/layout_final.png
	$(MAKE) --no-print-directory congestion-picture
scan-shift-final: finish
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FINAL_DB) SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt
scan-shift-final-bad: finish
	$(MAKE) --no-print-directory scan-shift-bad SCAN_DB=$(FINAL_DB) SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt

# Trunk wiring on the routed database
# A via stack may land on the lower layers within this distance of a pin.
TRUNK_REPORT_DB ?= $(FLOW_RESULTS)/6_final.odb
TRUNK_REPORT = $(ORFS_RUN) RUN_SCRIPT=scripts/trunk_report.tcl TRUNK_REPORT_ESCAPE=1.0

trunk-report: finish
	$(TRUNK_REPORT) RUN_LOG_NAME_STEM=trunk_report TRUNK_REPORT_DB=$(TRUNK_REPORT_DB) \
	  TRUNK_REPORT_FILE=$(FLOW_REPORTS)/trunk_report.rpt

# The same report with the first trunk net rewired on Metal3 at the kit's width, which must fail
trunk-report-bad: finish
	@mkdir -p $(FLOW_WORK)/bad
	printf '%s\n' \
	  'read_db $(TRUNK_REPORT_DB)' \
	  'set net [[ord::get_db_block] findNet clk_trunk_0_net]' \
	  'set layer [[[ord::get_db] getTech] findLayer Metal3]' \
	  'set driver [[$$net getFirstOutput] getBBox]' \
	  'set load [[lindex [lsearch -all -inline -not [$$net getITerms] [$$net getFirstOutput]] 0] getBBox]' \
	  'odb::dbWire_destroy [$$net getWire]' \
	  'set encoder [odb::dbWireEncoder]' \
	  '$$encoder begin [odb::dbWire_create $$net]' \
	  '$$encoder newPath $$layer ROUTED' \
	  '$$encoder addPoint [$$driver xMin] [$$driver yMin]' \
	  '$$encoder addPoint [$$load xMin] [$$driver yMin]' \
	  '$$encoder end' \
	  'puts "rewired [$$net getName] on Metal3"' \
	  'write_db $(FLOW_WORK)/bad/trunk.odb' \
	  | openroad -no_splash -no_init
	@if $(TRUNK_REPORT) RUN_LOG_NAME_STEM=trunk_report_bad TRUNK_REPORT_DB=$(FLOW_WORK)/bad/trunk.odb \
	  TRUNK_REPORT_FILE=$(FLOW_REPORTS)/trunk_report_bad.rpt; then \
	  echo "trunk-report-bad: the report passed a trunk net on Metal3"; exit 1; \
	else echo "trunk-report-bad: the report failed on the trunk net on Metal3, as it must"; fi

# Clock insertion delay and skew against the specification's limits
CLOCK_REPORT_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_REPORT_SDC ?= $(FLOW_RESULTS)/6_final.sdc
CLOCK_REPORT = $(ORFS_RUN) RUN_SCRIPT=scripts/clock_report.tcl CLOCK_REPORT_SDC=$(CLOCK_REPORT_SDC) FLOW_SCRIPTS=flow \
  CLOCK_REPORT_MAX_DELAY=3.0 CLOCK_REPORT_MAX_SKEW=0.6

# Clock figures of any database: the clock report, the clock power estimate
# on global routes, the SRAM read paths in full and the setup slack at the
# clock gate enables
CLOCK_STUDY_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
CLOCK_STUDY_SDC ?= $(FLOW_RESULTS)/5_1_grt.sdc
.PHONY: clock-study gate-enables read-paths
clock-study:
	$(ORFS_RUN) RUN_SCRIPT=scripts/clock_power_estimate.tcl RUN_LOG_NAME_STEM=clock_power_estimate \
	  CLOCK_REPORT_DB=$(CLOCK_STUDY_DB) CLOCK_REPORT_SDC=$(CLOCK_STUDY_SDC)
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_study CLOCK_REPORT_DB=$(CLOCK_STUDY_DB) \
	  CLOCK_REPORT_SDC=$(CLOCK_STUDY_SDC) CLOCK_REPORT_FILE=$(FLOW_REPORTS)/clock_study.rpt
read-paths:
	$(ORFS_RUN) RUN_SCRIPT=scripts/read_paths.tcl RUN_LOG_NAME_STEM=read_paths FLOW_SCRIPTS=flow \
	  CLOCK_REPORT_DB=$(CLOCK_STUDY_DB) CLOCK_REPORT_SDC=$(CLOCK_STUDY_SDC) READ_PATHS_FILE=$(FLOW_REPORTS)/read_paths.rpt
gate-enables:
	$(ORFS_RUN) RUN_SCRIPT=scripts/clock_gate_enables.tcl RUN_LOG_NAME_STEM=clock_gate_enables FLOW_SCRIPTS=flow \
	  CLOCK_REPORT_DB=$(FINAL_DB) CLOCK_REPORT_SDC=$(FLOW_RESULTS)/6_final.sdc

clock-report: finish
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) \
	  CLOCK_REPORT_FILE=$(FLOW_REPORTS)/clock_report.rpt

# The same report with one register clocked through eight delay cells, which must fail
clock-report-bad: finish
	@mkdir -p $(FLOW_WORK)/bad
	printf '%s\n' \
	  'read_db $(CLOCK_REPORT_DB)' \
	  'set block [ord::get_db_block]' \
	  'set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]' \
	  'foreach inst [$$block getInsts] {' \
	  '  if {[string match sg13g2_sdfrbpq* [[$$inst getMaster] getName]]} break' \
	  '}' \
	  'set pin [$$inst findITerm CLK]' \
	  'set net [$$pin getNet]' \
	  '$$pin disconnect' \
	  'for {set index 0} {$$index < 8} {incr index} {' \
	  '  set delay [odb::dbInst_create $$block $$master clock_delay_$$index]' \
	  '  $$delay setLocation {*}[$$inst getLocation]' \
	  '  $$delay setPlacementStatus PLACED' \
	  '  [$$delay findITerm A] connect $$net' \
	  '  set net [odb::dbNet_create $$block clock_delay_net_$$index]' \
	  '  [$$delay findITerm X] connect $$net' \
	  '}' \
	  '$$pin connect $$net' \
	  'puts "delayed the clock of [$$inst getName] by eight delay cells"' \
	  'write_db $(FLOW_WORK)/bad/clock.odb' \
	  | openroad -no_splash -no_init
	@if $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_bad CLOCK_REPORT_DB=$(FLOW_WORK)/bad/clock.odb \
	  CLOCK_REPORT_FILE=$(FLOW_REPORTS)/clock_report_bad.rpt; then \
	  echo "clock-report-bad: the report passed a register clocked eight delay cells late"; exit 1; \
	else echo "clock-report-bad: the report failed on the late register, as it must"; fi

# Hand-off views of the final layout
# GDS, netlists, abstract, parasitics, timing models and the top's constraints.
# Each timing model is written in a session with one corner loaded, its setup
# and hold tables from derated views and its output delays from nominal ones.
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_SDC ?= constraints/mte_func.sdc
VIEWS_SHIFT_SDC ?= constraints/mte_shift.sdc
VIEWS_CLOCK_REPORT ?= $(FLOW_REPORTS)/clock_report.rpt
VIEWS_SIGNOFF ?= build/signoff/full
VIEWS_DIR ?= build/views
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC)
.PHONY: views views-check views-check-bad

views: finish
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/views_gds.py $(VIEWS_GDS) $(VIEWS_DIR)/mte.gds
	$(VIEWS_ENV) openroad -no_splash -no_init -exit -threads 1 scripts/views_layout.tcl
	$(VIEWS_ENV) openroad -no_splash -no_init -exit -threads 3 scripts/views_spef.tcl
	@for tables in checks delays; do \
	  pids=""; \
	  for corner in $(VIEWS_CORNERS); do \
	    echo "views: $$tables tables at $$corner"; \
	    $(VIEWS_ENV) VIEWS_TABLES=$$tables VIEWS_CORNER=$$corner \
	      openroad -no_splash -no_init -exit -threads 1 scripts/views_liberty.tcl \
	      > $(VIEWS_DIR)/liberty_$${tables}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || exit 1; done; \
	  for corner in $(VIEWS_CORNERS); do \
	    grep -q "^views_liberty: wrote" $(VIEWS_DIR)/liberty_$${tables}_$$corner.log || \
	      (tail -n 20 $(VIEWS_DIR)/liberty_$${tables}_$$corner.log; exit 1) || exit 1; \
	  done; \
	done
	for corner in $(VIEWS_CORNERS); do \
	  python3 scripts/views_liberty_merge.py $(VIEWS_DIR)/checks_$$corner/mte_$$corner.lib \
	    $(VIEWS_DIR)/delays_$$corner/mte_$$corner.lib $(VIEWS_DIR)/mte_$$corner.lib || exit 1; \
	done
	python3 scripts/views_constraints.py --func $(VIEWS_SDC) --shift $(VIEWS_SHIFT_SDC) \
	  --derates constraints/long_life.tcl --clock-report $(VIEWS_CLOCK_REPORT) --views $(VIEWS_DIR)

# Read-back check of the views against the database and sign-off's flat timing
# Output ports must agree within the tolerance both ways. Sign-off lists only the
# worst path at each endpoint, so an input's figure there is an upper bound,
# and the model may lie below it. Mask-test engine integration, section
# Checking the views, derives the tolerance.
VIEWS_TOLERANCE = 0.05
VIEWS_CHECK = python3 scripts/views_check.py --db $(VIEWS_DB) --signoff $(VIEWS_SIGNOFF) \
  --tolerance $(VIEWS_TOLERANCE) --cells '$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib' \
  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

views-check:
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --work $(VIEWS_DIR)/check

# The same check on three bad copies, which must fail: an abstract without the
# pin in_valid, the fast model in place of the slow one, and a slow model whose
# input pins have no capacitance, so that the top's driver sees no load
views-check-bad:
	@rm -rf $(VIEWS_DIR)/bad && mkdir -p $(VIEWS_DIR)/bad/pin $(VIEWS_DIR)/bad/corner $(VIEWS_DIR)/bad/drive
	@for copy in pin corner drive; do \
	  for file in $(VIEWS_DIR)/mte*; do ln -s $(abspath $(VIEWS_DIR))/$$(basename $$file) $(VIEWS_DIR)/bad/$$copy/; done; \
	done
	rm $(VIEWS_DIR)/bad/pin/mte.lef
	awk '/^  PIN in_valid$$/ {skip = 1} !skip {print} /^  END in_valid$$/ {skip = 0}' $(VIEWS_DIR)/mte.lef \
	  > $(VIEWS_DIR)/bad/pin/mte.lef
	@! grep -q "PIN in_valid$$" $(VIEWS_DIR)/bad/pin/mte.lef
	rm $(VIEWS_DIR)/bad/corner/mte_slow_1p08V_125C.lib
	cp $(VIEWS_DIR)/mte_fast_1p32V_m40C.lib $(VIEWS_DIR)/bad/corner/mte_slow_1p08V_125C.lib
	rm $(VIEWS_DIR)/bad/drive/mte_slow_1p08V_125C.lib
	awk '/direction : input;/ {input = 1} input && /^ *capacitance : / {sub(/: .*/, ": 0.0000;"); input = 0} {print}' \
	  $(VIEWS_DIR)/mte_slow_1p08V_125C.lib > $(VIEWS_DIR)/bad/drive/mte_slow_1p08V_125C.lib
	@! grep -A1 "direction : input;" $(VIEWS_DIR)/bad/drive/mte_slow_1p08V_125C.lib | grep -v "0.0000;" | grep -q "capacitance"
	@failed=0; for copy in pin corner drive; do \
	  if $(VIEWS_CHECK) --views $(VIEWS_DIR)/bad/$$copy --work $(VIEWS_DIR)/bad/$$copy/check; then \
	    echo "views-check-bad: the check passed the bad $$copy copy"; failed=1; \
	  else echo "views-check-bad: the check failed on the bad $$copy copy, as it must"; fi; \
	done; \
	test $$failed -eq 0

# Clock padding cells from the kit's Liberty
.PHONY: padding-cells
padding-cells:
	sta -no_init -exit -threads 1 scripts/padding_cells.tcl

# Placed cells by origin on the final database
CENSUS_DB ?= $(FINAL_DB)
.PHONY: cell-census
cell-census: finish
	CENSUS_DB=$(CENSUS_DB) openroad -no_splash -no_init -exit scripts/cell_census.tcl | tee build/cell_census.txt

# ECO 1: allowed violations per record
# Release 1.4's RTL, bench, model and scripts stay as they are. The patches
# in eco/eco1 are applied to a copy, which synthesis and sign-off read, and
# eco/eco1/eco.tcl makes the change on release 1.4's final database. ECO 1
# takes ECO 2 as well (see below): its patches follow ECO 1's, and ECO 1's
# script makes its edit.
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_FLOW = $(ECO1)/flow
ECO1_RESULTS = $(ECO1_FLOW)/results/ihp-sg13g2/mte/base
ECO1_REPORTS = $(ECO1_FLOW)/reports/ihp-sg13g2/mte/base
ECO1_STAMPS = $(ECO1_FLOW)/stamps
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/doc.patch eco/eco1/model.patch eco/eco1/tb.patch eco/eco1/design.patch \
  eco/eco2/rtl.patch eco/eco2/doc.patch eco/eco2/tb_eco1.patch eco/eco2/design_eco1.patch
ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(ECO1_FLOW) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(ECO1_RTL)"
ECO1_SIGNOFF = signoff run signoff/mte_eco1.toml

# Settings of the change
# New clock, reset, scan enable and tap buffers, and the tree level that the
# new clock root hangs on, counted up from the replaced flop.
# A new logic net whose driver's slew at the slow corner is over
# ECO1_LONG_NET_SLEW, on a path with less than ECO1_LONG_NET_SLACK of setup
# slack, takes an ECO1_LONG_NET_BUFFER at its driver in the repair rounds.
ECO1_REPAIR_ROUNDS = 3
ECO1_SETTINGS = ECO1_CLOCK_BUFFER=sg13g2_buf_8 ECO1_TREE_BUFFER=sg13g2_buf_4 ECO1_TAP_BUFFER=sg13g2_buf_2 \
  ECO1_CLOCK_LEVELS_UP=2 ECO1_LONG_NET_SLEW=0.5 ECO1_LONG_NET_SLACK=0.2 ECO1_LONG_NET_BUFFER=sg13g2_buf_4

ECO1_FROZEN = $(RTL_FILES) $(sort $(wildcard tb/* model/*.py)) doc/interface.rst design.json
ECO1_SRC_KEY := $(call key,$(call digest,$(ECO1_FROZEN) $(ECO1_PATCHES) scripts/eco_design.py))
ECO1_SYNTH_KEY := $(call key,$(ECO1_SRC_KEY) $(call digest,$(filter-out $(RTL_FILES),$(SYNTH_INPUTS))) \
  $(call settings,Design) $(call settings,Synthesis))
ECO1_LOGIC_FILES = eco/eco1/allow_logic.sv eco/eco1/allow_judge.sv
# The judgement ends at the result flip-flop and is mapped with the flow's
# speed script and a 2 ns target, the rest with ABC's area mapping.
ECO1_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_DONT_USE = $(foreach cell,sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2,-dont_use $(cell))
ECO1_LOGIC_SCRIPT = read_slang --keep-hierarchy $(ECO1_LOGIC_FILES); synth -top mte_eco1_logic; \
  abc -script $(FLOW_HOME)/scripts/abc_speed.script -D 2000 -liberty $(ECO1_LIBERTY) $(ECO1_DONT_USE) mte_eco1_judge*; \
  abc -liberty $(ECO1_LIBERTY) $(ECO1_DONT_USE) mte_eco1_logic; \
  flatten; opt_clean -purge; stat -liberty $(ECO1_LIBERTY); write_json $(ECO1)/logic.json
ECO1_LOGIC_KEY := $(call key,$(call digest,$(ECO1_LOGIC_FILES)) $(ECO1_LOGIC_SCRIPT))
ECO1_EDIT_KEY := $(call key,$(FINISH_KEY) $(ECO1_SYNTH_KEY) $(ECO1_LOGIC_KEY) $(ECO1_SETTINGS) $(ECO1_REPAIR_ROUNDS) \
  $(call digest,eco/eco1/eco.tcl eco/eco1/route.tcl eco/eco1/repair.tcl eco/eco2/abort.tcl flow/extract.tcl flow/route_setup.tcl flow/eco_sizing.tcl flow/eco_hold.tcl \
    flow/eco_clock.tcl flow/clock_balance.tcl flow/trunk_guides.tcl) $(call settings,Repair after routing))
ECO1_FINISH_KEY := $(call key,$(ECO1_EDIT_KEY) $(call digest,$(FINISH_INPUTS)) $(call settings,Finish))
ECO1_FINAL_DB = $(ECO1_RESULTS)/6_final.odb

.PHONY: eco1-src eco1-synth eco1-logic eco1 eco1-cells

eco1-src: $(ECO1_STAMPS)/src-$(ECO1_SRC_KEY)

eco1-synth: $(ECO1_STAMPS)/synth-$(ECO1_SYNTH_KEY)

eco1-logic: $(ECO1_STAMPS)/logic-$(ECO1_LOGIC_KEY)

eco1: $(ECO1_STAMPS)/finish-$(ECO1_FINISH_KEY)

# Patched copy of the sources
$(ECO1_STAMPS)/src-$(ECO1_SRC_KEY):
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) $(ECO1_STAMPS) && rm -f $(ECO1_STAMPS)/src-*
	cp -r rtl tb model doc design.json $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO1_SRC) $(ECO1)/design.json
	@touch $@

# Synthesis of the patched RTL, which equivalence proves the final netlist against
$(ECO1_STAMPS)/synth-$(ECO1_SYNTH_KEY): | $(ECO1_STAMPS)/src-$(ECO1_SRC_KEY)
	@rm -f $(ECO1_STAMPS)/synth-*
	$(ORFS_ECO1) clean_synth
	$(ORFS_ECO1) synth
	@touch $@

# Cells that the patch adds in synthesis, the base of the change's cell target
eco1-cells: synth eco1-synth
	python3 scripts/netlist_cells.py $(FLOW_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v | tee $(ECO1)/patch_cells.txt

# The change's own logic, mapped to the kit's cells
$(ECO1_STAMPS)/logic-$(ECO1_LOGIC_KEY):
	@mkdir -p $(ECO1_STAMPS) && rm -f $(ECO1_STAMPS)/logic-*
	TMPDIR=/tmp yosys -q -l $(ECO1)/logic.log -p "$(ECO1_LOGIC_SCRIPT)"
	@! grep -q "did not match" $(ECO1)/logic.log
	@grep "Chip area" $(ECO1)/logic.log
	@touch $@

# The change on release 1.4's final database, then its repair and fill
# Each repair round is a session of its own, as in the release's repair
# after routing, and the rounds stop once one finds nothing to mend.
$(ECO1_STAMPS)/edit-$(ECO1_EDIT_KEY): | $(STAMPS)/finish-$(FINISH_KEY) $(ECO1_STAMPS)/synth-$(ECO1_SYNTH_KEY) \
    $(ECO1_STAMPS)/logic-$(ECO1_LOGIC_KEY)
	@rm -f $(ECO1_STAMPS)/edit-* $(ECO1_RESULTS)/eco1_repair_done.txt
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_start.sdc
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ECO1_RESULTS)/5_1_grt.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO1_RESULTS)/eco1_start_chains.txt
	$(ORFS_ECO1) run RUN_SCRIPT=eco/eco1/eco.tcl RUN_LOG_NAME_STEM=5_2_eco1 FLOW_SCRIPTS=flow \
	  ECO1_LOGIC=$(ECO1)/logic.json $(ECO1_SETTINGS)
	@for round in $$(seq 1 $(ECO1_REPAIR_ROUNDS)); do \
	  test -f $(ECO1_RESULTS)/eco1_repair_done.txt && break; \
	  echo "eco1_repair: round $$round"; \
	  $(ORFS_ECO1) run RUN_SCRIPT=eco/eco1/repair.tcl RUN_LOG_NAME_STEM=5_2_eco1_repair_$$round FLOW_SCRIPTS=flow \
	    ECO1_REPAIR_ROUND=$$round $(ECO1_SETTINGS) || exit 1; \
	done
	$(ORFS_ECO1) do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Extraction, final timing and GDS of the changed layout
$(ECO1_STAMPS)/finish-$(ECO1_FINISH_KEY): | $(ECO1_STAMPS)/edit-$(ECO1_EDIT_KEY)
	@rm -f $(ECO1_STAMPS)/finish-*
	$(ORFS_ECO1) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ECO1) do-gds
	$(ORFS_ECO1) elapsed
	@touch $@

# Sign-off of the change and the project's own checks on its layout
ECO1_SIGNOFF_STEPS = eco1-signoff-full eco1-scan-shift eco1-scan-shift-bad eco1-fourstate eco1-fourstate-bad \
  eco1-trunk-report eco1-trunk-report-bad eco1-clock-report eco1-clock-report-bad eco1-pictures \
  eco1-views eco1-views-check eco1-views-check-bad eco1-cell-census
ECO1_SUBMAKE = $(MAKE) --no-print-directory FLOW_REPORTS=$(ECO1_REPORTS)
ECO1_DESIGN_FILES = $(shell test -f $(ECO1)/design.json && \
  python3 -c "import json; print(' '.join(json.load(open('$(ECO1)/design.json'))['files']))")
.PHONY: $(ECO1_SIGNOFF_STEPS) eco1-bench eco1-mutants eco1-coverage

# The configuration's bench, mutants and coverage on the patched copy
eco1-bench: eco1-src
	$(ECO1_SIGNOFF) --only lock,design,bench --out build/signoff/eco1_bench

eco1-mutants: eco1-src
	$(ECO1_SIGNOFF) --only mutants -j 1 --out build/signoff/eco1_mutants

eco1-coverage: eco1-src
	$(ECO1_SIGNOFF) --only coverage -j 1 --out build/signoff/eco1_coverage

eco1-signoff-full: eco1 eco1-src
	$(ECO1_SIGNOFF) --out build/signoff/eco1_full -j $(NUM_CORES) $(SIGNOFF_FLAGS)

ECO1_SCAN_SHIFT = python3 scripts/scan_shift.py --database $(ECO1_FINAL_DB) --chains $(ECO1_RESULTS)/scan_chains.txt \
  --simulator $(SCAN_SIMULATOR) --seed $(SCAN_SEED)
eco1-scan-shift: eco1
	$(ECO1_SCAN_SHIFT) --work $(ECO1)/scan_sim/shift

# The same shift with two scan inputs swapped in one chain, which must fail
eco1-scan-shift-bad: eco1
	$(ECO1_SCAN_SHIFT) --work $(ECO1)/scan_sim/shift_bad --break-chain $(SCAN_BREAK_CHAIN)

# Four-state reset check of the patched RTL
$(ECO1)/fourstate/sim: eco1-src
	@mkdir -p $(ECO1)/fourstate
	iverilog -g2012 -o $@ -s mte_fourstate_tb $(ECO1_DESIGN_FILES) $(ECO1_SRC)/tb/mte_fourstate_tb.sv $(SIM_MODELS) \
	  2> $(ECO1)/fourstate/compile.log || (cat $(ECO1)/fourstate/compile.log && exit 1)

eco1-fourstate: $(ECO1)/fourstate/sim
	vvp -n $(ECO1)/fourstate/sim | tee $(ECO1)/fourstate/run.log
	@grep -q "^FOURSTATE PASS" $(ECO1)/fourstate/run.log

eco1-fourstate-bad: $(ECO1)/fourstate/sim
	vvp -n $(ECO1)/fourstate/sim +no_reset | tee $(ECO1)/fourstate/run_bad.log
	@if grep -q "^FOURSTATE FAIL" $(ECO1)/fourstate/run_bad.log; then \
	  echo "eco1-fourstate-bad: the check failed without a reset, as it must"; \
	else echo "eco1-fourstate-bad: the check passed without a reset"; exit 1; fi

eco1-trunk-report: eco1
	$(ECO1_SUBMAKE) trunk-report TRUNK_REPORT_DB=$(ECO1_FINAL_DB)

eco1-trunk-report-bad: eco1
	$(ECO1_SUBMAKE) trunk-report-bad TRUNK_REPORT_DB=$(ECO1_FINAL_DB)

eco1-clock-report: eco1
	$(ECO1_SUBMAKE) clock-report CLOCK_REPORT_DB=$(ECO1_FINAL_DB) CLOCK_REPORT_SDC=$(ECO1_RESULTS)/6_final.sdc

eco1-clock-report-bad: eco1
	$(ECO1_SUBMAKE) clock-report-bad CLOCK_REPORT_DB=$(ECO1_FINAL_DB) CLOCK_REPORT_SDC=$(ECO1_RESULTS)/6_final.sdc

eco1-pictures: eco1
	$(MAKE) --no-print-directory picture PICTURE_DB=$(ECO1_FINAL_DB) PICTURE=$(ECO1)/pictures/layout_final.png

ECO1_VIEWS = VIEWS_DB=$(ECO1_FINAL_DB) VIEWS_GDS=$(ECO1_RESULTS)/6_final.gds VIEWS_DIR=$(ECO1)/views \
  VIEWS_CLOCK_REPORT=$(ECO1_REPORTS)/clock_report.rpt VIEWS_SIGNOFF=build/signoff/eco1_full
eco1-views: eco1
	$(MAKE) --no-print-directory views $(ECO1_VIEWS)

eco1-views-check: eco1
	$(MAKE) --no-print-directory views-check $(ECO1_VIEWS)

eco1-views-check-bad: eco1
	$(MAKE) --no-print-directory views-check-bad $(ECO1_VIEWS)

eco1-cell-census: eco1
	@mkdir -p $(ECO1)
	CENSUS_DB=$(ECO1_FINAL_DB) openroad -no_splash -no_init -exit scripts/cell_census.tcl | tee $(ECO1)/cell_census.txt

# ECO 2: in_ready falls with RUN
# Release 1.4's RTL, bench, model and scripts stay as they are. The patches
# in eco/eco2 are applied to a copy, and eco/eco2/eco.tcl makes the change on
# release 1.4's final database. ECO 1 takes the same change: its copy takes
# ECO 2's patches after its own, and eco/eco1/eco.tcl makes ECO 2's edit.
ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_FLOW = $(ECO2)/flow
ECO2_RESULTS = $(ECO2_FLOW)/results/ihp-sg13g2/mte/base
ECO2_REPORTS = $(ECO2_FLOW)/reports/ihp-sg13g2/mte/base
ECO2_STAMPS = $(ECO2_FLOW)/stamps
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))
ECO2_TEST_PATCHES = eco/eco2/tb.patch eco/eco2/design.patch
ECO2_PATCHES = eco/eco2/rtl.patch eco/eco2/doc.patch $(ECO2_TEST_PATCHES)
ORFS_ECO2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(ECO2_FLOW) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(ECO2_RTL)"
ECO2_SIGNOFF = signoff run signoff/mte_eco2.toml

ECO2_SRC_KEY := $(call key,$(call digest,$(ECO1_FROZEN) $(ECO2_PATCHES) scripts/eco_design.py))
ECO2_SYNTH_KEY := $(call key,$(ECO2_SRC_KEY) $(call digest,$(filter-out $(RTL_FILES),$(SYNTH_INPUTS))) \
  $(call settings,Design) $(call settings,Synthesis))
ECO2_EDIT_KEY := $(call key,$(FINISH_KEY) $(ECO2_SYNTH_KEY) \
  $(call digest,eco/eco2/eco.tcl eco/eco2/abort.tcl eco/eco1/route.tcl flow/extract.tcl flow/route_setup.tcl \
    flow/eco_sizing.tcl flow/eco_hold.tcl flow/eco_clock.tcl flow/trunk_guides.tcl) $(call settings,Repair after routing))
ECO2_FINISH_KEY := $(call key,$(ECO2_EDIT_KEY) $(call digest,$(FINISH_INPUTS)) $(call settings,Finish))
ECO2_FINAL_DB = $(ECO2_RESULTS)/6_final.odb

.PHONY: eco2-src eco2-synth eco2 eco2-cells

eco2-src: $(ECO2_STAMPS)/src-$(ECO2_SRC_KEY)

eco2-synth: $(ECO2_STAMPS)/synth-$(ECO2_SYNTH_KEY)

eco2: $(ECO2_STAMPS)/finish-$(ECO2_FINISH_KEY)

# Patched copy of the sources
$(ECO2_STAMPS)/src-$(ECO2_SRC_KEY):
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) $(ECO2_STAMPS) && rm -f $(ECO2_STAMPS)/src-*
	cp -r rtl tb model doc design.json $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO2_SRC) $(ECO2)/design.json
	@touch $@

# Synthesis of the patched RTL, which equivalence proves the final netlist against
$(ECO2_STAMPS)/synth-$(ECO2_SYNTH_KEY): | $(ECO2_STAMPS)/src-$(ECO2_SRC_KEY)
	@rm -f $(ECO2_STAMPS)/synth-*
	$(ORFS_ECO2) clean_synth
	$(ORFS_ECO2) synth
	@touch $@

# Cells that the patch adds in synthesis, the base of the change's cell target
eco2-cells: synth eco2-synth
	python3 scripts/netlist_cells.py $(FLOW_RESULTS)/1_2_yosys.v $(ECO2_RESULTS)/1_2_yosys.v | tee $(ECO2)/patch_cells.txt

# The change on release 1.4's final database, then fill
$(ECO2_STAMPS)/edit-$(ECO2_EDIT_KEY): | $(STAMPS)/finish-$(FINISH_KEY) $(ECO2_STAMPS)/synth-$(ECO2_SYNTH_KEY)
	@rm -f $(ECO2_STAMPS)/edit-*
	@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO2_RESULTS)/eco2_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco2_start.sdc
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ECO2_RESULTS)/5_1_grt.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO2_RESULTS)/eco2_start_chains.txt
	$(ORFS_ECO2) run RUN_SCRIPT=eco/eco2/eco.tcl RUN_LOG_NAME_STEM=5_2_eco2 FLOW_SCRIPTS=flow
	$(ORFS_ECO2) do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Extraction, final timing and GDS of the changed layout
$(ECO2_STAMPS)/finish-$(ECO2_FINISH_KEY): | $(ECO2_STAMPS)/edit-$(ECO2_EDIT_KEY)
	@rm -f $(ECO2_STAMPS)/finish-*
	$(ORFS_ECO2) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ECO2) do-gds
	$(ORFS_ECO2) elapsed
	@touch $@

# Sign-off of the change and the project's own checks on its layout
ECO2_SIGNOFF_STEPS = eco2-signoff-full eco2-scan-shift eco2-scan-shift-bad eco2-fourstate eco2-fourstate-bad \
  eco2-trunk-report eco2-trunk-report-bad eco2-clock-report eco2-clock-report-bad eco2-pictures \
  eco2-views eco2-views-check eco2-views-check-bad eco2-cell-census
ECO2_SUBMAKE = $(MAKE) --no-print-directory FLOW_REPORTS=$(ECO2_REPORTS)
ECO2_DESIGN_FILES = $(shell test -f $(ECO2)/design.json && \
  python3 -c "import json; print(' '.join(json.load(open('$(ECO2)/design.json'))['files']))")
.PHONY: $(ECO2_SIGNOFF_STEPS) eco2-bench eco2-bench-bad eco2-mutants eco2-coverage

# The configuration's bench, mutants and coverage on the patched copy
eco2-bench: eco2-src
	$(ECO2_SIGNOFF) --only lock,design,bench --out build/signoff/eco2_bench

# The abort and stop sweep on release 1.4's RTL, which must fail
# The copy takes the test's patches without the RTL patch, and a copy of the
# configuration runs the sweep alone. The stop, the abort repeated after a
# ring reset and the plain repeat each fail at the first boundary, before
# the bench's limit of 20 errors ends the run.
ECO2_BAD = build/eco2_bench_bad
ECO2_BAD_LOG = build/signoff/eco2_bench_bad/bench/run.test=abort_boundary.log
eco2-bench-bad:
	@rm -rf $(ECO2_BAD) && mkdir -p $(ECO2_BAD)/src
	cp -r rtl tb model doc design.json $(ECO2_BAD)/src/
	patch -p1 -s -d $(ECO2_BAD)/src < eco/eco2/tb.patch
	python3 scripts/eco_design.py $(ECO2_BAD)/src $(ECO2_BAD)/design.json
	python3 -c "import json; path = '$(ECO2_BAD)/design.json'; design = json.load(open(path)); \
	  design['bench']['plusargs'] = ['+test=abort_boundary']; open(path, 'w').write(json.dumps(design, indent=2) + '\n')"
	sed 's#^design = .*#design = "$(ECO2_BAD)/design.json"#' signoff/mte_eco2.toml > $(ECO2_BAD)/mte_eco2_bad.toml
	@if signoff run $(ECO2_BAD)/mte_eco2_bad.toml --only design,bench -j 2 --out build/signoff/eco2_bench_bad; then \
	  echo "eco2-bench-bad: FAIL, abort_boundary passed on release 1.4's RTL"; exit 1; fi
	@grep -q "begins a record after an abort" "$(ECO2_BAD_LOG)" || \
	  { echo "eco2-bench-bad: FAIL, the run failed without the abort check firing"; exit 1; }
	@grep -q "begins a record after a stop" "$(ECO2_BAD_LOG)" || \
	  { echo "eco2-bench-bad: FAIL, the run failed without the stop check firing"; exit 1; }
	@grep -q "after the abort repeated after a ring reset" "$(ECO2_BAD_LOG)" || \
	  { echo "eco2-bench-bad: FAIL, the run failed without the check of the repeat after a ring reset firing"; exit 1; }
	@echo "eco2-bench-bad: PASS, abort_boundary failed on release 1.4's RTL, as it must"

eco2-mutants: eco2-src
	$(ECO2_SIGNOFF) --only mutants -j 1 --out build/signoff/eco2_mutants

eco2-coverage: eco2-src
	$(ECO2_SIGNOFF) --only coverage -j 1 --out build/signoff/eco2_coverage

eco2-signoff-full: eco2 eco2-src
	$(ECO2_SIGNOFF) --out build/signoff/eco2_full -j $(NUM_CORES) $(SIGNOFF_FLAGS)

ECO2_SCAN_SHIFT = python3 scripts/scan_shift.py --database $(ECO2_FINAL_DB) --chains $(ECO2_RESULTS)/scan_chains.txt \
  --simulator $(SCAN_SIMULATOR) --seed $(SCAN_SEED)
eco2-scan-shift: eco2
	$(ECO2_SCAN_SHIFT) --work $(ECO2)/scan_sim/shift

# The same shift with two scan inputs swapped in one chain, which must fail
eco2-scan-shift-bad: eco2
	$(ECO2_SCAN_SHIFT) --work $(ECO2)/scan_sim/shift_bad --break-chain $(SCAN_BREAK_CHAIN)

# Four-state reset check of the patched RTL
$(ECO2)/fourstate/sim: eco2-src
	@mkdir -p $(ECO2)/fourstate
	iverilog -g2012 -o $@ -s mte_fourstate_tb $(ECO2_DESIGN_FILES) $(ECO2_SRC)/tb/mte_fourstate_tb.sv $(SIM_MODELS) \
	  2> $(ECO2)/fourstate/compile.log || (cat $(ECO2)/fourstate/compile.log && exit 1)

eco2-fourstate: $(ECO2)/fourstate/sim
	vvp -n $(ECO2)/fourstate/sim | tee $(ECO2)/fourstate/run.log
	@grep -q "^FOURSTATE PASS" $(ECO2)/fourstate/run.log

eco2-fourstate-bad: $(ECO2)/fourstate/sim
	vvp -n $(ECO2)/fourstate/sim +no_reset | tee $(ECO2)/fourstate/run_bad.log
	@if grep -q "^FOURSTATE FAIL" $(ECO2)/fourstate/run_bad.log; then \
	  echo "eco2-fourstate-bad: the check failed without a reset, as it must"; \
	else echo "eco2-fourstate-bad: the check passed without a reset"; exit 1; fi

eco2-trunk-report: eco2
	$(ECO2_SUBMAKE) trunk-report TRUNK_REPORT_DB=$(ECO2_FINAL_DB)

eco2-trunk-report-bad: eco2
	$(ECO2_SUBMAKE) trunk-report-bad TRUNK_REPORT_DB=$(ECO2_FINAL_DB)

eco2-clock-report: eco2
	$(ECO2_SUBMAKE) clock-report CLOCK_REPORT_DB=$(ECO2_FINAL_DB) CLOCK_REPORT_SDC=$(ECO2_RESULTS)/6_final.sdc

eco2-clock-report-bad: eco2
	$(ECO2_SUBMAKE) clock-report-bad CLOCK_REPORT_DB=$(ECO2_FINAL_DB) CLOCK_REPORT_SDC=$(ECO2_RESULTS)/6_final.sdc

eco2-pictures: eco2
	$(MAKE) --no-print-directory picture PICTURE_DB=$(ECO2_FINAL_DB) PICTURE=$(ECO2)/pictures/layout_final.png

ECO2_VIEWS = VIEWS_DB=$(ECO2_FINAL_DB) VIEWS_GDS=$(ECO2_RESULTS)/6_final.gds VIEWS_DIR=$(ECO2)/views \
  VIEWS_CLOCK_REPORT=$(ECO2_REPORTS)/clock_report.rpt VIEWS_SIGNOFF=build/signoff/eco2_full
eco2-views: eco2
	$(MAKE) --no-print-directory views $(ECO2_VIEWS)

eco2-views-check: eco2
	$(MAKE) --no-print-directory views-check $(ECO2_VIEWS)

eco2-views-check-bad: eco2
	$(MAKE) --no-print-directory views-check-bad $(ECO2_VIEWS)

eco2-cell-census: eco2
	@mkdir -p $(ECO2)
	CENSUS_DB=$(ECO2_FINAL_DB) openroad -no_splash -no_init -exit scripts/cell_census.tcl | tee $(ECO2)/cell_census.txt
