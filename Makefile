SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/argentite_txr.toml

.PHONY: all ci test-model cases bench lock design early signoff measure clean

all: ci

# model self-test
test-model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# regenerate the committed cases
cases:
	$(PYTHON) model/gen_cases.py

# sign-off groups that need only the sources
lock design bench:
	$(SIGNOFF) run $(CONFIG) --only $@ --out build/signoff-$@

include flow/flow.mk
include flow/handoff.mk

# CI runs the sign-off groups and the short benches on cores 8 to 14 beside the flow on cores 0 to
# 7. The flow's CI variant places without the timing- and routability-driven passes of global
# placement, which took 20 of its 21 minutes in run r10 and change no check that CI makes.
CI_CPUS ?= 8-14

# Each half runs its own steps one after another (-j1), because the flow's stages are separate
# make targets without prerequisites among them.

.PHONY: ci-checks ci-flow

ci:
	$(MAKE) -j2 ci-checks ci-flow

ci-checks: test-model
	taskset -c $(CI_CPUS) $(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j 7 \
		--out build/signoff-ci
	taskset -c $(CI_CPUS) $(MAKE) -j1 unit-tokens unit-tokens-cases
	taskset -c $(CI_CPUS) $(MAKE) -j1 $(UNIT_CI) unit-cases
	taskset -c $(CI_CPUS) $(MAKE) -j1 unit-stc unit-stc-cases
	taskset -c $(CI_CPUS) $(MAKE) -j1 measure-cases FLOW_CPUS=$(CI_CPUS)

ci-flow:
	$(MAKE) -j1 place check-floorplan early rtl-pair-cases FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

# decoder token bench on every case (tb/unit/txr_dec_token_tb.sv)
UNIT_TOKENS := build/unit_tokens
UNIT_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: unit-tokens unit-tokens-cases

unit-tokens:
	scripts/token_bench.sh $(UNIT_TOKENS) $(UNIT_RTL)

# the bypass accumulator pushing at every fire must fail the bench
UNIT_TOKENS_BAD := build/unit_tokens_bad

unit-tokens-cases:
	@mkdir -p $(UNIT_TOKENS_BAD)
	sed 's/push_d = (bypass_total == 3.d4) || bypass_ended;/push_d = 1'"'"'b1;/' rtl/txr_dec_tokens.sv \
		> $(UNIT_TOKENS_BAD)/txr_dec_tokens.sv
	! cmp -s rtl/txr_dec_tokens.sv $(UNIT_TOKENS_BAD)/txr_dec_tokens.sv
	scripts/token_bench.sh $(UNIT_TOKENS_BAD)/run \
		$(subst rtl/txr_dec_tokens.sv,$(UNIT_TOKENS_BAD)/txr_dec_tokens.sv,$(UNIT_RTL)); test $$? -eq 1

include tb/unit/unit.mk

# STC tick unit bench (tb/unit/txr_stc_ticks_tb.sv)
UNIT_STC := build/unit_stc
UNIT_STC_BAD := build/unit_stc_bad

.PHONY: unit-stc unit-stc-cases

unit-stc:
	scripts/stc_bench.sh $(UNIT_STC) rtl/txr_reset_sync.sv

# a synchronizer stage that drives the synchronous reset directly must fail the bench
unit-stc-cases:
	@mkdir -p $(UNIT_STC_BAD)
	sed 's/assign rst = hold_q\[1\];/assign rst = rst_async;/' rtl/txr_reset_sync.sv > $(UNIT_STC_BAD)/txr_reset_sync.sv
	! cmp -s rtl/txr_reset_sync.sv $(UNIT_STC_BAD)/txr_reset_sync.sv
	scripts/stc_bench.sh $(UNIT_STC_BAD)/run $(UNIT_STC_BAD)/txr_reset_sync.sv; test $$? -eq 1

# encoder syntax tree unit against its synthesized netlist, on random inputs
RTL_PAIR_NETLIST ?= $(FLOW_OUT)/synth.v
RTL_PAIR = taskset -c $(FLOW_CPUS) $(PYTHON) scripts/rtl_pair.py --instance u_enc.u_tree --registers queue_q qp_phase_q

.PHONY: rtl-pair rtl-pair-cases

rtl-pair: $(RTL_PAIR_NETLIST)
	$(RTL_PAIR) --netlist $(RTL_PAIR_NETLIST) --work build/rtl_pair/tree

# a queue flip-flop whose input is tied low must fail
rtl-pair-cases: $(RTL_PAIR_NETLIST)
	@mkdir -p build/rtl_pair_cases
	sed '/\\queue_q\[0\]\$$_DFFE_PP_/,/);/ s/\.D([^)]*)/.D(1'"'"'b0)/' $(RTL_PAIR_NETLIST) > build/rtl_pair_cases/tied.v
	! cmp -s $(RTL_PAIR_NETLIST) build/rtl_pair_cases/tied.v
	$(RTL_PAIR) --netlist build/rtl_pair_cases/tied.v --work build/rtl_pair_cases/tied; test $$? -eq 1

# The whole sign-off run on the routed GDS, then the project's own measurements. Every step runs
# even when an earlier one fails, and the target fails if any did.
# The run judges the GDS of FLOW_VARIANT. SIGNOFF_CPUS and SIGNOFF_JOBS give it more cores when no
# flow stage runs beside it.
SIGNOFF_CPUS ?= $(FLOW_CPUS)
SIGNOFF_JOBS ?= $(FLOW_THREADS)

signoff: $(FLOW_OUT)/final.gds
	@status=0; \
	taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_JOBS) --record \
		--out build/signoff || status=1; \
	$(MAKE) measure || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# scan shift through every chain of the final database
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_TOY = $(PYTHON) scripts/scan_shift.py --chain-clocks core_clk,reg_clk

.PHONY: scan-shift scan-shift-cases reset-x reset-x-cases measure-cases

scan-shift:
	taskset -c $(FLOW_CPUS) $(PYTHON) scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) \
		--work build/scan_shift --jobs 3

# each bad input must fail with exit status 1
scan-shift-cases:
	$(SCAN_TOY) --netlist tests/cases/scan/toy.v --chains tests/cases/scan/toy_chains.txt \
		--work build/scan_shift_cases/good
	$(SCAN_TOY) --netlist tests/cases/scan/toy.v --chains tests/cases/scan/toy_chains_order.txt \
		--work build/scan_shift_cases/order; test $$? -eq 1
	$(SCAN_TOY) --netlist tests/cases/scan/toy.v --chains tests/cases/scan/toy_chains_missing.txt \
		--work build/scan_shift_cases/missing; test $$? -eq 1
	$(SCAN_TOY) --netlist tests/cases/scan/toy_broken_link.v --chains tests/cases/scan/toy_chains.txt \
		--work build/scan_shift_cases/link; test $$? -eq 1
	$(SCAN_TOY) --netlist tests/cases/scan/toy_mixed_clock.v --chains tests/cases/scan/toy_chains.txt \
		--work build/scan_shift_cases/clock; test $$? -eq 1

# four-state reset of the synthesized netlist
reset-x: $(FLOW_OUT)/synth.v
	$(PYTHON) scripts/reset_x.py --netlist $(FLOW_OUT)/synth.v --work build/reset_x

reset-x-cases: $(FLOW_OUT)/synth.v
	$(PYTHON) scripts/reset_x.py --netlist $(FLOW_OUT)/synth.v --work build/reset_x_cases/short \
		--core-reset-ns 20; test $$? -eq 1

# trunk report and clock path slew at both corners in both modes, on the sign-off parasitics (SS.spef
# and FF.spef), and clock path slew against the specification's limit at the typical corner (TT.spef)
MEASURE_ODB ?= $(FLOW_RESULTS)/6_final.odb
MEASURE_PARASITICS ?= build/signoff/parasitics
MEASURE_OUT ?= build/measure
CLOCK_REPORT = taskset -c $(FLOW_CPUS) openroad -no_splash -exit scripts/clock_report.tcl
CLOCK_REPORTS := clock-report-slow-func clock-report-slow-shift clock-report-fast-func clock-report-fast-shift \
	clock-report-typical-func

.PHONY: clock-report $(CLOCK_REPORTS) cell-shares clock-report-cases cell-shares-cases

clock-report: $(CLOCK_REPORTS)

$(CLOCK_REPORTS): clock-report-%:
	@mkdir -p $(MEASURE_OUT) && rm -f $(MEASURE_OUT)/clock_report_$*.txt
	@spef=$(MEASURE_PARASITICS)/$(word 2,$(subst :, ,$(filter $(word 1,$(subst -, ,$*)):%,slow:SS fast:FF typical:TT))).spef; \
	if [ ! -f $$spef ]; then echo "FAIL  no sign-off parasitics $$spef: run signoff first"; exit 1; fi; \
	MEASURE_ODB=$(MEASURE_ODB) MEASURE_SPEF=$$spef MEASURE_CORNER=$(word 1,$(subst -, ,$*)) \
		MEASURE_MODE=$(word 2,$(subst -, ,$*)) MEASURE_REPORT=$(MEASURE_OUT)/clock_report_$*.txt \
		$(CLOCK_REPORT) > $(MEASURE_OUT)/clock_report_$*.log 2>&1; \
	status=$$?; cat $(MEASURE_OUT)/clock_report_$*.txt 2>/dev/null || tail -20 $(MEASURE_OUT)/clock_report_$*.log; \
	exit $$status

# gated flop share, SLVT share and outline
CELL_SHARES = taskset -c $(FLOW_CPUS) $(PYTHON) scripts/cell_shares.py

cell-shares:
	$(CELL_SHARES) --odb $(MEASURE_ODB) --synth-odb $(FLOW_OUT)/synth.odb

# Every measurement runs even when an earlier one fails.
measure:
	$(MAKE) --no-print-directory -k scan-shift reset-x clock-report cell-shares rtl-pair

# pictures for a run record: the final stage's routing and congestion images at 800 pixels
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/argentite_txr/$(FLOW_VARIANT)
PICTURE_OUT ?= build/pictures

.PHONY: pictures

pictures:
	@mkdir -p $(PICTURE_OUT)
	for image in routing congestion; do \
		test -s $(FLOW_REPORTS)/final_$$image.webp.png || { echo "FAIL  no final_$$image image"; exit 1; }; \
		convert $(FLOW_REPORTS)/final_$$image.webp.png -resize 800x -colors 64 PNG8:$(PICTURE_OUT)/$$image.png || exit 1; \
	done

# toy gated tree and its bad inputs
MEASURE_TOY := build/measure_cases
MEASURE_TOY_LIBS = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(MEASURE_TOY) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
TOY_SDC := tests/cases/measure
TOY_SYNTH = $(MEASURE_TOY)/gated_tree_synth.odb

# case, database, corner, mode, constraints
toy_clock = MEASURE_ODB=$(MEASURE_TOY)/gated_tree_$(2).odb MEASURE_CORNER=$(3) MEASURE_MODE=$(4) \
	MEASURE_SDC=$(TOY_SDC)/$(5).sdc MEASURE_REPORT=$(MEASURE_TOY)/$(1).txt $(CLOCK_REPORT)

# A good case must pass. A bad one must exit with 1 and print its miss, and one that cannot run
# must exit with 2.
expect_pass = $(1) > $(MEASURE_TOY)/$(2).log 2>&1 || { tail -20 $(MEASURE_TOY)/$(2).log; exit 1; }
expect_miss = $(1) > $(MEASURE_TOY)/$(2).log 2>&1; test $$? -eq 1 && grep "^FAIL  $(3)" $(MEASURE_TOY)/$(2).log
expect_stop = $(1) > $(MEASURE_TOY)/$(2).log 2>&1; test $$? -eq 2 && grep "^FAIL" $(MEASURE_TOY)/$(2).log

$(MEASURE_TOY)/gated_tree_cts.odb: tests/cases/measure/gated_tree.tcl tests/cases/measure/gated_tree.v \
		tests/cases/measure/gated_tree.sdc
	@mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 GATED_TREE_OUT=$(@D) GATED_TREE_LIBS="$(MEASURE_TOY_LIBS)" \
		taskset -c $(FLOW_CPUS) openroad -no_splash -exit tests/cases/measure/gated_tree.tcl > $(@D)/gated_tree.log 2>&1

$(MEASURE_TOY)/gated_tree.spef: $(MEASURE_TOY)/gated_tree_cts.odb tests/cases/measure/gated_tree_route.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 GATED_TREE_OUT=$(@D) GATED_TREE_LIBS="$(MEASURE_TOY_LIBS)" \
		taskset -c $(FLOW_CPUS) openroad -no_splash -exit tests/cases/measure/gated_tree_route.tcl > $(@D)/gated_tree_route.log 2>&1

clock-report-cases: $(MEASURE_TOY)/gated_tree_cts.odb $(MEASURE_TOY)/gated_tree.spef
	$(call expect_pass,$(call toy_clock,slew_met,cts,slow,func,clock_slew_met),slew_met)
	$(call expect_pass,$(call toy_clock,slew_met_fast,cts,fast,func,clock_slew_met),slew_met_fast)
	$(call expect_pass,$(call toy_clock,slew_met_shift,cts,slow,shift,clock_slew_met),slew_met_shift)
	$(call expect_miss,$(call toy_clock,slew_over,cts,slow,func,clock_slew_over),slew_over,core_clk clock path slew)
	$(call expect_miss,$(call toy_clock,slew_over_shift,cts,fast,shift,clock_slew_over),slew_over_shift,core_clk clock path slew)
	$(call expect_pass,$(call toy_clock,slew_typical,cts,typical,func,gated_tree),slew_typical)
	$(call expect_miss,$(call toy_clock,slew_weak,weak,typical,func,gated_tree),slew_weak,core_clk clock path slew)
	$(call expect_miss,$(call toy_clock,enable_late,cts,slow,func,enable_late),enable_late,io enable setup slack)
	$(call expect_miss,$(call toy_clock,enable_hold,cts,fast,func,enable_hold),enable_hold,io enable hold slack)
	$(call expect_miss,$(call toy_clock,trunk_late,cts,slow,func,trunk_late),trunk_late,io gate output arrival)
	$(call expect_miss,$(call toy_clock,insertion_late,cts,slow,func,insertion_late),insertion_late,all insertion delay)
	$(call expect_miss,$(call toy_clock,skewed,skewed,slow,func,gated_tree),skewed,all skew)
	$(call expect_pass,MEASURE_SPEF=$(MEASURE_TOY)/gated_tree.spef \
		$(call toy_clock,extracted,routed,fast,func,clock_slew_met),extracted)
	$(call expect_miss,MEASURE_SPEF=$(MEASURE_TOY)/gated_tree_cut.spef \
		$(call toy_clock,extracted_cut,routed,fast,func,clock_slew_met),extracted_cut,1 clock nets without parasitics)
	$(call expect_stop,$(call toy_clock,no_tree,placed,slow,func,gated_tree),no_tree)
	$(call expect_stop,MEASURE_SPEF=$(MEASURE_TOY)/missing.spef $(call toy_clock,no_spef,cts,slow,func,gated_tree),no_spef)
	$(call expect_stop,MEASURE_SPEF=$(TOY_SDC)/gated_tree.v $(call toy_clock,bad_spef,cts,slow,func,gated_tree),bad_spef)

cell-shares-cases: $(MEASURE_TOY)/gated_tree_cts.odb
	$(call expect_pass,$(CELL_SHARES) --odb $(MEASURE_TOY)/gated_tree_cts.odb --synth-odb $(TOY_SYNTH),shares)
	$(call expect_miss,$(CELL_SHARES) --odb $(MEASURE_TOY)/gated_tree_ungated.odb --synth-odb $(TOY_SYNTH),ungated,gated flops)
	$(call expect_miss,$(CELL_SHARES) --odb $(MEASURE_TOY)/gated_tree_unclocked.odb --synth-odb $(TOY_SYNTH),unclocked,flops on no clock port)
	$(call expect_miss,$(CELL_SHARES) --odb $(MEASURE_TOY)/gated_tree_slvt.odb --synth-odb $(TOY_SYNTH),slvt,SLVT cells)
	$(call expect_miss,$(CELL_SHARES) --odb $(MEASURE_TOY)/gated_tree_tight.odb --synth-odb $(TOY_SYNTH),tight,utilization at synthesis)
	$(call expect_stop,$(CELL_SHARES) --odb $(MEASURE_TOY)/gated_tree_cts.odb --synth-odb $(MEASURE_TOY)/missing.odb,no_synth)
	$(call expect_stop,$(CELL_SHARES) --odb $(TOY_SDC)/gated_tree.v --synth-odb $(TOY_SYNTH),bad_odb)

# reset-x-cases needs the synthesized netlist, so it stays out of CI
measure-cases: scan-shift-cases clock-report-cases cell-shares-cases

clean:
	rm -rf build/*
