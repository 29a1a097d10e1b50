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
# synthesis of commit 633c64a, with the die 1.6 times as wide as it is high (65,233.9 um2) and the
# 2 um core margin of the first outline. The r10 die (321.889 x 202.681 um) had the 1.6 on the
# core and came out at 1.588.
export DIE_AREA = 0 0 323.1 201.9
export CORE_AREA = 2.052 2.160 321.030 199.800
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
# Timing-driven global placement keeps none of its own repairs. With them kept, the top-level
# cells never spread (overflow 0.8, HPWL 1.2e7 um). Without the timing mode the design spread to
# HPWL 1.9e6 um and global routing kept 10,100 gcells over capacity in the CU buffer's channels.
export GPL_KEEP_OVERFLOW = 0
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

# Global routing of r13 ended its 30 congestion iterations with 8 gcells over by one track each,
# which stopped the stage. It now keeps its routes, and flow/global_route.tcl stops only when more
# gcells than GRT_OVERFLOW_LIMIT stay over, since detailed routing clears a few.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -allow_congestion
export GRT_OVERFLOW_LIMIT = 50

# detailed route: the stock bound of 64 iterations, and a marker report after every iteration, so
# that a route stopped early still shows where its violations lie (r10 was stopped with none)
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1

# metrics reports at every stage cost minutes at 190,000 cells; sign-off reports the timing
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl
