export DESIGN_NAME = mcrx_chip
export DESIGN_NICKNAME = mcrx_chip
export PLATFORM = ihp-sg13g2

MCRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MCRX_FLOW := $(MCRX_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# sources and constraints
# the integrator's list in design.json when it exists, else the package first and then every other file
ifneq ($(wildcard $(MCRX_ROOT)/design.json),)
  export VERILOG_FILES ?= $(addprefix $(MCRX_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MCRX_ROOT)/design.json))
else
  export VERILOG_FILES ?= $(MCRX_ROOT)/rtl/mcrx_pkg.sv $(filter-out %/mcrx_pkg.sv,$(wildcard $(MCRX_ROOT)/rtl/*.sv))
endif
export SDC_FILE = $(MCRX_ROOT)/constraints/mcrx_chip.func.sdc

# macros, in every corner
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# synthesis
# the area script maps for delay here and gave the faster logic on this kit
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
# each lane keeps its own register copy
export SYNTH_CANONICALIZE_TCL = $(MCRX_FLOW)/synth_keep.tcl
# abc adds about one buffer for every logic cell, and the floorplan stage takes them out before sizing the core
export REMOVE_ABC_BUFFERS = 1

# the platform appends to this list after the design's settings, so it is fixed here with override
# the wrappers instantiate sg13g2_slgcp_1 themselves, and abc must never take a pad for a buffer
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# floorplan
# die, core, pads, macros and keep-out come from floorplan.py through these hooks
export FLOORPLAN_PLAN = $(OBJECTS_DIR)/floorplan_plan.tcl
export PRE_FLOORPLAN_TCL = $(MCRX_FLOW)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(MCRX_FLOW)/pads.tcl
export POST_FLOORPLAN_TCL = $(MCRX_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MCRX_FLOW)/macros.tcl
export TAPCELL_TCL = $(MCRX_FLOW)/tapcell.tcl
export PDN_TCL = $(MCRX_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MCRX_FLOW)/post_pdn.tcl
export MAKE_TRACKS = $(MCRX_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(MCRX_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# the stock reports take minutes a stage on this design; each hook prints its own slack at both corners instead
export SKIP_REPORT_METRICS = 1

# placement
# timing-driven placement works with scan, once the forwarded clock's nets are held in post_floorplan.tcl
export GPL_TIMING_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(MCRX_FLOW)/post_place.tcl
export PRE_RESIZE_TCL = $(MCRX_FLOW)/pre_resize.tcl

# clock tree
# Liberty's fanout limit of 8 binds the clock nets too, at the leaves and along the trunk
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# the clock gates hang on the macro tree, which by default clusters four sinks up to 1.6 mm apart; with a gate
# for each group of registers (pre_cts.tcl) they are clustered like registers
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size 8 -macro_clustering_max_diameter 150
export HOLD_SLACK_MARGIN = 0.05
# global-route parasitics read about 0.5 ns worse than the tree's estimate, so repair aims above zero
export SETUP_SLACK_MARGIN = 0.2
# timing is repaired in post_cts.tcl, after the SDC has been read again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export MCRX_SDC = $(MCRX_ROOT)/constraints/mcrx_chip.func.sdc
export PRE_CTS_TCL = $(MCRX_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(MCRX_FLOW)/post_cts.tcl

# routing
# antennas are repaired in post_grt.tcl with a ratio margin, and again after detailed routing
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(MCRX_FLOW)/post_grt.tcl
# plain fill only, since the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final report
export POST_FINAL_REPORT_TCL = $(MCRX_FLOW)/post_final.tcl
