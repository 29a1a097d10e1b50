FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))

# Results depend on the thread count, so every stage runs eight threads on eight pinned cores. The
# other seven cores take sign-off and simulation runs beside it.
FLOW_CPUS ?= 0-7
FLOW_THREADS ?= 8
# Detailed routing is most of a run's time, so the route and ECO stages take twelve threads on
# cores 0-11 and leave three for the rest.
ROUTE_CPUS ?= 0-11
ROUTE_THREADS ?= 12
FLOW_WORK := $(CURDIR)/build/flow
FLOW_OUT := build/flow/$(FLOW_VARIANT)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/argentite_txr/$(FLOW_VARIANT)

# the platform sets DONT_USE_CELLS after the design config, so it goes on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) VERILOG_FILES="$(abspath $(FLOW_RTL))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) $(ORFS_ARGS) NUM_CORES=$(FLOW_THREADS)
ORFS_ROUTE = taskset -c $(ROUTE_CPUS) $(MAKE) $(ORFS_ARGS) NUM_CORES=$(ROUTE_THREADS)

# A stamp holds the content hashes of a stage's inputs and is rewritten only when they change, so a
# stage reruns on changed content and never on a touched file.
flow_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.next && \
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

FLOW_SETTINGS := flow/config.mk flow/flow.mk
FLOW_SDC := constraints/argentite_txr_func.sdc constraints/argentite_txr_shift.sdc
FLOW_FLOORPLAN_SCRIPTS := flow/query.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl \
	flow/pdn.tcl flow/regions.tcl
FLOW_PLACE_SCRIPTS := flow/query.tcl flow/scan_stitch.tcl flow/channel_strips.tcl flow/region_members.tcl flow/region_fit.tcl \
	flow/region_settle.tcl
FLOW_CTS_SCRIPTS := flow/query.tcl flow/clock_query.tcl flow/clock_tree.tcl
FLOW_ROUTE_SCRIPTS := flow/route_setup.tcl flow/global_route.tcl
FLOW_ECO_SCRIPTS := flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_figures.tcl flow/layer_rc.tcl
FLOW_FINAL_SCRIPTS := flow/layer_rc.tcl

.PHONY: synth floorplan place cts grt route eco final check-floorplan early flow-force

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
place: $(FLOW_OUT)/place.odb
cts: $(FLOW_OUT)/cts.odb
grt: $(FLOW_OUT)/grt.odb
route: $(FLOW_OUT)/route.odb
eco: $(FLOW_OUT)/eco.odb
final: $(FLOW_OUT)/final.gds

# Synthesis takes only the clock periods from the constraints, which the later stages read afresh.
$(FLOW_OUT)/synth.stamp: $(FLOW_RTL) flow/synth.tcl $(FLOW_SETTINGS) flow-force
	@mkdir -p $(@D) && grep -h create_clock $(FLOW_SDC) > $(FLOW_OUT)/synth.clocks
	@$(call flow_stamp,$(FLOW_RTL) flow/synth.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/synth.clocks)

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_OUT)/synth.odb
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

$(FLOW_OUT)/floorplan.stamp: $(FLOW_OUT)/synth.v $(FLOW_FLOORPLAN_SCRIPTS) flow-force
	@$(call flow_stamp,$(FLOW_OUT)/synth.v $(FLOW_FLOORPLAN_SCRIPTS) $(FLOW_SDC) $(FLOW_SETTINGS))

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.stamp
	cp constraints/argentite_txr_func.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

$(FLOW_OUT)/place.stamp: $(FLOW_OUT)/floorplan.odb $(FLOW_PLACE_SCRIPTS) flow-force
	@$(call flow_stamp,$(FLOW_OUT)/floorplan.odb $(FLOW_PLACE_SCRIPTS) $(FLOW_SDC) $(FLOW_SETTINGS))

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place.stamp
	$(ORFS) do-place
	cp $(FLOW_RESULTS)/3_place.odb $@

# The clock stage is the project's own script: trunk, leaf trees, SRAM clock pins, then repair in
# both modes with the constraints read again.
$(FLOW_OUT)/cts.stamp: $(FLOW_OUT)/place.odb $(FLOW_CTS_SCRIPTS) flow-force
	@$(call flow_stamp,$(FLOW_OUT)/place.odb $(FLOW_CTS_SCRIPTS) $(FLOW_SDC) $(FLOW_SETTINGS))

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.stamp
	rm -f $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) do-4_cts
	cp $(FLOW_RESULTS)/4_cts.odb $@

$(FLOW_OUT)/grt.stamp: $(FLOW_OUT)/cts.odb $(FLOW_ROUTE_SCRIPTS) flow-force
	@$(call flow_stamp,$(FLOW_OUT)/cts.odb $(FLOW_ROUTE_SCRIPTS) $(FLOW_SETTINGS))

$(FLOW_OUT)/grt.odb: $(FLOW_OUT)/grt.stamp
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

$(FLOW_OUT)/route.stamp: $(FLOW_OUT)/grt.odb flow-force
	@$(call flow_stamp,$(FLOW_OUT)/grt.odb $(FLOW_SETTINGS))

$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.stamp
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# The ECO stage repairs on extracted parasitics of both corners and both modes, reroutes what
# it changed, and hands its database to the final stage in place of the route's. The patch route
# runs again in a fresh session, on more nets, when the router stops on a pin (eco_route.tcl).
$(FLOW_OUT)/eco.stamp: $(FLOW_OUT)/route.odb $(FLOW_ECO_SCRIPTS) flow-force
	@echo "FLOW_ECO=$(FLOW_ECO)" > $(FLOW_OUT)/eco.setting
	@$(call flow_stamp,$(FLOW_OUT)/route.odb $(FLOW_ECO_SCRIPTS) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_OUT)/eco.setting)

# FLOW_ECO=0 hands the routed database to the final stage unchanged (run r19).
FLOW_ECO ?= 1

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.stamp
	cp $(FLOW_OUT)/route.odb $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/5_4_eco.odb
ifeq ($(FLOW_ECO),1)
	rm -f $(FLOW_RESULTS)/5_4_eco_placed.odb $(FLOW_RESULTS)/5_4_eco_before.spef
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	for round in 1 2 3 4; do \
		rm -f $(FLOW_RESULTS)/5_4_eco_retry.round; \
		ECO_ROUTE_ROUND=$$round $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
			RUN_LOG_NAME_STEM=5_4_eco_route_$$round && break; \
		test -f $(FLOW_RESULTS)/5_4_eco_retry.round || exit 1; \
	done
else
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_4_eco.sdc
endif
	cp $(FLOW_RESULTS)/5_4_eco.odb $@

$(FLOW_OUT)/final.stamp: $(FLOW_OUT)/eco.odb $(FLOW_FINAL_SCRIPTS) flow-force
	@$(call flow_stamp,$(FLOW_OUT)/eco.odb $(FLOW_FINAL_SCRIPTS) $(FLOW_SETTINGS))

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.stamp
	cp $(FLOW_OUT)/eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc
	$(ORFS) do-finish do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

check-floorplan: $(FLOW_OUT)/place.odb
	python3 scripts/check_floorplan.py --settings flow/config.mk --synth-odb $(FLOW_OUT)/synth.odb \
		--odb $(FLOW_OUT)/place.odb

early: $(FLOW_OUT)/place.odb
	signoff run signoff/argentite_txr.toml --early $(FLOW_OUT)/place.odb

flow-force:
