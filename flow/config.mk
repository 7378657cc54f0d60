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
# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS = slow fast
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
