MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 2

# the message model ends in a drained state with a rule of its own, and the
# pipeline model steps every cycle, so only the first can use stuck detection
MODEL_CHECK_ulu_messages := --deadlock-detection stuck
MODEL_CHECK_ulu_pipeline := --deadlock-detection off
MODEL_CHECK_ulu_sequence := --deadlock-detection off

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(MODEL_CHECK_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

model: $(MODEL_BUILD)/ulu_messages $(MODEL_BUILD)/ulu_pipeline $(MODEL_BUILD)/ulu_sequence
	$(MODEL_BUILD)/ulu_pipeline > $(MODEL_BUILD)/ulu_pipeline.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/ulu_pipeline.log; exit 1; }
	tail -n 6 $(MODEL_BUILD)/ulu_pipeline.log
	$(MODEL_BUILD)/ulu_messages > $(MODEL_BUILD)/ulu_messages.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/ulu_messages.log; exit 1; }
	tail -n 6 $(MODEL_BUILD)/ulu_messages.log
	$(MODEL_BUILD)/ulu_sequence > $(MODEL_BUILD)/ulu_sequence.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/ulu_sequence.log; exit 1; }
	tail -n 6 $(MODEL_BUILD)/ulu_sequence.log
