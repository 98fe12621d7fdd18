ECO_LOGIC_SWAPS ?= build/kit_update/swap.txt
ECO_LOGIC_BANNED ?= build/kit_update/banned.txt
ECO_LOGIC_BAD ?= build/eco_logic/bad
PYTHON ?= python3

.PHONY: eco-synth check-eco-logic check-eco-logic-bad check-kit-swap-netlist-bad

# synthesized netlists with the kit-update replacements, named as the ECO
# names them, so that equivalence can be judged on the updated Liberty alone.
kit_swap_netlist = set -o pipefail; rm -f $@; \
  $(PYTHON) scripts/kit_swap_netlist.py --netlist $(1) --swaps $(ECO_LOGIC_SWAPS) \
    --banned $(ECO_LOGIC_BANNED) --out $@ | tail -1 && \
  banned=$$($(PYTHON) scripts/banned_cells.py --level $(2) --netlist $@ --banned $(ECO_LOGIC_BANNED)) || \
  { echo "$$banned"; rm -f $@; exit 1; }; echo "$$banned" | tail -1

build/scu_bank_eco/synth.v: build/scu_bank/synth.v $(ECO_LOGIC_SWAPS) $(ECO_LOGIC_BANNED) scripts/kit_swap_netlist.py
	@$(call kit_swap_netlist,$<,scu_bank)

build/scu_eco/synth.v: build/scu/synth.v $(ECO_LOGIC_SWAPS) $(ECO_LOGIC_BANNED) scripts/kit_swap_netlist.py
	@$(call kit_swap_netlist,$<,scu)

eco-synth: build/scu_bank_eco/synth.v build/scu_eco/synth.v

# instances kept across the kit-update ECO, by name and master
ECO_LOGIC_BANK_START ?= build/scu_bank/final.v
ECO_LOGIC_BANK ?= build/scu_bank_eco/final.v
ECO_LOGIC_TOP_START ?= build/scu/final.v
ECO_LOGIC_TOP ?= build/scu_eco/final.v

check-eco-logic: $(ECO_LOGIC_SWAPS)
	@status=0; \
	  $(PYTHON) scripts/eco_logic.py --level scu_bank --start $(ECO_LOGIC_BANK_START) --eco $(ECO_LOGIC_BANK) \
	    --swaps $(ECO_LOGIC_SWAPS) || status=1; \
	  $(PYTHON) scripts/eco_logic.py --level scu --start $(ECO_LOGIC_TOP_START) --eco $(ECO_LOGIC_TOP) \
	    --swaps $(ECO_LOGIC_SWAPS) || status=1; \
	  if [ $$status -ne 0 ]; then echo "FAIL check-eco-logic"; exit 1; fi
	@echo "PASS check-eco-logic"

# the partition ECO with one NAND2 turned into the NOR2 of the same drive and
# the first split helper deleted must fail for both.
check-eco-logic-bad: $(ECO_LOGIC_SWAPS)
	@mkdir -p $(ECO_LOGIC_BAD)
	sed -E '0,/^ NAND2(xp67|x1|x1p5|x2)_ASAP7_75t_/s// NOR2\1_ASAP7_75t_/' $(ECO_LOGIC_BANK) | \
	  awk '!done && / [^ ]+_kit_0 \(/ { skip = 1; done = 1 } skip { if (/\);$$/) skip = 0; next } { print }' \
	  > $(ECO_LOGIC_BAD)/scu_bank_eco.v
	@test "$$(diff $(ECO_LOGIC_BANK) $(ECO_LOGIC_BAD)/scu_bank_eco.v | grep -c '^>')" -eq 1 && \
	  test "$$(diff $(ECO_LOGIC_BANK) $(ECO_LOGIC_BAD)/scu_bank_eco.v | grep -c '^<.*_kit_0 (')" -eq 1 || \
	  { echo "FAIL check-eco-logic-bad: the broken copy is not one NOR2 and one helper less"; exit 1; }
	@$(PYTHON) scripts/eco_logic.py --level scu_bank --start $(ECO_LOGIC_BANK_START) --eco $(ECO_LOGIC_BAD)/scu_bank_eco.v \
	  --swaps $(ECO_LOGIC_SWAPS) > $(ECO_LOGIC_BAD)/eco_logic.txt 2>&1 || true
	@cat $(ECO_LOGIC_BAD)/eco_logic.txt
	@grep -q "^FAIL eco_logic scu_bank: 2 problems" $(ECO_LOGIC_BAD)/eco_logic.txt && \
	  grep -qE "^  .* now NOR2(xp67|x1|x1p5|x2)_ASAP7_75t_" $(ECO_LOGIC_BAD)/eco_logic.txt && \
	  grep -qE "^  .* its helper [^ ]+_kit_0 is missing" $(ECO_LOGIC_BAD)/eco_logic.txt || \
	  { echo "FAIL check-eco-logic-bad: the NOR2 and the missing helper were not both caught"; exit 1; }
	@echo "PASS check-eco-logic-bad: a NAND2 made a NOR2 and a deleted split helper both fail"

# the swap list without the NAND2xp33 line must leave the synthesized
# partition's NAND2xp33 cells without a replacement
check-kit-swap-netlist-bad: $(ECO_LOGIC_SWAPS)
	@mkdir -p $(ECO_LOGIC_BAD)
	grep -v '^swap NAND2xp33_ASAP7_75t_L ' $(ECO_LOGIC_SWAPS) > $(ECO_LOGIC_BAD)/swap.txt
	@rm -f $(ECO_LOGIC_BAD)/synth.v
	@$(PYTHON) scripts/kit_swap_netlist.py --netlist build/scu_bank/synth.v --swaps $(ECO_LOGIC_BAD)/swap.txt \
	  --banned $(ECO_LOGIC_BANNED) --out $(ECO_LOGIC_BAD)/synth.v > $(ECO_LOGIC_BAD)/kit_swap_netlist.txt 2>&1 || true
	@cat $(ECO_LOGIC_BAD)/kit_swap_netlist.txt
	@grep -q "^FAIL kit_swap_netlist: [0-9]* instances of banned cells have no replacement .*NAND2xp33_ASAP7_75t_L" \
	  $(ECO_LOGIC_BAD)/kit_swap_netlist.txt && test ! -e $(ECO_LOGIC_BAD)/synth.v || \
	  { echo "FAIL check-kit-swap-netlist-bad: the missing replacement was not caught"; exit 1; }
	@echo "PASS check-kit-swap-netlist-bad: banned NAND2xp33 cells without a replacement fail"

# Registers and outputs whose logic the ECOs' splits change, read by their
# sign-off as [frozen] except. The lists are committed with the run that
# wrote them.
FROZEN_EXCEPT := signoff/scu_bank_eco.except.toml signoff/scu_eco.except.toml
.PHONY: frozen-except frozen-except-bad

signoff/scu_bank_eco.except.toml: $(ECO_LOGIC_BANK) $(KIT_UPDATE_VIEWS) scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py --netlist $< --lib $(KIT_UPDATE)/lib --level scu_bank --out $@

signoff/scu_eco.except.toml: $(ECO_LOGIC_TOP) $(KIT_UPDATE_VIEWS) scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py --netlist $< --lib $(KIT_UPDATE)/lib --level scu --out $@

frozen-except: $(FROZEN_EXCEPT)

# the partition ECO with the output of its first split left open must fail
frozen-except-bad: $(KIT_UPDATE_VIEWS)
	@mkdir -p $(ECO_LOGIC_BAD)
	perl -0pe 'if (/ (\S+)_kit_0 \(/) { my $$name = quotemeta($$1); s/( $$name \((?:(?!\);).)*?\.Y\()[^)]*\)/$${1}frozen_except_open)/s }' \
	  $(ECO_LOGIC_BANK) > $(ECO_LOGIC_BAD)/scu_bank_eco_open.v
	@test "$$(diff $(ECO_LOGIC_BANK) $(ECO_LOGIC_BAD)/scu_bank_eco_open.v | grep -c '^>')" -eq 1 || \
	  { echo "FAIL frozen-except-bad: the broken copy does not have exactly one output left open"; exit 1; }
	@$(PYTHON) scripts/frozen_except.py --netlist $(ECO_LOGIC_BAD)/scu_bank_eco_open.v --lib $(KIT_UPDATE)/lib \
	  --level scu_bank --out $(ECO_LOGIC_BAD)/except_open.toml > $(ECO_LOGIC_BAD)/frozen_except.txt 2>&1 || true
	@cat $(ECO_LOGIC_BAD)/frozen_except.txt
	@grep -q "^FAIL frozen_except scu_bank: split .* reaches no register" $(ECO_LOGIC_BAD)/frozen_except.txt || \
	  { echo "FAIL frozen-except-bad: the open split output was not caught"; exit 1; }
	@echo "PASS frozen-except-bad: a split whose output is left open fails"
