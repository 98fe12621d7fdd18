FORMAL_BUILD ?= build/formal
BENCH_LONG_BUILD ?= build/bench_long
BENCH_LONG_JOBS ?= 4

FORMAL_CELLS := formal/cells.v
SUBBANK_RTL := rtl/scu_subbank_register.sv rtl/scu_subbank_scheduler.sv \
	rtl/scu_subbank_records.sv rtl/scu_coalesce.sv rtl/scu_coalesce_entry.sv rtl/scu_rmw.sv \
	rtl/scu_ecc_encode.sv rtl/scu_ecc_syndrome.sv rtl/scu_ecc_correct.sv rtl/scu_clock_gate.sv \
	rtl/scu_sram.sv

# depth as built in scu_bank
FORMAL_PARAMETERS_scu_coalesce := -G DEPTH=8
FORMAL_PARAMETERS_scu_subbank_scheduler := -G DEPTH=8

# clock gate of each mutant: opened always (1), not opened by the reset (enable), held shut (test_enable)
GATE_rmw_stage4_open := u_stage4.u_gate=1
GATE_rmw_stage3_open := u_stage3.u_gate=1
GATE_rmw_stage3_shut := u_stage3.u_gate=enable
GATE_rmw_read_word_shut := u_read_word.u_gate=enable
GATE_rmw_broken := u_stage4.u_gate=test_enable
GATE_coalesce_delta_shut := g_entry[2].u_entry.u_delta.u_gate=enable

FORMAL_PROOFS := rmw_stage4_open rmw_stage3_open rmw_stage3_shut rmw_read_word_shut \
	coalesce_delta_shut coalesce_stray_pick scheduler

.PHONY: formal formal-bad bench-long
.PRECIOUS: $(FORMAL_BUILD)/%.json $(FORMAL_BUILD)/%.il

formal: $(FORMAL_PROOFS:%=$(FORMAL_BUILD)/%/PASS)

# netlists, flattened, with each clock gate turned into register enables
$(FORMAL_BUILD)/%.json: $(SUBBANK_RTL) $(FORMAL_CELLS)
	@mkdir -p $(FORMAL_BUILD)
	yosys -q -l $(FORMAL_BUILD)/$*.log -p 'read_verilog -sv $(FORMAL_CELLS)' \
	  -p 'read_slang --top $* $(FORMAL_PARAMETERS_$*) --single-unit --ignore-assertions $(SUBBANK_RTL)' \
	  -p 'hierarchy -top $*; proc; flatten; opt_clean; write_json $@'

$(FORMAL_BUILD)/scheduler_pick_reset.sv: rtl/scu_subbank_scheduler.sv
	@mkdir -p $(FORMAL_BUILD)
	sed "s/pick_onehot <= '0;/pick_onehot <= DEPTH'(4);/" $< > $@
	grep -q "pick_onehot <= DEPTH'(4);" $@

$(FORMAL_BUILD)/scheduler_pick_reset.json: $(FORMAL_BUILD)/scheduler_pick_reset.sv $(FORMAL_CELLS)
	yosys -q -l $(FORMAL_BUILD)/scheduler_pick_reset.log -p 'read_verilog -sv $(FORMAL_CELLS)' \
	  -p 'read_slang --top scu_subbank_scheduler -G DEPTH=8 --single-unit --ignore-assertions $< rtl/scu_clock_gate.sv' \
	  -p 'hierarchy -top scu_subbank_scheduler; proc; flatten; opt_clean; write_json $@'

# netlist, top, module name in the miter, clock gate override
define formal_netlist
python3 formal/ungate.py $(1) $(@:.il=.json) --top $(2) $(if $(4),--enable '$(4)')
yosys -q -p 'read_json $(@:.il=.json)' \
  -p '$(if $(filter-out $(2),$(3)),rename $(2) $(3);) setundef -zero -init; write_rtlil $@'
endef

$(FORMAL_BUILD)/rmw_%.il: $(FORMAL_BUILD)/scu_rmw.json formal/ungate.py formal/formal.mk
	$(call formal_netlist,$<,scu_rmw,$(if $(filter gold,$*),gold,gate),$(GATE_rmw_$*))

$(FORMAL_BUILD)/coalesce_%.il: $(FORMAL_BUILD)/scu_coalesce.json formal/ungate.py formal/formal.mk
	$(call formal_netlist,$<,scu_coalesce,$(if $(filter gold,$*),gold,gate),$(GATE_coalesce_$*))

$(FORMAL_BUILD)/scheduler_gold.il: $(FORMAL_BUILD)/scu_subbank_scheduler.json formal/ungate.py
	$(call formal_netlist,$<,scu_subbank_scheduler,gold,)

$(FORMAL_BUILD)/scheduler_pick_reset.il: $(FORMAL_BUILD)/scheduler_pick_reset.json formal/ungate.py
	$(call formal_netlist,$<,scu_subbank_scheduler,gate,)

# proofs
$(FORMAL_BUILD)/rmw_%/PASS: $(FORMAL_BUILD)/rmw_gold.il $(FORMAL_BUILD)/rmw_%.il formal/rmw.sby formal/rmw_miter.sv
	cp formal/rmw.sby formal/rmw_miter.sv $(FORMAL_BUILD)/
	cd $(FORMAL_BUILD) && sby -f rmw.sby $*

$(FORMAL_BUILD)/coalesce_%/PASS: $(FORMAL_BUILD)/coalesce_gold.il $(FORMAL_BUILD)/coalesce_delta_shut.il \
  $(FORMAL_BUILD)/coalesce_copy.il formal/coalesce.sby formal/coalesce_miter.sv
	cp formal/coalesce.sby formal/coalesce_miter.sv $(FORMAL_BUILD)/
	cd $(FORMAL_BUILD) && sby -f coalesce.sby $*

$(FORMAL_BUILD)/scheduler/PASS: $(FORMAL_BUILD)/scheduler_gold.il $(FORMAL_BUILD)/scheduler_pick_reset.il \
  formal/scheduler.sby formal/scheduler_miter.sv
	cp formal/scheduler.sby formal/scheduler_miter.sv $(FORMAL_BUILD)/
	cd $(FORMAL_BUILD) && sby -f scheduler.sby

# the pipeline miter on a gate held shut, where the proof must fail
formal-bad: $(FORMAL_BUILD)/rmw_gold.il $(FORMAL_BUILD)/rmw_broken.il formal/rmw.sby formal/rmw_miter.sv
	cp formal/rmw.sby formal/rmw_miter.sv $(FORMAL_BUILD)/
	cd $(FORMAL_BUILD) && if sby -f rmw.sby broken; then echo "FAIL formal-bad: proof passed on a gate held shut"; exit 1; fi
	@echo "PASS formal-bad"

# partition bench runs kept out of the signed-off set for their length
# The kit's SRAM model ORs each write into the old word, so the run uses a corrected copy.
SCU_BANK_BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/scu_bank.json"))["files"]))')

$(BENCH_LONG_BUILD)/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	@mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/endspecify/d' $< > $@
	grep -q "mem\[addr_in\] <= wd_in;" $@

$(BENCH_LONG_BUILD)/obj/bench: $(BENCH_LONG_BUILD)/fakeram_256x64.v tb/kit_cells.sv $(SCU_BANK_BENCH_RTL) \
  tb/scu_bank_tb_pkg.sv tb/scu_bank_tb.sv
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	  --timescale 1ns/1ps --top-module scu_bank_tb --Mdir $(@D) -o bench -j $(BENCH_LONG_JOBS) -Irtl $^ > $(@D)/build.log 2>&1

bench-long: $(BENCH_LONG_BUILD)/obj/bench
	$< +test=saturate_packets +period_ns=0.909 > $(BENCH_LONG_BUILD)/saturate_packets.log 2>&1 || true
	grep -v "^$$" $(BENCH_LONG_BUILD)/saturate_packets.log | tail -12
	grep -q "^BENCH PASS" $(BENCH_LONG_BUILD)/saturate_packets.log
	! grep -q "BENCH FAIL" $(BENCH_LONG_BUILD)/saturate_packets.log
