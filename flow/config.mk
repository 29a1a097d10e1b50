export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = argentite_txr
export DESIGN_NICKNAME = argentite_txr
export PLATFORM = asap7

export FAKERAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                      $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                      $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(FAKERAM_LEFS)
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/argentite_txr_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# timing corners for every openroad stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20

# floorplan
# The outline is fixed at RTL freeze: 54% utilization of 34,105.6 um2 of cells and macros at
# synthesis of commit 633c64a, aspect 0.625 and a 2 um margin, as initialize_floorplan sized it.
export DIE_AREA = 0 0 321.889 202.681
export CORE_AREA = 2.052 2.160 319.842 200.610
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/regions.tcl

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/region_members.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/region_settle.tcl

# Legalizing around the fenced regions needs moves beyond the default limit of 500 sites by 100
# rows (DPL-0036).
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# improve_placement moved about a hundred region members out of their regions (DPL-0008)
export ENABLE_DPO = 0

# clock tree (flow/clock_tree.tcl, run in place of the stock stage)
export FLOW_CTS_ARGS =
export FUNC_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/argentite_txr_shift.sdc

# global route: trunk rule and clock layers, no repair (the clock stage repairs)
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_setup.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Global routing of r05 and r06 fell from 8,366 overflow at the 10th congestion iteration to about
# 300 at the 15th and 100 to 320 at the 20th (hot spots over the outer CU macro pairs, where M2 and
# M4 are blocked), at 2 to 5 minutes an iteration. The router stops after 15 and hands the rest
# to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose

# detailed routing: at 190,000 cells each early iteration takes 45 to 55 minutes. The first whole
# pass stops after iteration 2 (the router counts from 0) with no antenna round, so that the layout
# and a whole sign-off run fit in one working day; the violations left are listed (run r08).
export DETAILED_ROUTE_END_ITERATION = 2
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# metrics reports at every stage cost minutes at 190,000 cells; sign-off reports the timing
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl
