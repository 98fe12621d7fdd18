SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 8
SIGNOFF ?= signoff
LEVELS := scu_bank scu

.PHONY: all ci ci-function ci-flow ci-early ci-check bench model signoff signoff-runs clean

all: scu_bank-final scu_bank-views scu-final

include flow/scu_bank.mk
include flow/scu.mk
include flow/checks.mk
include flow/kit_update.mk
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

# Both levels from a clean checkout to GDS, the whole sign-off at each
# level, partition first, and the project's own checks. Every step runs,
# and the target fails if any of them failed.
signoff:
	$(MAKE) scu_bank-final scu_bank-views
	$(MAKE) scu-final
	$(MAKE) signoff-runs

signoff-runs:
	@status=0; \
	$(SIGNOFF) run signoff/scu_bank.toml -j $(THREADS) --out build/signoff/scu_bank || status=1; \
	$(SIGNOFF) run signoff/scu.toml -j $(THREADS) --out build/signoff/scu || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
