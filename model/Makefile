BUILD ?= ../build/model
THREADS ?= 2
MODELS := frame_protocol frame_pipeline crossing_gate

RUMUR_FLAGS := --threads $(THREADS) --pack-state off
CFLAGS := -O2 -mcx16

.PHONY: model clean $(MODELS)

model: $(MODELS)

$(MODELS): %: $(BUILD)/%
	timeout 300 $(BUILD)/$@ > $(BUILD)/$@.txt; status=$$?; \
	tail -n 4 $(BUILD)/$@.txt; \
	if [ $$status -ne 0 ]; then grep -m 3 -A 2 "error trace for\|violated" $(BUILD)/$@.txt; echo "$@: FAILED"; exit 1; fi; \
	echo "$@: passed"

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
