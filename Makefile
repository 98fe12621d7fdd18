SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 8
SIGNOFF_THREADS ?= 4
SIGNOFF ?= signoff
LEVELS := scu_bank scu

.PHONY: all ci ci-function ci-flow ci-early ci-check bench model signoff signoff-runs clean

all: scu_bank-final scu_bank-views scu-final

include flow/scu_bank.mk
include flow/scu.mk
include flow/checks.mk
include flow/kit_update.mk
include flow/kit_eco.mk
include flow/eco_logic.mk
include flow/handoff.mk
include formal/formal.mk
-include model/model.mk

# checks run on every landing
ci: ci-function ci-flow ci-early ci-check

ci-function:
	@mkdir -p build/ci
	$(SIGNOFF) run signoff/scu_bank.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/scu_bank
	$(SIGNOFF) run signoff/scu.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/scu

ci-flow: build/scu_bank/stitch.odb build/scu/synth.v

ci-early: build/scu_bank/stitch.odb build/scu/synth.v
	$(SIGNOFF) run signoff/scu_bank.toml -j $(THREADS) --early build/scu_bank/stitch.odb --out build/ci/scu_bank.early
	$(SIGNOFF) run signoff/scu.toml -j $(THREADS) --early build/scu/synth.v --out build/ci/scu.early

ci-check: build/scu_bank/stitch.odb
	$(MAKE) scu_bank-check SCU_BANK_CHECKED=build/scu_bank/stitch.odb
	$(MAKE) scu_bank-flowcheck SCU_BANK_FLOW_CHECKED=build/scu_bank/stitch.odb

bench:
	$(SIGNOFF) run signoff/scu_bank.toml -j $(THREADS) --only design,bench --out build/bench/scu_bank
	$(SIGNOFF) run signoff/scu.toml -j $(THREADS) --only design,bench --out build/bench/scu

# Both levels from a clean checkout to GDS, then the kit-update ECO of
# both, the whole sign-off of all four, partition before top, and the
# project's own checks on the signed-off design and on its ECO. Every step
# runs, and the target fails if any of them failed. The top and the
# partition's ECO are built side by side, and the signed-off design and its
# ECO are judged side by side, four threads each.
signoff:
	$(MAKE) scu_bank-final scu_bank-views
	$(MAKE) -j2 scu-final scu_bank-kit-views
	$(MAKE) kit-eco
	$(MAKE) signoff-runs

signoff-runs:
	@mkdir -p build/signoff; status=0; \
	signoff_pair() { pair=0; for name in "$$@"; do \
	  $(SIGNOFF) run signoff/$$name.toml -j $(SIGNOFF_THREADS) --out build/signoff/$$name > build/signoff/$$name.log 2>&1 || pair=1; \
	  echo "$$name: $$(tail -1 build/signoff/$$name.log)"; done; return $$pair; }; \
	signoff_pair scu_bank scu & first=$$!; \
	signoff_pair scu_bank_eco scu_eco & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	exit $$status

clean:
	rm -rf build/*
