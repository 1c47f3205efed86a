# Protocol models, checked with rumur outside CI

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16 -pthread
RUMUR ?= rumur

# run_model: name, model, sed script for the copy, deadlock mode, check that
# must fail (empty when the run must pass). A fault run uses one thread, so
# that its search order, and with it the first check to fail, is fixed.
define run_model
	@mkdir -p $(MODEL_DIR)
	@sed -e '$(3)' model/$(2).m > $(MODEL_DIR)/$(1).m
	@$(RUMUR) --quiet --threads $(if $(5),1,$(MODEL_THREADS)) --deadlock-detection $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c
	@if timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) --colour off > $(MODEL_DIR)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	summary=$$(grep -A2 "State Space Explored" $(MODEL_DIR)/$(1).log | tail -1 | sed 's/^\s*//'); \
	if [ $$status -eq 124 ]; then \
		echo "$(1): FAILED, ran past $(MODEL_SECONDS) s"; exit 1; \
	elif [ -z "$(5)" ] && [ $$status -eq 0 ]; then \
		echo "$(1): passed, $$summary"; \
	elif [ -n "$(5)" ] && [ $$status -eq 1 ] && grep -q "$(5)" $(MODEL_DIR)/$(1).log; then \
		echo "$(1): failed as planted ($(5)), $$summary"; \
	else \
		grep -B2 -A2 "error trace for the error" $(MODEL_DIR)/$(1).log | tail -3; \
		echo "$(1): FAILED (exit $$status), see $(MODEL_DIR)/$(1).log"; exit 1; \
	fi
endef

fault = s/^  FAULT: 0;/  FAULT: $(1);/
backpressure = s/^  BACKPRESSURE: false;/  BACKPRESSURE: true;/

.PHONY: model model-faults model-rumur

model-rumur:
	@command -v $(RUMUR) >/dev/null || { echo "make model needs rumur (Debian package rumur)"; exit 1; }

# spine_order ends with its traffic, so a state without a next rule is a
# deadlock there. lane_ring runs forever and checks progress itself.
model: model-rumur
	$(call run_model,spine_order,spine_order,,stuck,)
	$(call run_model,lane_ring,lane_ring,,off,)
	$(call run_model,lane_ring_backpressure,lane_ring,$(backpressure),off,)

# Every check is seen to fail once on a planted fault
model-faults: model-rumur
	$(call run_model,spine_fault1,spine_order,$(call fault,1),stuck,message out of order)
	$(call run_model,spine_fault2,spine_order,$(call fault,2),stuck,message saw two versions of an entry)
	$(call run_model,spine_fault3,spine_order,$(call fault,3),stuck,record saw half of a new entry)
	$(call run_model,spine_fault4,spine_order,$(call fault,4),stuck,stream 0 message after the config message saw the old entry)
	$(call run_model,spine_fault5,spine_order,$(call fault,5),stuck,stream went back to the old entry)
	$(call run_model,spine_fault6,spine_order,$(call fault,6),stuck,ingress span credits above FIFO depth)
	$(call run_model,spine_fault7,spine_order,$(call fault,7),stuck,deadlock)
	$(call run_model,ring_fault1,lane_ring,$(call fault,1);$(backpressure),off,writer and reader on one pair in one cycle)
	$(call run_model,ring_fault2,lane_ring,$(call fault,2),off,block read from the wrong ring position)
	$(call run_model,ring_fault3,lane_ring,$(call fault,3);$(backpressure),off,pointers out of ring order)
	$(call run_model,ring_fault4,lane_ring,$(call fault,4),off,text waits with text_ready high and nothing moves)
	$(call run_model,ring_fault5,lane_ring,$(call fault,5);$(backpressure),off,cut queue overflow)
	$(call run_model,ring_fault6,lane_ring,$(call fault,6);$(backpressure),off,hold queue overflow)
	$(call run_model,ring_fault7,lane_ring,$(call fault,7),off,text waits with text_ready high and nothing moves)
	$(call run_model,ring_fault8,lane_ring,$(call fault,8);$(backpressure),off,beat out of order)
