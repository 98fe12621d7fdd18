KIT_UPDATE ?= build/kit_update
KIT_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

.PHONY: FORCE kit-update kit-update-check kit-update-check-bad check-banned check-banned-bad

# updated views, redone when the kit files or the script change in content
$(KIT_UPDATE)/kit_update.sha: FORCE
	@mkdir -p $(@D) && inputs=$$($(PYTHON) scripts/kit_update.py --kit $(KIT_DIR) --inputs) && \
	  sha256sum $$inputs scripts/kit_update.py > $@.new && \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The banned cells' Liberty lets the ECOs' sign-off read the start
# databases; no stage of the flow reads it.
KIT_UPDATE_VIEWS := $(KIT_UPDATE)/rcx_patterns.rules $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/banned.txt
KIT_BANNED_LIBS := $(foreach corner,SS TT FF,$(KIT_UPDATE)/banned/banned_$(corner).lib.gz)
$(KIT_UPDATE_VIEWS) $(KIT_BANNED_LIBS) &: $(KIT_UPDATE)/kit_update.sha
	$(PYTHON) scripts/kit_update.py --kit $(KIT_DIR) --out $(KIT_UPDATE) > $(KIT_UPDATE)/kit_update.log 2>&1 || \
	  { tail -20 $(KIT_UPDATE)/kit_update.log; exit 1; }
	@grep -E "^(banned|PASS)" $(KIT_UPDATE)/kit_update.log
kit-update: $(KIT_UPDATE_VIEWS) $(KIT_BANNED_LIBS)

# per-layer comparison with the kit
kit-update-check: $(KIT_UPDATE_VIEWS)
	@set -o pipefail; $(PYTHON) scripts/kit_update_check.py --kit $(KIT_DIR) --updated $(KIT_UPDATE) | tee $(KIT_UPDATE)/check.txt

# Each broken copy must fail for its own layer: the rules with M5 raised by
# another 2%, and the estimates with the M3 resistance changed.
kit-update-check-bad: $(KIT_UPDATE_VIEWS)
	@mkdir -p $(KIT_UPDATE)/bad
	awk '/^Metal /{layer = $$2; kind = $$3} layer == 5 && kind != "RESOVER" && NF == 4 && $$1 ~ /^[0-9]/ {$$2 *= 1.02; $$3 *= 1.02} {print}' \
	  $(KIT_UPDATE)/rcx_patterns.rules > $(KIT_UPDATE)/bad/rcx_m5.rules
	@! cmp -s $(KIT_UPDATE)/rcx_patterns.rules $(KIT_UPDATE)/bad/rcx_m5.rules
	@$(PYTHON) scripts/kit_update_check.py --kit $(KIT_DIR) --updated $(KIT_UPDATE) --rules $(KIT_UPDATE)/bad/rcx_m5.rules \
	  > $(KIT_UPDATE)/bad/rcx_m5.txt 2>&1 || true
	@grep -E "^(layer|M[3-6] |FAIL|PASS)" $(KIT_UPDATE)/bad/rcx_m5.txt
	@grep -q "^FAIL kit_update_check: 1 failed, M5 capacitance wrong on [0-9]* values from line [0-9]* (x1.08" $(KIT_UPDATE)/bad/rcx_m5.txt || \
	  { echo "FAIL kit-update-check-bad: the rules with M5 at x1.0812 were not caught"; exit 1; }
	sed -E 's/^(set_layer_rc -layer M3 -resistance )\S+/\14.0E-02/' $(KIT_UPDATE)/setRC.tcl > $(KIT_UPDATE)/bad/setRC_m3.tcl
	@! cmp -s $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/bad/setRC_m3.tcl
	@$(PYTHON) scripts/kit_update_check.py --kit $(KIT_DIR) --updated $(KIT_UPDATE) --estimates $(KIT_UPDATE)/bad/setRC_m3.tcl \
	  > $(KIT_UPDATE)/bad/setRC_m3.txt 2>&1 || true
	@grep -E "^(layer|M[2-4] |FAIL|PASS)" $(KIT_UPDATE)/bad/setRC_m3.txt
	@grep -q "^FAIL kit_update_check: 1 failed, M3 set_layer_rc resistance changed" $(KIT_UPDATE)/bad/setRC_m3.txt || \
	  { echo "FAIL kit-update-check-bad: the changed M3 resistance was not caught"; exit 1; }
	@echo "PASS kit-update-check-bad: M5 rules scaled x1.0812 and an M3 estimate with a new resistance both fail"

# banned cells in each level's netlist; at the top the partition is a black
# box and is checked at its own level
BANNED_BANK_NETLIST ?= build/scu_bank_eco/final.v
BANNED_TOP_NETLIST ?= build/scu_eco/final.v

check-banned: $(KIT_UPDATE)/banned.txt
	@status=0; \
	  $(PYTHON) scripts/banned_cells.py --level scu_bank --netlist $(BANNED_BANK_NETLIST) --banned $< || status=1; \
	  $(PYTHON) scripts/banned_cells.py --level scu --netlist $(BANNED_TOP_NETLIST) --banned $< || status=1; \
	  if [ $$status -ne 0 ]; then echo "FAIL check-banned"; exit 1; fi
	@echo "PASS check-banned"

# the signed-off partition with one xp33 inverter, one SLVT scan flop and one
# SLVT clock gate swapped in; the design has no latch to swap
BANNED_BAD_NETLIST ?= build/scu_bank/final.v

check-banned-bad: $(KIT_UPDATE)/banned.txt
	@mkdir -p $(KIT_UPDATE)/bad
	sed -E -e '0,/^ INVx1_ASAP7_75t_L /s// INVxp33_ASAP7_75t_L /' -e '0,/^ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_SL /' \
	  -e '0,/^ ICGx1_ASAP7_75t_L /s// ICGx1_ASAP7_75t_SL /' $(BANNED_BAD_NETLIST) > $(KIT_UPDATE)/bad/scu_bank_banned.v
	@test "$$(diff $(BANNED_BAD_NETLIST) $(KIT_UPDATE)/bad/scu_bank_banned.v | grep -c '^>')" -eq 3
	@$(PYTHON) scripts/banned_cells.py --level scu_bank --netlist $(KIT_UPDATE)/bad/scu_bank_banned.v --banned $< \
	  > $(KIT_UPDATE)/bad/banned_cells.txt 2>&1 || true
	@cat $(KIT_UPDATE)/bad/banned_cells.txt
	@grep -q "^FAIL banned_cells scu_bank: 3 banned instances (1 xp33, 1 SLVT flip-flop, 0 SLVT latch, 1 SLVT clock gate)" \
	  $(KIT_UPDATE)/bad/banned_cells.txt || { echo "FAIL check-banned-bad: the swapped cells were not caught"; exit 1; }
	@echo "PASS check-banned-bad: an xp33 inverter, an SLVT scan flop and an SLVT clock gate fail"

FORCE:
