MODEL_DIR := build/model
MODEL_NAMES := scu_messages scu_subbank
MODEL_THREADS := 4

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).log)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run past five minutes fails, and rumur counts a cover that was never hit as an error
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout 300 $< > $@.run 2>&1 || (tail -40 $@.run; exit 1)
	grep -q "No error found" $@.run
	mv $@.run $@
	grep -E "states, .* rules fired" $@
