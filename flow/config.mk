# Mask-test engine flow settings

## Design
export DESIGN_NAME = mte
export DESIGN_NICKNAME = mte
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/mte_func.sdc
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# Kit macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Macros as black boxes in synthesis
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps against the slow corner, where setup is signed off. The
# typical corner carries the SRAM input pins' tightest slew limit.
export CORNERS = slow typ fast
export LIB_FILES = $(SLOW_LIB_FILES)

## Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1

## Floorplan
# Hooks
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/route_layers.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/supply_check.tcl

# SRAM pin edges
# The SRAM grid has no Metal5 strap this close inside a pin edge.
export SRAM_PIN_EDGE_BAND = 8.0

# Synthesis buffers
# The outline counts the cells without ABC's buffers, which come out here.
export REMOVE_ABC_BUFFERS = 1

# Signal layers
# Metal1 carries the cells' own pins, so routing starts on Metal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

## Placement
# Hooks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/post_place_skip_io.tcl

# Target density
export PLACE_DENSITY = 0.50

# Tie cells
# Loads in one bin share a tie cell, up to the kit's fanout limit.
export TIE_SHARE_CELLS = sg13g2_tielo L_LO sg13g2_tiehi L_HI
export TIE_SHARE_BIN = 25
export TIE_SHARE_FANOUT = 8

# Repair margins
# Detailed routing lengthens the estimated wires, so slew and capacitance are
# repaired with a margin, here and at the later stages.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

## Clock tree
# Hooks
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl

# Gaps
# Spaces narrower than this between stacked macros take no cells.
export CLOCK_TREE_GAP = 20

# Trunks
# Trunk buffers stand at most a span apart and an inset inside the core's edge.
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_DIODE = sg13g2_antennanp
# Each input's antenna diode pin stands this far from its buffer's input pin, toward the driver.
export CLOCK_TRUNK_DIODE_GAP = 25
export CLOCK_TRUNK_SPAN = 1600
export CLOCK_TRUNK_INSET = 15

# Clock gates
# A clock gate further than this from the middle of its loads is moved there.
export CLOCK_GATE_REACH = 50

# Balance
# The latest sink after the lift sets the end of a window as wide as the
# aimed skew. Groups whose earliest sink comes before the window take a
# driver at their roots behind fine cells, and later rounds add or take off
# fine cells. The first chain costs the driver and its wire, 0.38 to 0.49 ns
# on run 015's groups. Macros aim this much ahead of the window's middle.
export CLOCK_TRUNK_STEP = 0.12
export CLOCK_PAD_DRIVERS = 2 sg13g2_buf_2 4 sg13g2_buf_4 8 sg13g2_buf_8
export CLOCK_PAD_FIRST = 0.3
export CLOCK_BULK_CELL = sg13g2_dlygate4sd3_1
export CLOCK_BULK_STEP = 0.63
export CLOCK_FINE_CELL = sg13g2_buf_1
export CLOCK_FINE_STEP = 0.105
# A group's roots further apart than this from their middle take chains of their own.
export CLOCK_PAD_REACH = 100
export CLOCK_SKEW_AIM = 0.34
export CLOCK_WINDOW_TOLERANCE = 0.03
export CLOCK_WINDOW_MARGIN = 0.06
export CLOCK_MACRO_LEAD = 0.15
# An SRAM read clock pin shares a buffer of this kind with its capture gate,
# and aims this much before the earliest of its capture registers. The Mask-
# test engine plan, section Memories and read paths, derives the lead.
export CLOCK_LOCAL_BUFFER = sg13g2_buf_8
export CLOCK_READ_LEAD = 0.1
export CLOCK_BALANCE_ROUNDS = 10
export CLOCK_TRIM_ROUNDS = 4

# Lift
# Clock gates that arrive this much after the median group move up the tree.
export CLOCK_LIFT_MARGIN = 0.15
export CLOCK_LIFT_ROUNDS = 5

# Global routes for the balance
# The groups are measured on global routes with as many congestion
# iterations as the routing stage's own, since quicker routes detour where
# they overflow and misplace the groups by up to half a nanosecond.
export CLOCK_BALANCE_ROUTE_ITERATIONS = 30

# Trees
# The kit's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300

# Repair after the tree
# The constraints are read again once the tree is built, so the tree step's
# own repair is skipped and the hook repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05
# Setup is repaired with a margin, since routed timing read worse than the
# global-route estimate in the development runs.
export SETUP_SLACK_MARGIN = 0.2

## Routing
# Hooks
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl

# Layers
# The SRAMs keep the share of Metal4 that their strips and supply pins leave,
# less a margin, and none within an edge distance beyond their top and bottom.
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.35 Metal4 0.1 Metal5 0.05
export ROUTING_MACRO_MARGIN = 0.1
export ROUTING_MACRO_EDGE = 8.0

# Fill
# Decap cells break the kit's Metal1 rules, so the gaps take plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

## Extraction
# The repair after routing and the clock report extract with the sign-off's
# rules and cut resistances (ohm per cut). The rules are nominal only, so
# each corner scales their capacitance.
export EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export EXTRACTION_CUT_RESISTANCES = Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
export EXTRACTION_SLOW_CAP_SCALE = 1.12
export EXTRACTION_TYP_CAP_SCALE = 1
export EXTRACTION_FAST_CAP_SCALE = 0.88

## Repair after routing
# Margins
# Hold is repaired with more margin here than before routing, since this is
# the last repair.
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.08
# Endpoints under this hold slack on the new routes take a delay cell
export ECO_ROUTED_HOLD_MARGIN = 0.02
export ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
# SRAM outputs that drive more than the load get a buffer at the pin
# The load is 5/8 of the SRAMs' 64 fF limit, since routing every net afresh
# took one output from 45 to 65 fF in run 009.
export ECO_MACRO_BUFFER = sg13g2_buf_4
export ECO_MACRO_OUTPUT_LOAD = 0.040
# Repeaters that repair_design may not use here
export ECO_REPAIR_DONT_USE = sg13g2_buf_1
# Data transition limit while drivers are sized on placement estimates
export ECO_ESTIMATE_SLEW_LIMIT = 0.75

# Clock leaves
# Far sinks over the target at the typical corner, 30 ps inside sign-off's
# clock pin limit of 150 ps, get a buffer for each group within the reach.
export ECO_CLOCK_SLEW_CORNER = typ
export ECO_CLOCK_SLEW_TARGET = 0.12
# Tree buffer inputs over this slew at that corner get a buffer the same way.
export ECO_TREE_SLEW_TARGET = 0.45
export ECO_CLOCK_BUFFER = sg13g2_buf_8
export ECO_CLOCK_REACH = 100
# Clock trim on the final wires (flow/eco_clock.tcl)
# The leaves outside a window of the aim, which ends at the latest register,
# take or lose cells, for at most this many rounds. The aim leaves the
# specification's 0.6 ns limit a margin for what the trim's own routes move.
export ECO_CLOCK_SKEW_AIM = 0.5
export ECO_CLOCK_ROUNDS = 2
# SRAM write clock pins come within this much of the latest register; read
# clock pins aim at their capture registers (CLOCK_READ_LEAD).
export ECO_CLOCK_MACRO_REACH = 0.5
# The worst read path from each SRAM read clock pin aims at this slack at the
# slow corner; the capture registers are raised for it, and a raise counts at
# the ratio of the early to the late cell derate of constraints/long_life.tcl.
export ECO_READ_SLACK = 0.15
# The trim after routing starts no path from a padded register, nor ends one
# at an unpadded register, within this setup slack (flow/eco_clock.tcl).
export ECO_TRIM_SETUP_MARGIN = 0.05
# A trunk net that a trim round leaves off its layers is routed again with
# the nets within this reach (um), up to this many times (flow/eco_clock.tcl).
export ECO_TRUNK_REACH = 3
export ECO_TRUNK_ROUNDS = 2

# Detailed routing
# An incremental detailed route (1) routes again only the changed nets and
# the nets at the SRAM pins and ports. It did not converge on this design, so
# by default (0) every net is routed afresh.
export ECO_ROUTE_INCREMENTAL = 0
# In the development runs the last few markers stood from the 25th iteration
# to the 64th, so the routing after the repair stops at the 40th.
export ECO_ROUTE_END_ITERATION = 40
# Rounds that route the nets in the last markers again
# Each round's nets are those of the markers and those whose global routes
# pass within that round's reach of a marker on its layer, in um.
export ECO_MARKER_REACH = 0 5 15 30
# Drive steps for a gate that still breaks an antenna rule after the diode
# rounds: two take an sg13g2_buf_2 input from 0.213 to 0.725 um2
export ECO_ANTENNA_SIZE_STEPS = 2

## Finish
# Hooks
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
