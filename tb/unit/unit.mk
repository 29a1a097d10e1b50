# unit benches, each built with Verilator and run on every case that it takes (tb/unit/unit_bench.sh)
UNIT_CPUS ?= 8-14
UNIT_OUT := build/unit
UNIT_BENCH = taskset -c $(UNIT_CPUS) tb/unit/unit_bench.sh
UNIT_NAMES := decoder encoder packer requant io registers stc-ticks token-fifo rate-control unpacker
UNIT_TARGETS := $(addprefix unit-,$(UNIT_NAMES))
UNIT_CI := $(addprefix unit-,io registers stc-ticks token-fifo rate-control unpacker)

.PHONY: unit $(UNIT_TARGETS)

unit: unit-tokens $(UNIT_TARGETS)

$(UNIT_TARGETS): unit-%:
	$(UNIT_BENCH) $(subst -,_,$*) $(UNIT_OUT)/$* $(UNIT_RTL)

# Each bad case is a copy of one RTL file with one fault put in by sed. The copy must differ from
# the original, and the bench must fail on it with exit status 1.
UNIT_BAD := build/unit_bad
UNIT_BAD_TARGETS := $(addprefix unit-bad-,registers io stc-ticks token-fifo rate-control unpacker)
UNIT_BAD_MODEL_TARGETS := $(addprefix unit-bad-,requant packer encoder decoder)

# bench, RTL file, sed expression
comma := ,
unit_bad = mkdir -p $(UNIT_BAD)/$(1) && sed '$(3)' rtl/$(2) > $(UNIT_BAD)/$(1)/$(2) && \
	! cmp -s rtl/$(2) $(UNIT_BAD)/$(1)/$(2) && \
	{ $(UNIT_BENCH) $(subst -,_,$(1)) $(UNIT_BAD)/$(1)/run $(subst rtl/$(2),$(UNIT_BAD)/$(1)/$(2),$(UNIT_RTL)); \
	test $$? -eq 1; }

.PHONY: unit-cases unit-cases-model $(UNIT_BAD_TARGETS) $(UNIT_BAD_MODEL_TARGETS)

unit-cases: $(UNIT_BAD_TARGETS)

# bad cases of the benches outside CI
unit-cases-model: $(UNIT_BAD_MODEL_TARGETS)

# qp_max loses its top bit on a write
unit-bad-registers:
	$(call unit_bad,registers,txr_regs.sv,s/rc_qp_max\[target\] <= wdata_q\[21:16\];/rc_qp_max[target] <= wdata_q[20:16];/)

# the answer is not clipped to qp_max
unit-bad-io:
	$(call unit_bad,io,txr_rate_ctrl.sv,s/assign answer_qp = answer_sum > .*;/assign answer_qp = answer_sum[5:0];/)

# ticks are credited while the STC reset state is set
unit-bad-stc-ticks:
	$(call unit_bad,stc-ticks,txr_stc_ticks.sv,s/if (rst || stc_reset_sync || stc_state_sync) begin/if (rst) begin/)

# a write is taken while the FIFO is full
unit-bad-token-fifo:
	$(call unit_bad,token-fifo,txr_token_fifo.sv,s/assign wr_ready = !full;/assign wr_ready = 1;/)

# a fullness beyond the QP range answers qp_min
unit-bad-rate-control:
	$(call unit_bad,rate-control,txr_rate_ctrl.sv,s/answer_offset_q <= level_shifted\[23:6\] != .0 ? 7.d64 :/answer_offset_q <= level_shifted[23:6] != 0 ? 0 :/)

# an emulation prevention byte in the third place of a chunk is kept
unit-bad-unpacker:
	$(call unit_bad,unpacker,txr_unpack.sv,s/drop\[2\] = chunk_bytes\[2\]/drop[2] = 0 \&\& chunk_bytes[2]/)

# a group hides its sign with its first and last levels three scan positions apart
unit-bad-requant:
	$(call unit_bad,requant,txr_rq_hide.sv,s/\(>= {1.b0$(comma) first} + 5.d\)4;/\13;/)

# no emulation prevention byte inside a chunk
unit-bad-packer:
	$(call unit_bad,packer,txr_pack.sv,s/value = value | 8.h03;/value = value;/)

# the flush sends no stop bit
unit-bad-encoder:
	$(call unit_bad,encoder,txr_enc_engine.sv,s/bits_next = {4.d0$(comma) low_q\[9:8\]$(comma) 1.b1};/bits_next = 0;/)

# a luma TU is written with its transform skip flag as its scan
unit-bad-decoder:
	$(call unit_bad,decoder,txr_cabac_dec.sv,s/{29.d0$(comma) cur.rscan$(comma) cur.rts}/{29'"'"'d0$(comma) cur.rts$(comma) cur.rts$(comma) cur.rts}/)
