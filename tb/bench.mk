# Testbench vectors and Verilator runs, included by the top Makefile

PYTHON    ?= python3
VERILATOR ?= verilator
BENCH_DIR := $(BUILD)/bench
BENCH_JOBS ?= 4

MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v

.PHONY: cases bench-lane

# Vectors
cases:
	$(PYTHON) model/gen_lane_cases.py --out tests/cases
	$(PYTHON) model/gen_top_cases.py --out tests/cases

# Lane bench
LANE_RTL   ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/jtx_lane.json'))['files']))")
LANE_BENCH := $(BENCH_DIR)/lane
LANE_ARGS  ?=

bench-lane:
	mkdir -p $(LANE_BENCH)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
		--top-module jtx_lane_tb --Mdir $(LANE_BENCH)/obj -o jtx_lane_tb \
		$(MACRO_MODELS) $(LANE_RTL) tb/jtx_lane_tb.sv > $(LANE_BENCH)/build.log 2>&1 \
		|| { tail -30 $(LANE_BENCH)/build.log; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); \
		start=$$(date +%s%N); \
		$(LANE_BENCH)/obj/jtx_lane_tb $$plusargs $(LANE_ARGS) +verilator+quiet +period_ns=0.941 > $(LANE_BENCH)/$$name.log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(LANE_BENCH)/$$name.log | tail -1); \
		printf '%-28s %-11s %6d ms  %s\n' "$$plusargs" "$$verdict" $$milliseconds \
			"$$(grep -h '^FIGURE text' $(LANE_BENCH)/$$name.log)"; \
		grep -h '^ERROR' $(LANE_BENCH)/$$name.log | head -3; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < <($(PYTHON) model/gen_lane_cases.py --plusargs); \
	exit $$failed

# Top bench
TOP_RTL   ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/jtx_top.json'))['files']))")
TOP_BENCH := $(BUILD)/benchtop
TOP_ARGS  ?=

.PHONY: bench-top fourstate

bench-top:
	mkdir -p $(TOP_BENCH)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
		--top-module jtx_top_tb --Mdir $(TOP_BENCH)/obj -o jtx_top_tb \
		$(MACRO_MODELS) $(TOP_RTL) tb/jtx_top_tb.sv > $(TOP_BENCH)/build.log 2>&1 \
		|| { tail -30 $(TOP_BENCH)/build.log; exit 1; }
	@failed=0; \
	total=$$(date +%s%N); \
	while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); \
		start=$$(date +%s%N); \
		$(TOP_BENCH)/obj/jtx_top_tb $$plusargs $(TOP_ARGS) +verilator+quiet +period_ns=0.941 > $(TOP_BENCH)/$$name.log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		verdict=$$(grep -v '^- \|^FIGURE' $(TOP_BENCH)/$$name.log | tail -1); \
		[ "$$verdict" = "BENCH PASS" ] || verdict="BENCH FAIL"; \
		printf '%-28s %-11s %6d ms  %s\n' "$$plusargs" "$$verdict" $$milliseconds \
			"$$(grep -h '^FIGURE egress' $(TOP_BENCH)/$$name.log)"; \
		grep -h '^ERROR' $(TOP_BENCH)/$$name.log | head -3; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < <($(PYTHON) model/gen_top_cases.py --plusargs); \
	echo "all runs $$(( ($$(date +%s%N) - total) / 1000000 )) ms"; \
	exit $$failed

# Four-state reset check
fourstate:
	tests/fourstate/run.sh
