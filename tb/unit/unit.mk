# unit benches, each built with Verilator and run on every case that it takes (tb/unit/unit_bench.sh)
UNIT_CPUS ?= 8-14
UNIT_OUT := build/unit
UNIT_BENCH = taskset -c $(UNIT_CPUS) tb/unit/unit_bench.sh
UNIT_NAMES := decoder encoder packer requant io registers stc-ticks token-fifo rate-control unpacker
UNIT_TARGETS := $(addprefix unit-,$(UNIT_NAMES))

.PHONY: unit $(UNIT_TARGETS)

unit: unit-tokens $(UNIT_TARGETS)

$(UNIT_TARGETS): unit-%:
	$(UNIT_BENCH) $(subst -,_,$*) $(UNIT_OUT)/$* $(UNIT_RTL)
