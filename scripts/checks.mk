# Checks that CI runs on every landing (make test)

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

.PHONY: test test-lane-function test-top-function test-fourstate test-flow test-early test-layout

# The four independent groups run side by side. The layout group places the lane and then
# runs the early checks, which need the placed lane and its views.
test:
	$(MAKE) --no-print-directory -j 4 --output-sync=target test-lane-function test-top-function test-fourstate test-layout
	@echo "make test: every check passed"

# Sign-off's function checks on the sources of each level
test-lane-function:
	$(SIGNOFF) run signoff/jtx_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CI_OUT)/jtx_lane.function

test-top-function:
	$(SIGNOFF) run signoff/jtx_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/jtx_top.function

# No control output unknown after reset
test-fourstate:
	$(MAKE) --no-print-directory fourstate

# The lane through placement with its constraint, log and floorplan checks, and the check's reject test
test-flow:
	$(MAKE) --no-print-directory ci-flow

# Constraints and taps before routing, on the lane's placed database and the top's netlist.
# The top's early run reads the lane's views, which CI writes from the lane that ci-flow placed;
# the same placement settings keep that placement's stamp.
test-early:
	$(MAKE) --no-print-directory top-synth lane-views VIEW_STAGE=place GPL_TIMING_DRIVEN=0
	$(SIGNOFF) run signoff/jtx_lane.toml --early $(BUILD)/jtx_lane/place.odb -j 4 --out $(CI_OUT)/jtx_lane.early
	$(SIGNOFF) run signoff/jtx_top.toml --early $(BUILD)/jtx_top/synth.v -j 4 --out $(CI_OUT)/jtx_top.early

test-layout:
	$(MAKE) --no-print-directory test-flow
	$(MAKE) --no-print-directory test-early

# Layout pictures for the documents (generated; committed with this generator)
.PHONY: images
images: doc/images/jtx_lane_place.png doc/images/jtx_top_place.png doc/images/jtx_lane_route.png \
        doc/images/jtx_top_route.png

# The routed lane, drawn by the flow's image target from the final stage's input (FINAL_FROM: the
# patch stage's database for the lane)
doc/images/jtx_lane_route.png: lane-image
	@mkdir -p doc/images
	cp $(BUILD)/jtx_lane/images/jtx_lane_route.png $@

doc/images/jtx_top_route.png: top-image
	@mkdir -p doc/images
	cp $(BUILD)/jtx_top/images/jtx_top_route.png $@

doc/images/%_place.png: $(BUILD)/%/place.odb scripts/layout_dump.tcl scripts/layout_image.py
	@mkdir -p $(BUILD)/image doc/images
	IMAGE_ODB=$< IMAGE_TSV=$(BUILD)/image/$*.tsv openroad -no_init -no_splash -exit scripts/layout_dump.tcl > $(BUILD)/image/$*.log 2>&1
	python3 scripts/layout_image.py $(BUILD)/image/$*.tsv $@

# Every level from a clean checkout to GDS, then sign-off and the project's own checks.
# It takes hours, so it runs outside CI. Each step runs even when one before it fails,
# and the target fails where any of them failed. The flow runs at 12 threads, the count
# at which the recorded routes were made (lane-5 and its ECO stage, top-b15), since
# placement, repair and routing depend on it. The sign-off command runs 8 jobs, which
# keeps the top's DRC within memory.
SIGNOFF_CORES := 12
SIGNOFF_JOBS := 8

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_CORES) lane-final lane-views || status=1; \
	$(SIGNOFF) run signoff/jtx_lane.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_CORES) top-final top-views || status=1; \
	$(SIGNOFF) run signoff/jtx_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -k measure scan-shift fourstate || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed"; exit 1; fi; \
	echo "make signoff: every step passed"
