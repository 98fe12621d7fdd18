CHECKS := build/checks
STA ?= sta
IVERILOG ?= iverilog
VVP ?= vvp
PYTHON ?= python3
CHECK_THREADS ?= 4

# Each level's sign-off output, as 'make signoff' writes it
SCU_BANK_SIGNOFF_OUT ?= build/signoff/scu_bank
SCU_SIGNOFF_OUT ?= build/signoff/scu
CHECK_BANK_NETLIST ?= $(SCU_BANK_SIGNOFF_OUT)/layout/final.v
CHECK_TOP_NETLIST ?= $(SCU_SIGNOFF_OUT)/layout/final.v
CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift
CHECK_BANK_SPEF = $(SCU_BANK_SIGNOFF_OUT)/parasitics/$(1).spef
CHECK_TOP_SPEF = $(SCU_SIGNOFF_OUT)/parasitics/$(1).spef

# Before routing, CHECK_PLACED=1 points the checks at netlists written from
# the placed databases. Flat timing is then run without parasitics and with
# ideal clocks, and the skew check fails as not measured.
ifeq ($(CHECK_PLACED),1)
CHECK_BANK_NETLIST := $(CHECKS)/placed/scu_bank.v
CHECK_TOP_NETLIST := $(CHECKS)/placed/scu.v
CHECK_FLAT_ENV := FLAT_PARASITICS=none FLAT_CLOCKS=ideal
CHECK_SPEFS :=
else
CHECK_FLAT_ENV :=
CHECK_SPEFS := $(foreach corner,$(CHECK_CORNERS),$(call CHECK_BANK_SPEF,$(corner)) $(call CHECK_TOP_SPEF,$(corner)))
endif

# FLAT_KIT_UPDATE names an updated kit, whose cell Liberty the flat sessions
# then read in place of the kit's.
FLAT_KIT_UPDATE ?=
CHECK_KIT_FILES :=
ifneq ($(FLAT_KIT_UPDATE),)
CHECK_FLAT_ENV += FLAT_KIT_UPDATE=$(FLAT_KIT_UPDATE)
CHECK_KIT_FILES := $(sort $(wildcard $(FLAT_KIT_UPDATE)/lib/*)) $(FLAT_KIT_UPDATE)/banned.txt flow/common/kit_update.tcl
endif

.PHONY: checks check-flat-timing check-clock-skew check-slvt check-scan-shift check-reset-x \
  checks-bad check-flat-timing-bad check-clock-skew-bad check-slvt-bad check-scan-shift-bad check-reset-x-bad \
  check-placed-netlists check-floorplan cell-breakdown checks-eco checks-eco-bad check-macros-eco check-macros-eco-bad \
  check-trunk-mirror check-trunk-mirror-bad

checks: check-flat-timing check-clock-skew check-slvt check-scan-shift check-reset-x check-floorplan check-trunk-mirror

checks-bad: check-flat-timing-bad check-clock-skew-bad check-slvt-bad check-scan-shift-bad check-reset-x-bad check-trunk-mirror-bad

check_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && echo '$(2)' >> $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The placed databases are read where they stand and are never a
# prerequisite, so that no check starts a stage of the flow.
placed_netlist = mkdir -p $(CHECKS)/placed && test -f build/$(1)/place.odb && \
  echo "read_db build/$(1)/place.odb; write_verilog $(CHECKS)/placed/$(1).v" > $(CHECKS)/placed/$(1).tcl && \
  $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS)/placed/$(1).tcl > $(CHECKS)/placed/$(1).log 2>&1 || \
  { tail -20 $(CHECKS)/placed/$(1).log; echo "FAIL: no netlist from build/$(1)/place.odb"; exit 1; }

$(CHECKS)/placed/%.v:
	@$(call placed_netlist,$*)

check-placed-netlists:
	@$(call placed_netlist,scu_bank)
	@$(call placed_netlist,scu)

# flat timing, one sta session for each mode and corner
# A session that ends without a verdict line has not run, and its report is
# removed so that the check fails. One that stops early on its inputs writes
# a FAIL verdict and no slack.
flat_session = rm -f $(5); $(CHECK_FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_TOP_NETLIST=$(3) FLAT_BANK_NETLIST=$(4) \
  FLAT_TOP_SPEF=$(call CHECK_TOP_SPEF,$(2)) FLAT_BANK_SPEF=$(call CHECK_BANK_SPEF,$(2)) FLAT_REPORT=$(5) \
  timeout 1800 $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(basename $(5)).log 2>&1; \
  grep -q "flat_timing $(1) $(2):" $(5) 2>/dev/null || { tail -5 $(basename $(5)).log; rm -f $(5); \
    echo "FAIL flat_timing $(1) $(2): the session did not finish, see $(basename $(5)).log"; exit 1; }

FLAT_REPORTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/flat/$(mode)_$(corner).txt))

$(CHECKS)/flat/inputs.sha: $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) FORCE
	@$(call check_stamp,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) $(CHECK_SPEFS) scripts/flat_timing.tcl $(SCU_SDC) flow/common/kit.tcl $(CHECK_KIT_FILES),$(CHECK_FLAT_ENV))

$(CHECKS)/flat/%.txt: $(CHECKS)/flat/inputs.sha
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(CHECK_TOP_NETLIST),$(CHECK_BANK_NETLIST),$@)

check-flat-timing: $(FLAT_REPORTS)
	@grep -h "flat_timing" $^
	@awk '$$1 == "slack" { if (!($$4 in worst) || $$5 < worst[$$4]) { worst[$$4] = $$5; at[$$4] = $$2 " " $$3 } if ($$5 < 0) failed = 1; count++ } \
	  END { line = sprintf("%d of $(words $(FLAT_REPORTS)) sessions timed", count / 2); \
	    if (count) line = sprintf("setup WNS %.1f ps (%s), hold WNS %.1f ps (%s), %s", worst["setup"], at["setup"], worst["hold"], at["hold"], line); \
	    if (count != 2 * $(words $(FLAT_REPORTS)) || failed) { print "FAIL check-flat-timing: " line; exit 1 } print "PASS check-flat-timing: " line }' $^

# core clock skew, from the functional sessions
check-clock-skew: $(CHECKS)/flat/func_SS.txt $(CHECKS)/flat/func_FF.txt
	@grep -h "^arrival" $^ || true
	@grep -h "clock_skew" $^ || true
	@test "$$(grep -h '^PASS clock_skew' $^ | wc -l)" -eq 2 || { echo "FAIL check-clock-skew"; exit 1; }
	@echo "PASS check-clock-skew"

# partition clock trunk, mirror branches side by side at SS and FF
# The inputs are read where they stand, so that no check starts a stage.
# A session that ends without a verdict line fails.
trunk_session = TRUNK_CORNER=$(1) TRUNK_NETLIST=$(2) TRUNK_SPEF=$(call CHECK_TOP_SPEF,$(1)) \
  timeout 900 $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/trunk_mirror.tcl > $(3) 2>&1; \
  grep -qE "^(PASS|FAIL) trunk_mirror" $(3) || { tail -5 $(3); echo "FAIL trunk_mirror $(1): the session did not finish, see $(3)"; }

check-trunk-mirror:
	@mkdir -p $(CHECKS)/trunk_mirror
	@status=0; \
	for corner in SS FF; do \
	  log=$(CHECKS)/trunk_mirror/$$corner.log; \
	  $(call trunk_session,$$corner,$(CHECK_TOP_NETLIST),$$log); \
	  grep -E "^(PASS|FAIL|  )" $$log; \
	  grep -q "^PASS trunk_mirror $$corner:" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL check-trunk-mirror"; exit 1; fi
	@echo "PASS check-trunk-mirror"

# SLVT share of each level's own cells
check-slvt: $(CHECK_BANK_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS)
	@SLVT_DESIGN=scu_bank SLVT_NETLIST=$(CHECK_BANK_NETLIST) $(STA) -no_splash -exit scripts/slvt_share.tcl 2>&1 | grep -E "^(PASS|FAIL|  )" > $(CHECKS)/slvt.txt; \
	  SLVT_DESIGN=scu SLVT_NETLIST=$(CHECK_TOP_NETLIST) $(STA) -no_splash -exit scripts/slvt_share.tcl 2>&1 | grep -E "^(PASS|FAIL|  )" >> $(CHECKS)/slvt.txt; \
	  cat $(CHECKS)/slvt.txt; \
	  test "$$(grep -c '^PASS slvt_share' $(CHECKS)/slvt.txt)" -eq 2 || { echo "FAIL check-slvt"; exit 1; }
	@echo "PASS check-slvt"

# scan shift through every chain of the partition and of the top
check-scan-shift: $(CHECK_BANK_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS)/scan
	@status=0; \
	  $(PYTHON) scripts/scan_shift.py --level scu_bank --netlist $(CHECK_BANK_NETLIST) --work $(CHECKS)/scan/scu_bank \
	    > $(CHECKS)/scan/scu_bank.txt 2>&1 || status=1; \
	  tail -1 $(CHECKS)/scan/scu_bank.txt; \
	  $(PYTHON) scripts/scan_shift.py --level scu --netlist $(CHECK_TOP_NETLIST) --bank-netlist $(CHECK_BANK_NETLIST) \
	    --work $(CHECKS)/scan/scu > $(CHECKS)/scan/scu.txt 2>&1 || status=1; \
	  tail -1 $(CHECKS)/scan/scu.txt; \
	  if [ $$status -ne 0 ]; then echo "FAIL check-scan-shift"; exit 1; fi
	@echo "PASS check-scan-shift"

# four-state reset simulation of the top's RTL
# The kit's SRAM model ORs each write into the old word and has a specify
# block that Icarus rejects. The run uses a copy with both taken out.
FAKERAM_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
SCU_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/scu.json"))["files"]))')

$(CHECKS)/reset_x/fakeram_256x64.v: $(FAKERAM_MODEL)
	@mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/endspecify/d' $< > $@
	@grep -q "mem\[addr_in\] <= wd_in;" $@ || { rm $@; echo "FAIL reset_x: the SRAM model was not corrected"; exit 1; }

reset_x_run = mkdir -p $(1) && rm -f $(1)/sim.log && $(IVERILOG) -g2012 -o $(1)/sim -s scu_reset_x_tb $(2) $(CHECKS)/reset_x/fakeram_256x64.v \
  tb/scu_reset_x_tb.sv > $(1)/compile.log 2>&1 && timeout 600 $(VVP) -n $(1)/sim > $(1)/sim.log 2>&1; \
  grep -v "^VCD" $(1)/sim.log | tail -12

check-reset-x: $(CHECKS)/reset_x/fakeram_256x64.v
	@test -n "$(SCU_RTL_FILES)" || { echo "FAIL reset_x: no RTL listed in designs/scu.json"; exit 1; }
	@$(call reset_x_run,$(CHECKS)/reset_x,$(SCU_RTL_FILES))
	@grep -q "^PASS reset_x" $(CHECKS)/reset_x/sim.log || { echo "FAIL check-reset-x"; exit 1; }
	@echo "PASS check-reset-x"

# Each check is shown failing on an input broken at run time. A target
# succeeds only when its check fails for the expected reason.
# The broken copies keep every net, so that the SPEF still annotates them:
# cells are swapped for weaker ones of the same pins. Each must read worse
# than the clean run by a clear step, because the clean run may fail too.
check-flat-timing-bad: $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) $(CHECKS)/flat/func_SS.txt
	@mkdir -p $(CHECKS)/bad/flat
	sed -E 's/^ BUFx[0-9]+f?_ASAP7_75t_L (place[0-9]+) / HB4xp67_ASAP7_75t_L \1 /' $(CHECK_TOP_NETLIST) > $(CHECKS)/bad/flat/scu.v
	@! cmp -s $(CHECK_TOP_NETLIST) $(CHECKS)/bad/flat/scu.v
	@$(call flat_session,func,SS,$(CHECKS)/bad/flat/scu.v,$(CHECK_BANK_NETLIST),$(CHECKS)/bad/flat/func_SS.txt)
	@grep "flat_timing" $(CHECKS)/bad/flat/func_SS.txt
	@clean=$$(awk '$$1 == "slack" && $$4 == "setup" {print $$5}' $(CHECKS)/flat/func_SS.txt); \
	  bad=$$(awk '$$1 == "slack" && $$4 == "setup" {print $$5}' $(CHECKS)/bad/flat/func_SS.txt); \
	  grep -q "^FAIL flat_timing func SS: setup WNS -" $(CHECKS)/bad/flat/func_SS.txt && awk -v c="$$clean" -v b="$$bad" 'BEGIN { exit !(b < c - 100) }' || \
	    { echo "FAIL check-flat-timing-bad: the weakened buffers were not caught (setup WNS $$bad ps, clean $$clean ps)"; exit 1; }; \
	  echo "PASS check-flat-timing-bad: the top's placement repair buffers (place*, data nets only) made delay cells HB4xp67 fail setup ($$bad ps, clean $$clean ps)"

check-clock-skew-bad: $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) $(CHECKS)/flat/func_SS.txt
	@mkdir -p $(CHECKS)/bad/skew
	sed -E 's/^ BUFx[0-9]+f?_ASAP7_75t_L clkbuf_bank_pin3 / HB4xp67_ASAP7_75t_L clkbuf_bank_pin3 /' $(CHECK_TOP_NETLIST) > $(CHECKS)/bad/skew/scu.v
	@! cmp -s $(CHECK_TOP_NETLIST) $(CHECKS)/bad/skew/scu.v
	@$(call flat_session,func,SS,$(CHECKS)/bad/skew/scu.v,$(CHECK_BANK_NETLIST),$(CHECKS)/bad/skew/func_SS.txt)
	@grep "clock_skew" $(CHECKS)/bad/skew/func_SS.txt
	@clean=$$(sed -n 's/^[A-Z]* clock_skew SS: \([0-9.]*\) ps.*/\1/p' $(CHECKS)/flat/func_SS.txt); \
	  bad=$$(sed -n 's/^[A-Z]* clock_skew SS: \([0-9.]*\) ps.*/\1/p' $(CHECKS)/bad/skew/func_SS.txt); \
	  grep -q "^FAIL clock_skew SS: [0-9.]* ps" $(CHECKS)/bad/skew/func_SS.txt && awk -v c="$$clean" -v b="$$bad" 'BEGIN { exit !(b > c + 20) }' || \
	    { echo "FAIL check-clock-skew-bad: the late partition clock was not caught ($$bad ps, clean $$clean ps)"; exit 1; }; \
	  echo "PASS check-clock-skew-bad: a delay cell HB4xp67 at u_bank3's clock pin raises the skew to $$bad ps (clean $$clean ps)"

# The east half's buffer weakened to BUFx2 delays that half of the trunk
# as a whole: the check must fail at SS on the images across the root.
check-trunk-mirror-bad: $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS)/bad/trunk
	sed -E 's/^ BUFx16f_ASAP7_75t_L clkbuf_bank_east / BUFx2_ASAP7_75t_L clkbuf_bank_east /' $< > $(CHECKS)/bad/trunk/scu.v
	@! cmp -s $< $(CHECKS)/bad/trunk/scu.v
	@$(call trunk_session,SS,$(CHECKS)/bad/trunk/scu.v,$(CHECKS)/bad/trunk/SS.log)
	@grep -E "^(PASS|FAIL) trunk_mirror|half" $(CHECKS)/bad/trunk/SS.log || true
	@grep -q "^FAIL trunk_mirror SS: [1-9][0-9]* of [0-9]* mirror pairs over 10 ps, widest [0-9.]* ps at clkbuf_bank_" $(CHECKS)/bad/trunk/SS.log || \
	  { echo "FAIL check-trunk-mirror-bad: the weakened east half was not caught"; exit 1; }
	@echo "PASS check-trunk-mirror-bad: a BUFx2 as the east half's buffer fails the mirror check"

check-slvt-bad: $(CHECK_BANK_NETLIST)
	@mkdir -p $(CHECKS)/bad
	sed -E 's/^ ((INV|BUF|NAND|NOR|AND|OR|AO|OA|XOR|XNOR|A2O|O2A|MAJ)[A-Za-z0-9]*)_ASAP7_75t_L /\1_ASAP7_75t_SL /' $< > $(CHECKS)/bad/scu_bank_slvt.v
	@SLVT_DESIGN=scu_bank SLVT_NETLIST=$(CHECKS)/bad/scu_bank_slvt.v $(STA) -no_splash -exit scripts/slvt_share.tcl 2>&1 | grep -E "^(PASS|FAIL)" > $(CHECKS)/bad/slvt.txt || true
	@cat $(CHECKS)/bad/slvt.txt
	@grep -q "^FAIL slvt_share scu_bank: [0-9.]*% SLVT" $(CHECKS)/bad/slvt.txt || { echo "FAIL check-slvt-bad: the SLVT copy was not caught"; exit 1; }
	@echo "PASS check-slvt-bad: combinational cells moved to SLVT fail the share"

check-scan-shift-bad: $(CHECK_BANK_NETLIST)
	@mkdir -p $(CHECKS)/bad/scan
	sed -E "0,/\.SI\([^)]*\)/s//.SI(1'b0)/" $< > $(CHECKS)/bad/scan/scu_bank_si.v
	@! cmp -s $< $(CHECKS)/bad/scan/scu_bank_si.v
	@$(PYTHON) scripts/scan_shift.py --level scu_bank --netlist $(CHECKS)/bad/scan/scu_bank_si.v --work $(CHECKS)/bad/scan/si \
	  > $(CHECKS)/bad/scan/si.txt 2>&1 || true
	@tail -1 $(CHECKS)/bad/scan/si.txt
	@grep -q "^FAIL scan_shift scu_bank: chain [01] of scu_bank is broken" $(CHECKS)/bad/scan/si.txt || { echo "FAIL check-scan-shift-bad: the open scan input was not caught"; exit 1; }
	sed -E "0,/\.SE\([^)]*\)/s//.SE(1'b0)/" $< > $(CHECKS)/bad/scan/scu_bank_se.v
	@! cmp -s $< $(CHECKS)/bad/scan/scu_bank_se.v
	@$(PYTHON) scripts/scan_shift.py --level scu_bank --netlist $(CHECKS)/bad/scan/scu_bank_se.v --work $(CHECKS)/bad/scan/se \
	  > $(CHECKS)/bad/scan/se.txt 2>&1 || true
	@tail -1 $(CHECKS)/bad/scan/se.txt
	@grep -q "^FAIL scan_shift scu_bank: 2 chains .* [1-9][0-9]* mismatches" $(CHECKS)/bad/scan/se.txt || { echo "FAIL check-scan-shift-bad: the flop out of shift was not caught"; exit 1; }
	@echo "PASS check-scan-shift-bad: an open scan input and a flop held out of shift both fail"

check-reset-x-bad: $(CHECKS)/reset_x/fakeram_256x64.v
	@mkdir -p $(CHECKS)/bad/reset_x
	sed "/offer <= 1'b0;/d" rtl/scu_export.sv > $(CHECKS)/bad/reset_x/scu_export.sv
	@! cmp -s rtl/scu_export.sv $(CHECKS)/bad/reset_x/scu_export.sv
	@$(call reset_x_run,$(CHECKS)/bad/reset_x,$(subst rtl/scu_export.sv,$(CHECKS)/bad/reset_x/scu_export.sv,$(SCU_RTL_FILES)))
	@grep -q "^FAIL reset_x: [1-9][0-9]* unknown" $(CHECKS)/bad/reset_x/sim.log || { echo "FAIL check-reset-x-bad: the missing reset was not caught"; exit 1; }
	@echo "PASS check-reset-x-bad: the export offer register without its reset fails"

# utilization, keep-outs, pins, channels and chains of the final databases,
# read where they stand
check-floorplan:
	@mkdir -p $(CHECKS)
	@status=0; \
	  test -f build/scu_bank/final.odb && test -f build/scu/final.odb || { echo "FAIL check-floorplan: no final database"; exit 1; }; \
	  PLACED_ODB=build/scu_bank/final.odb $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_scu_bank.txt 2>&1 || status=1; \
	  PLACED_ODB=build/scu/final.odb $(OPENROAD) -no_splash -exit scripts/check_top_floorplan.tcl > $(CHECKS)/floorplan_scu.txt 2>&1 || status=1; \
	  grep -hE "^FAIL|utilization|channel west|^check_" $(CHECKS)/floorplan_scu_bank.txt $(CHECKS)/floorplan_scu.txt; \
	  if [ $$status -ne 0 ]; then echo "FAIL check-floorplan"; exit 1; fi
	@echo "PASS check-floorplan"

# placed cells of each level by kind, from the routed databases
cell-breakdown:
	@mkdir -p $(CHECKS)
	@status=0; rm -f $(CHECKS)/cells.txt; \
	for level in scu_bank scu; do \
	  BREAKDOWN_ODB=build/$$level/final.odb $(OPENROAD) -no_splash -exit scripts/cell_breakdown.tcl > $(CHECKS)/cells_$$level.log 2>&1 || status=1; \
	  grep -E "^(cell_breakdown|FAIL|  )" $(CHECKS)/cells_$$level.log >> $(CHECKS)/cells.txt || status=1; \
	done; \
	cat $(CHECKS)/cells.txt; exit $$status

# The kit-update ECO of both levels. Flat timing, skew and SLVT share run on
# its sign-off outputs with the updated Liberty, into a folder of their own.
ECO_CHECKS ?= build/checks_eco
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) SCU_BANK_SIGNOFF_OUT=build/signoff/scu_bank_eco SCU_SIGNOFF_OUT=build/signoff/scu_eco \
  FLAT_KIT_UPDATE=$(KIT_UPDATE)
MACRO_BANK_START ?= build/scu_bank/final.odb
MACRO_BANK_ECO ?= build/scu_bank_eco/final.odb
MACRO_TOP_START ?= build/scu/final.odb
MACRO_TOP_ECO ?= build/scu_eco/final.odb

checks-eco:
	@status=0; \
	  $(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) check-flat-timing check-clock-skew check-slvt || status=1; \
	  $(MAKE) --no-print-directory check-banned || status=1; \
	  $(MAKE) --no-print-directory check-macros-eco || status=1; \
	  $(MAKE) --no-print-directory check-eco-logic || status=1; \
	  if [ $$status -ne 0 ]; then echo "FAIL checks-eco"; exit 1; fi
	@echo "PASS checks-eco"

checks-eco-bad:
	@status=0; \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-slvt-bad || status=1; \
	  $(MAKE) --no-print-directory check-banned-bad BANNED_BAD_NETLIST=$(BANNED_BANK_NETLIST) || status=1; \
	  $(MAKE) --no-print-directory check-macros-eco-bad || status=1; \
	  $(MAKE) --no-print-directory check-eco-logic-bad || status=1; \
	  $(MAKE) --no-print-directory check-kit-swap-netlist-bad || status=1; \
	  $(MAKE) --no-print-directory frozen-except-bad || status=1; \
	  if [ $$status -ne 0 ]; then echo "FAIL checks-eco-bad"; exit 1; fi
	@echo "PASS checks-eco-bad"

# block instances of the start and the ECO: SRAMs in the partition, the
# partitions at the top
macro_places = MACRO_LEVEL=$(1) MACRO_COUNT=$(2) MACRO_START=$(3) MACRO_ECO=$(4) \
  $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit scripts/macro_places.tcl > $(5) 2>&1; \
  grep -E "^(PASS|FAIL|  )" $(5) || tail -5 $(5)

check-macros-eco:
	@mkdir -p $(ECO_CHECKS)
	@$(call macro_places,scu_bank,4,$(MACRO_BANK_START),$(MACRO_BANK_ECO),$(ECO_CHECKS)/macros_scu_bank.txt)
	@$(call macro_places,scu,8,$(MACRO_TOP_START),$(MACRO_TOP_ECO),$(ECO_CHECKS)/macros_scu.txt)
	@test "$$(cat $(ECO_CHECKS)/macros_scu_bank.txt $(ECO_CHECKS)/macros_scu.txt | grep -c '^PASS macro_places')" -eq 2 || \
	  { echo "FAIL check-macros-eco"; exit 1; }
	@echo "PASS check-macros-eco"

# The first SRAM by name is moved 1 um east in a copy of the partition ECO.
# Its status is FIRM, which the database refuses to move, so it is placed,
# moved and set FIRM again.
MACRO_BAD := $(ECO_CHECKS)/bad/macros

check-macros-eco-bad:
	@mkdir -p $(MACRO_BAD)
	@rm -f $(MACRO_BAD)/scu_bank_moved.odb
	@printf '%s\n' 'read_db $(MACRO_BANK_ECO)' 'set block [ord::get_db_block]' 'set names {}' \
	  'foreach inst [$$block getInsts] { if {[[$$inst getMaster] isBlock]} { lappend names [$$inst getName] } }' \
	  'set inst [$$block findInst [lindex [lsort -dictionary $$names] 0]]' \
	  'set units [$$block getDbUnitsPerMicron]' 'lassign [$$inst getLocation] x y' \
	  '$$inst setPlacementStatus PLACED' '$$inst setLocation [expr {$$x + $$units}] $$y' '$$inst setPlacementStatus FIRM' \
	  'puts [format "moved %s at %.3f %.3f, was %.3f %.3f" [$$inst getName] [expr {double($$x + $$units) / $$units}] \
	    [expr {double($$y) / $$units}] [expr {double($$x) / $$units}] [expr {double($$y) / $$units}]]' \
	  'write_db $(MACRO_BAD)/scu_bank_moved.odb' > $(MACRO_BAD)/move.tcl
	@$(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit $(MACRO_BAD)/move.tcl > $(MACRO_BAD)/move.log 2>&1 && \
	  test -f $(MACRO_BAD)/scu_bank_moved.odb && grep "^moved " $(MACRO_BAD)/move.log || \
	  { tail -5 $(MACRO_BAD)/move.log; echo "FAIL check-macros-eco-bad: no moved copy of $(MACRO_BANK_ECO)"; exit 1; }
	@$(call macro_places,scu_bank,4,$(MACRO_BANK_START),$(MACRO_BAD)/scu_bank_moved.odb,$(MACRO_BAD)/macros.txt)
	@moved="$$(sed -n 's/^moved /  moved       /p' $(MACRO_BAD)/move.log)"; \
	  grep -qF -x "$$moved" $(MACRO_BAD)/macros.txt && grep -q "^FAIL macro_places scu_bank: .* [1-9][0-9]* moved," $(MACRO_BAD)/macros.txt || \
	    { echo "FAIL check-macros-eco-bad: the moved SRAM was not caught"; exit 1; }; \
	  echo "PASS check-macros-eco-bad: an SRAM moved 1 um east fails"
