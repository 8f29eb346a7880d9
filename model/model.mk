MODEL_DIR := build/model
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11
MODEL_THREADS := 4
MODELS := fe_messages fe_bank_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.exe: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the log is kept only when the model passes, so a failing model runs again
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.exe
	timeout 300 $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E 'No error found|states, .* rules fired in' $@
