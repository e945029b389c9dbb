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

# Largest wait of a marked entry found in the responder run, in ready cycles
WAIT_FOUND := 10

# The cut of the pipeline model: one endpoint, one sequence number
CUT := -e 's/^  ENDPOINTS   : 2;/  ENDPOINTS   : 1;/' -e 's/^  SEQ_MOD     : 2;/  SEQ_MOD     : 1;/'

.PHONY: model message garbled garbled_early_free pipeline responder responder_tight \
        responder_live tool

model: message garbled garbled_early_free pipeline responder responder_tight responder_live

tool:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(BUILD):
	mkdir -p $(BUILD)

# Every run but the two failure runs must end with "No error found".
# Every edited copy is checked for the number of lines changed.
message: tool | $(BUILD)
	$(RUMUR) --output $(BUILD)/message.c $(MODEL_DIR)/ecs_message.m
	$(CC) $(CFLAGS) -o $(BUILD)/message $(BUILD)/message.c
	$(LIMIT) $(BUILD)/message > $(BUILD)/message.log 2>&1; echo "exit $$?" >> $(BUILD)/message.log
	grep -q "No error found" $(BUILD)/message.log
	grep -q "^exit 0$$" $(BUILD)/message.log
	grep "states, " $(BUILD)/message.log

garbled: tool | $(BUILD)
	sed 's/^  GARBLED_FIELDS : false;/  GARBLED_FIELDS : true;/' \
	    $(MODEL_DIR)/ecs_message.m > $(BUILD)/garbled.m
	test $$(grep -c "^  GARBLED_FIELDS : true;" $(BUILD)/garbled.m) = 1
	$(RUMUR) --output $(BUILD)/garbled.c $(BUILD)/garbled.m
	$(CC) $(CFLAGS) -o $(BUILD)/garbled $(BUILD)/garbled.c
	$(LIMIT) $(BUILD)/garbled > $(BUILD)/garbled.log 2>&1; echo "exit $$?" >> $(BUILD)/garbled.log
	grep -q "No error found" $(BUILD)/garbled.log
	grep -q "^exit 0$$" $(BUILD)/garbled.log
	grep "states, " $(BUILD)/garbled.log

# The link layer frees the tag on a bad-CRC response too. The run passes
# only if the lost read is found.
garbled_early_free: tool | $(BUILD)
	sed -e 's/^  GARBLED_FIELDS : false;/  GARBLED_FIELDS : true;/' \
	    -e 's/^  EARLY_FREE     : false;/  EARLY_FREE     : true;/' \
	    $(MODEL_DIR)/ecs_message.m > $(BUILD)/garbled_early_free.m
	test $$(grep -c -E "^  (GARBLED_FIELDS|EARLY_FREE) +: true;" $(BUILD)/garbled_early_free.m) = 2
	$(RUMUR) --output $(BUILD)/garbled_early_free.c $(BUILD)/garbled_early_free.m
	$(CC) $(CFLAGS) -o $(BUILD)/garbled_early_free $(BUILD)/garbled_early_free.c
	$(LIMIT) $(BUILD)/garbled_early_free > $(BUILD)/garbled_early_free.log 2>&1; \
	    echo "exit $$?" >> $(BUILD)/garbled_early_free.log
	grep -q "Assertion failed: .*allocation overwrites a live entry" $(BUILD)/garbled_early_free.log
	grep -q "^exit 1$$" $(BUILD)/garbled_early_free.log

pipeline: tool | $(BUILD)
	sed '/^liveness/,$$d' $(MODEL_DIR)/ecs_pipeline.m > $(BUILD)/pipeline.m
	grep -q "^invariant" $(BUILD)/pipeline.m
	$(RUMUR) --bound $(PIPE_BOUND) --output $(BUILD)/pipeline.c $(BUILD)/pipeline.m
	$(CC) $(CFLAGS) -o $(BUILD)/pipeline $(BUILD)/pipeline.c
	$(LIMIT) $(BUILD)/pipeline > $(BUILD)/pipeline.log 2>&1; echo "exit $$?" >> $(BUILD)/pipeline.log
	grep -q "No error found" $(BUILD)/pipeline.log
	grep -q "^exit 0$$" $(BUILD)/pipeline.log
	grep "states, " $(BUILD)/pipeline.log

# Full search of the cut with strays at full rate and marks from FENCE only.
# The wait bound is one above the largest wait found.
RESPONDER := $(CUT) -e 's/^  STRAYS      : false;/  STRAYS      : true;/' \
             -e 's/^  TICKS       : true;/  TICKS       : false;/'

responder: tool | $(BUILD)
	sed $(RESPONDER) -e 's/^  WAIT_LIMIT  : 0;/  WAIT_LIMIT  : $(shell expr $(WAIT_FOUND) + 1);/' \
	    $(MODEL_DIR)/ecs_pipeline.m | sed '/^liveness/,$$d' > $(BUILD)/responder.m
	test $$(grep -c -E "^  (ENDPOINTS   : 1|SEQ_MOD     : 1|STRAYS      : true|TICKS       : false|WAIT_LIMIT  : [1-9][0-9]*);" $(BUILD)/responder.m) = 5
	$(RUMUR) --output $(BUILD)/responder.c $(BUILD)/responder.m
	$(CC) $(CFLAGS) -o $(BUILD)/responder $(BUILD)/responder.c
	$(LIMIT) $(BUILD)/responder > $(BUILD)/responder.log 2>&1; echo "exit $$?" >> $(BUILD)/responder.log
	grep -q "No error found" $(BUILD)/responder.log
	grep -q "^exit 0$$" $(BUILD)/responder.log
	grep "states, " $(BUILD)/responder.log

# The same cut with the bound at the largest wait found must fail.
responder_tight: tool | $(BUILD)
	sed $(RESPONDER) -e 's/^  WAIT_LIMIT  : 0;/  WAIT_LIMIT  : $(WAIT_FOUND);/' \
	    $(MODEL_DIR)/ecs_pipeline.m | sed '/^liveness/,$$d' > $(BUILD)/responder_tight.m
	test $$(grep -c -E "^  (ENDPOINTS   : 1|SEQ_MOD     : 1|STRAYS      : true|TICKS       : false|WAIT_LIMIT  : [1-9][0-9]*);" $(BUILD)/responder_tight.m) = 5
	$(RUMUR) --output $(BUILD)/responder_tight.c $(BUILD)/responder_tight.m
	$(CC) $(CFLAGS) -o $(BUILD)/responder_tight $(BUILD)/responder_tight.c
	$(LIMIT) $(BUILD)/responder_tight > $(BUILD)/responder_tight.log 2>&1; \
	    echo "exit $$?" >> $(BUILD)/responder_tight.log
	grep -q 'invariant "a marked entry is answered in time" failed' $(BUILD)/responder_tight.log
	grep -q "^exit 1$$" $(BUILD)/responder_tight.log

# Full search of the cut with epoch ticks and the liveness property
responder_live: tool | $(BUILD)
	sed $(CUT) $(MODEL_DIR)/ecs_pipeline.m > $(BUILD)/responder_live.m
	test $$(grep -c -E "^  (ENDPOINTS   : 1|SEQ_MOD     : 1);|^liveness" $(BUILD)/responder_live.m) = 3
	$(RUMUR) --output $(BUILD)/responder_live.c $(BUILD)/responder_live.m
	$(CC) $(CFLAGS) -o $(BUILD)/responder_live $(BUILD)/responder_live.c
	$(LIMIT) $(BUILD)/responder_live > $(BUILD)/responder_live.log 2>&1; \
	    echo "exit $$?" >> $(BUILD)/responder_live.log
	grep -q "No error found" $(BUILD)/responder_live.log
	grep -q "liveness" $(BUILD)/responder_live.log
	grep -q "^exit 0$$" $(BUILD)/responder_live.log
	grep "states, " $(BUILD)/responder_live.log
