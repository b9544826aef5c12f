# crossing tests at the 120 MHz grade
# BENCH_GRADE_FLAGS passes --period or --design to the script.
BENCH_GRADE_WORK ?= $(BUILD)/bench_120
BENCH_GRADE_JOBS ?= 2
BENCH_GRADE_FLAGS ?=

.PHONY: bench-120

bench-120:
	BENCH_GRADE_WORK=$(BENCH_GRADE_WORK) BENCH_GRADE_JOBS=$(BENCH_GRADE_JOBS) python3 scripts/bench_grade.py $(BENCH_GRADE_FLAGS)

# status snapshot under core resets, on the base RTL and on the Doppler revision's
.PHONY: bench-status eco-bench-status

bench-status:
	BENCH_STATUS_WORK=$(BUILD)/bench_status scripts/bench_status.sh design.json

eco-bench-status: eco-source
	BENCH_STATUS_WORK=$(ECO_BUILD)/bench_status scripts/bench_status.sh $(ECO_SOURCE)/design.json

checks: bench-status
eco-checks: eco-bench-status
