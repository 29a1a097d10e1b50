# Hand-off views from a final database. The default is this checkout's own flow result; a run kept
# elsewhere is named on the command line, for example
#   make handoff HANDOFF_ODB=/path/to/6_final.odb HANDOFF_RUN="run r08"
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_CHAINS ?= $(dir $(HANDOFF_ODB))scan_chains.txt
HANDOFF_RUN ?= the flow variant $(FLOW_VARIANT)
HANDOFF := build/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_CPUS ?= 8-14
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_splash -threads 2 -exit
HANDOFF_STA = taskset -c $(HANDOFF_CPUS) sta -no_splash -threads 2 -exit
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# the flow's own library lists: SS is SLOW_LIB_FILES, FF is FAST_LIB_FILES
handoff_libs = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(HANDOFF)/flow print-$(if $(filter SS,$(1)),SLOW,FAST)_LIB_FILES \
	| sed -n 's/^[A-Z]*_LIB_FILES: //p')

HANDOFF_VIEWS := $(HANDOFF)/argentite_txr.v $(HANDOFF)/argentite_txr_supply.v $(HANDOFF)/argentite_txr.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/argentite_txr_$(corner).spef)
HANDOFF_SDC := $(HANDOFF)/sdc/argentite_txr_func.sdc $(HANDOFF)/sdc/argentite_txr_shift.sdc \
	$(HANDOFF)/sdc/argentite_txr_model.sdc
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/liberty/argentite_txr_$(corner).lib)
HANDOFF_LOAD := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/load_test_$(corner).txt)
HANDOFF_FIGURES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/liberty/arrival_$(corner).txt \
	$(HANDOFF)/load/flat_$(corner).txt)

.PHONY: handoff handoff-check handoff-cases pin-order

handoff: handoff-check $(HANDOFF)/argentite_txr.gds $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_LIBERTY) \
		$(HANDOFF_FIGURES) $(HANDOFF)/scan_chains.txt $(HANDOFF)/pin_order.rst $(HANDOFF_LOAD)
	@for report in $(wildcard $(MEASURE_OUT)/clock_report_*.txt); do cp $$report $(HANDOFF)/; done
	@ls $(HANDOFF)/clock_report_*.txt >/dev/null 2>&1 || echo "note  no trunk report in $(MEASURE_OUT): run make clock-report"
	@cat $(HANDOFF_LOAD)

handoff-check:
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_CHAINS); do \
		test -s $$file || { echo "FAIL  no $$file"; exit 1; }; \
	done

# The views follow the content of the database, so that naming another one rebuilds them.
$(HANDOFF)/source.stamp: handoff-check flow-force
	@$(call flow_stamp,$(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_CHAINS))

$(HANDOFF)/argentite_txr.gds: $(HANDOFF)/source.stamp
	cp $(HANDOFF_GDS) $@

$(HANDOFF)/scan_chains.txt: $(HANDOFF)/source.stamp
	cp $(HANDOFF_CHAINS) $@

# netlists, abstract and one extraction
$(HANDOFF_VIEWS) &: $(HANDOFF)/source.stamp flow/handoff_views.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_OUT=$(abspath $(HANDOFF)) HANDOFF_LIBS="$(call handoff_libs,SS)" \
		FLOW_HOME=$(FLOW_HOME) $(HANDOFF_OPENROAD) flow/handoff_views.tcl > $(HANDOFF)/views.log 2>&1 \
		|| { tail -20 $(HANDOFF)/views.log; exit 1; }

# Each mode's constraints as sign-off reads them, with the port budgets' reference registers written
# out at SS, so that they read without the sign-off tool's sdc.tcl; the written file is then read on
# the hand-off netlist in OpenSTA alone.
$(HANDOFF)/sdc/argentite_txr_%.sdc: constraints/argentite_txr_%.sdc $(HANDOFF)/spef/argentite_txr_SS.spef 		$(HANDOFF)/argentite_txr.v flow/handoff_sdc.tcl scripts/handoff_sdc_check.tcl
	@mkdir -p $(@D)
	$(call handoff_session,SS) HANDOFF_MODE_SDC=$(abspath $<) HANDOFF_OUT_SDC=$(abspath $@).tmp \
		$(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(@D)/$*.log 2>&1 || { grep FAIL $(@D)/$*.log; tail -3 $(@D)/$*.log; exit 1; }
	CHECK_LIBS="$(call handoff_libs,SS)" CHECK_NETLIST=$(HANDOFF)/argentite_txr.v CHECK_SDC=$@.tmp \
		$(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(@D)/$*_check.log 2>&1 || { grep FAIL $(@D)/$*_check.log; exit 1; }
	grep ^PASS $(@D)/$*_check.log
	mv $@.tmp $@

$(HANDOFF)/sdc/argentite_txr_model.sdc: $(HANDOFF)/sdc/argentite_txr_func.sdc scripts/handoff_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py $< $@

# the flat design with the wrapper's zero port delays, for the comparison
$(HANDOFF)/load/flat.sdc: constraints/argentite_txr_func.sdc tests/cases/handoff/ports.sdc scripts/handoff_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py $< $@ --flat-ports tests/cases/handoff/ports.sdc

handoff_session = HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF)/spef/argentite_txr_$(1).spef) \
	HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(call handoff_libs,$(1))"

# Each corner is written in a session of its own: with both loaded, the fast view took the slow
# clock-to-output and hid hold misses at the top.
$(HANDOFF)/liberty/argentite_txr_%.lib $(HANDOFF)/liberty/arrival_%.txt: $(HANDOFF)/spef/argentite_txr_%.spef \
		$(HANDOFF)/sdc/argentite_txr_model.sdc flow/handoff_model.tcl
	@mkdir -p $(@D)
	$(call handoff_session,$*) HANDOFF_SDC=$(abspath $(HANDOFF)/sdc/argentite_txr_model.sdc) \
		HANDOFF_LIBERTY=$(abspath $(@D))/argentite_txr_$*.lib HANDOFF_ARRIVAL=$(abspath $(@D))/arrival_$*.txt \
		$(HANDOFF_OPENROAD) flow/handoff_model.tcl > $(@D)/model_$*.log 2>&1 || { tail -20 $(@D)/model_$*.log; exit 1; }

$(HANDOFF)/load/flat_%.txt: $(HANDOFF)/spef/argentite_txr_%.spef $(HANDOFF)/load/flat.sdc flow/handoff_flat.tcl
	$(call handoff_session,$*) HANDOFF_SDC=$(abspath $(HANDOFF)/load/flat.sdc) HANDOFF_FLAT=$(abspath $@) \
		$(HANDOFF_OPENROAD) flow/handoff_flat.tcl > $(@D)/flat_$*.log 2>&1 || { tail -20 $(@D)/flat_$*.log; exit 1; }

# integrator's load test: the views read by OpenROAD and by OpenSTA around a wrapper, and the model's
# figures at the ports against the flat ones
handoff_load = LOAD_TECH_LEF=$(HANDOFF_TECH_LEF) LOAD_LEF=$(1) LOAD_LIBERTY=$(2) \
	LOAD_WRAPPER=tests/cases/handoff/wrapper.v LOAD_SDC=tests/cases/handoff/ports.sdc

$(HANDOFF)/load_test_%.txt: $(HANDOFF)/liberty/argentite_txr_%.lib $(HANDOFF)/liberty/arrival_%.txt $(HANDOFF)/load/flat_%.txt \
		$(HANDOFF)/argentite_txr.lef scripts/handoff_load.tcl scripts/handoff_compare.py \
		tests/cases/handoff/wrapper.v tests/cases/handoff/ports.sdc
	@mkdir -p $(HANDOFF)/load
	$(call handoff_load,$(HANDOFF)/argentite_txr.lef,$<) LOAD_OUT=$(HANDOFF)/load/openroad_$*.txt \
		$(HANDOFF_OPENROAD) scripts/handoff_load.tcl > $(HANDOFF)/load/openroad_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF)/load/openroad_$*.log; exit 1; }
	$(call handoff_load,$(HANDOFF)/argentite_txr.lef,$<) LOAD_OUT=$(HANDOFF)/load/sta_$*.txt \
		$(HANDOFF_STA) scripts/handoff_load.tcl > $(HANDOFF)/load/sta_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF)/load/sta_$*.log; exit 1; }
	$(PYTHON) scripts/handoff_compare.py --corner $* --flat $(HANDOFF)/load/flat_$*.txt \
		--arrival $(HANDOFF)/liberty/arrival_$*.txt --model $(HANDOFF)/load/openroad_$*.txt --model $(HANDOFF)/load/sta_$*.txt --report $@.next > /dev/null \
		|| { cat $@.next; exit 1; }
	mv $@.next $@

# The load test must fail on a truncated Liberty view, on one that lacks a port's arcs and on an
# abstract without its supply pins, the model's constraints on an SDC without a driving cell, and
# the SDC check on a mode SDC whose reference register does not exist or that still sources a file.
HANDOFF_BAD := build/handoff_cases

handoff-cases: $(HANDOFF)/liberty/argentite_txr_SS.lib $(HANDOFF)/load/flat_SS.txt $(HANDOFF)/argentite_txr.lef \
		$(HANDOFF)/sdc/argentite_txr_model.sdc $(HANDOFF)/sdc/argentite_txr_func.sdc
	@mkdir -p $(HANDOFF_BAD)
	head -c 20000 $(HANDOFF)/liberty/argentite_txr_SS.lib > $(HANDOFF_BAD)/truncated.lib
	$(call handoff_load,$(HANDOFF)/argentite_txr.lef,$(HANDOFF_BAD)/truncated.lib) LOAD_OUT=$(HANDOFF_BAD)/truncated.txt \
		$(HANDOFF_STA) scripts/handoff_load.tcl > $(HANDOFF_BAD)/truncated.log 2>&1; \
		test $$? -eq 1 && grep "^FAIL" $(HANDOFF_BAD)/truncated.log
	awk '/^    pin\("in_valid"\)/ {inside = 1} inside && /^      timing\(\) \{/ {skip = 1} !skip {print} \
		skip && /^      \}$$/ {skip = 0} inside && /^    \}$$/ {inside = 0}' \
		$(HANDOFF)/liberty/argentite_txr_SS.lib > $(HANDOFF_BAD)/no_arc.lib
	! cmp -s $(HANDOFF)/liberty/argentite_txr_SS.lib $(HANDOFF_BAD)/no_arc.lib
	$(call handoff_load,$(HANDOFF)/argentite_txr.lef,$(HANDOFF_BAD)/no_arc.lib) LOAD_OUT=$(HANDOFF_BAD)/no_arc.txt \
		$(HANDOFF_STA) scripts/handoff_load.tcl > $(HANDOFF_BAD)/no_arc.log 2>&1
	$(PYTHON) scripts/handoff_compare.py --corner SS --flat $(HANDOFF)/load/flat_SS.txt \
		--model $(HANDOFF_BAD)/no_arc.txt --report $(HANDOFF_BAD)/no_arc_report.txt > /dev/null; \
		test $$? -eq 1 && grep "^FAIL  missing arc" $(HANDOFF_BAD)/no_arc_report.txt
	$(PYTHON) scripts/handoff_sdc.py $(HANDOFF)/sdc/argentite_txr_model.sdc $(HANDOFF_BAD)/model.sdc \
		> $(HANDOFF_BAD)/sdc.log 2>&1; test $$? -eq 1 && grep "^FAIL" $(HANDOFF_BAD)/sdc.log
	sed 's#-reference_pin {[^}]*}#-reference_pin {no_such_register/CLK}#' $(HANDOFF)/sdc/argentite_txr_func.sdc \
		> $(HANDOFF_BAD)/no_reference.sdc
	! cmp -s $(HANDOFF)/sdc/argentite_txr_func.sdc $(HANDOFF_BAD)/no_reference.sdc
	CHECK_LIBS="$(call handoff_libs,SS)" CHECK_NETLIST=$(HANDOFF)/argentite_txr.v CHECK_SDC=$(HANDOFF_BAD)/no_reference.sdc \
		$(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_BAD)/no_reference.log 2>&1; \
		test $$? -eq 1 && grep "^FAIL" $(HANDOFF_BAD)/no_reference.log
	(echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF)/sdc/argentite_txr_func.sdc) > $(HANDOFF_BAD)/sourcing.sdc
	CHECK_LIBS="$(call handoff_libs,SS)" CHECK_NETLIST=$(HANDOFF)/argentite_txr.v CHECK_SDC=$(HANDOFF_BAD)/sourcing.sdc \
		$(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_BAD)/sourcing.log 2>&1; \
		test $$? -eq 1 && grep "^FAIL" $(HANDOFF_BAD)/sourcing.log
	sed '/^  PIN VDD/,/^  END VDD/d' $(HANDOFF)/argentite_txr.lef > $(HANDOFF_BAD)/no_supply.lef
	$(call handoff_load,$(HANDOFF_BAD)/no_supply.lef,$(HANDOFF)/liberty/argentite_txr_SS.lib) \
		LOAD_OUT=$(HANDOFF_BAD)/no_supply.txt $(HANDOFF_OPENROAD) scripts/handoff_load.tcl \
		> $(HANDOFF_BAD)/no_supply.log 2>&1; test $$? -eq 1 && grep "^FAIL" $(HANDOFF_BAD)/no_supply.log

# pin order of the final database, committed as doc/pin_order.rst
$(HANDOFF)/pin_order.rst: $(HANDOFF)/source.stamp scripts/pin_order.tcl
	@mkdir -p $(@D)
	PIN_ORDER_ODB=$(abspath $(HANDOFF_ODB)) PIN_ORDER_OUT=$@ PIN_ORDER_RUN="$(HANDOFF_RUN)" \
		$(HANDOFF_OPENROAD) scripts/pin_order.tcl > $(HANDOFF)/pin_order.log 2>&1 \
		|| { tail -5 $(HANDOFF)/pin_order.log; exit 1; }

pin-order: $(HANDOFF)/pin_order.rst
	cp $< doc/pin_order.rst
