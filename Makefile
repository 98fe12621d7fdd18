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
# both, the whole sign-off of all four, each level's partition before its
# top, and the project's own checks on the signed-off design and on its ECO.
# Every sign-off runs, and the target fails if any sign-off or check
# failed. Each sign-off starts as soon as what it judges is built: the
# partition's while the top and the partition's ECO are built, the top's and
# the partition ECO's while the top's ECO is built.
SIGNOFF_NAMES := scu_bank scu scu_bank_eco scu_eco
# The sign-offs of make signoff write their figures into runs/signoff.csv,
# which is committed with the run's record. SIGNOFF_RECORD= compares them
# with the committed figures instead.
SIGNOFF_RECORD ?= --record
.PHONY: $(addprefix signoff-,$(SIGNOFF_NAMES)) signoff-verdict signoff-scu-checks

signoff:
	$(MAKE) scu_bank-final scu_bank-views
	$(MAKE) -j3 scu-final scu_bank-kit-views eco-synth signoff-scu_bank
	$(MAKE) -j3 scu-kit-eco signoff-scu-checks signoff-scu_bank_eco
	$(MAKE) signoff-scu_eco
	$(MAKE) signoff-verdict

# The own checks of the signed-off design run as soon as the top's sign-off
# ends, beside the kit-update ECO. The verdict reads them again.
signoff-scu-checks: signoff-scu
	-$(MAKE) -k checks

# one sign-off; its exit status is kept for the verdict
signoff-scu_bank: scu_bank-final scu_bank-views
signoff-scu: scu-final
signoff-scu_bank_eco: scu_bank-kit-eco scu_bank-kit-views eco-synth $(KIT_BANNED_LIBS) signoff/scu_bank_eco.except.toml
signoff-scu_eco: scu-kit-eco eco-synth $(KIT_BANNED_LIBS) signoff/scu_eco.except.toml
$(addprefix signoff-,$(SIGNOFF_NAMES)):
	@mkdir -p build/signoff; name=$(@:signoff-%=%); \
	  $(SIGNOFF) run signoff/$$name.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/$$name > build/signoff/$$name.log 2>&1; \
	  echo $$? > build/signoff/$$name.status; echo "$$name: $$(tail -1 build/signoff/$$name.log)"

# the own checks on both, then every sign-off's verdict
signoff-verdict:
	@status=0; \
	  $(MAKE) -k checks || status=1; \
	  $(MAKE) -k checks-eco || status=1; \
	  for name in $(SIGNOFF_NAMES); do \
	    echo "$$name: $$(tail -1 build/signoff/$$name.log 2>/dev/null || echo 'no sign-off log')"; \
	    test "$$(cat build/signoff/$$name.status 2>/dev/null)" = 0 || status=1; \
	  done; \
	  exit $$status

# all four sign-offs on what is built, partitions first
signoff-runs:
	$(MAKE) -j2 signoff-scu_bank signoff-scu_bank_eco
	$(MAKE) -j2 signoff-scu signoff-scu_eco
	$(MAKE) signoff-verdict

clean:
	rm -rf build/*
