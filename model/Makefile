# ----------------------------------------------------------------------
# Makefile  Build and run the protocol models
# ----------------------------------------------------------------------

MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD     := $(abspath $(MODEL_DIR)/../build/model)
THREADS   := 4
CC        := cc
CFLAGS    := -O2 -mcx16 -pthread
RUMUR     := rumur --threads $(THREADS) --deadlock-detection off
LIMIT     := timeout 300
# Liveness is not checked in a bounded search, so it is left out of this run.
PIPE_BOUND := 12

.PHONY: model message pipeline garbled tool

model: message pipeline garbled

tool:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(BUILD):
	mkdir -p $(BUILD)

# Every run must end with "No error found", otherwise the target fails.
message: tool | $(BUILD)
	$(RUMUR) --output $(BUILD)/message.c $(MODEL_DIR)/ecs_message.m
	$(CC) $(CFLAGS) -o $(BUILD)/message $(BUILD)/message.c
	$(LIMIT) $(BUILD)/message > $(BUILD)/message.log 2>&1; echo "exit $$?" >> $(BUILD)/message.log
	grep -q "No error found" $(BUILD)/message.log
	grep -q "^exit 0$$" $(BUILD)/message.log
	grep "states, " $(BUILD)/message.log

pipeline: tool | $(BUILD)
	sed '/^liveness/,$$d' $(MODEL_DIR)/ecs_pipeline.m > $(BUILD)/pipeline.m
	grep -q "^invariant" $(BUILD)/pipeline.m
	$(RUMUR) --bound $(PIPE_BOUND) --output $(BUILD)/pipeline.c $(BUILD)/pipeline.m
	$(CC) $(CFLAGS) -o $(BUILD)/pipeline $(BUILD)/pipeline.c
	$(LIMIT) $(BUILD)/pipeline > $(BUILD)/pipeline.log 2>&1; echo "exit $$?" >> $(BUILD)/pipeline.log
	grep -q "No error found" $(BUILD)/pipeline.log
	grep -q "^exit 0$$" $(BUILD)/pipeline.log
	grep "states, " $(BUILD)/pipeline.log

# Known violation: a discarded bad-CRC response frees its tag at the link
# layer while the entry stays live. The run passes only if it is found.
garbled: tool | $(BUILD)
	sed 's/^  GARBLED_FIELDS : false;/  GARBLED_FIELDS : true;/' $(MODEL_DIR)/ecs_message.m > $(BUILD)/garbled.m
	grep -q "GARBLED_FIELDS : true" $(BUILD)/garbled.m
	$(RUMUR) --output $(BUILD)/garbled.c $(BUILD)/garbled.m
	$(CC) $(CFLAGS) -o $(BUILD)/garbled $(BUILD)/garbled.c
	$(LIMIT) $(BUILD)/garbled > $(BUILD)/garbled.trace 2>&1; echo "exit $$?" >> $(BUILD)/garbled.trace
	grep -q "allocation overwrites a live entry" $(BUILD)/garbled.trace
