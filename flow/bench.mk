# crossing tests at the 120 MHz grade
# BENCH_GRADE_FLAGS passes --period or --design to the script.
BENCH_GRADE_WORK ?= $(BUILD)/bench_120
BENCH_GRADE_JOBS ?= 2
BENCH_GRADE_FLAGS ?=

.PHONY: bench-120

bench-120:
	BENCH_GRADE_WORK=$(BENCH_GRADE_WORK) BENCH_GRADE_JOBS=$(BENCH_GRADE_JOBS) python3 scripts/bench_grade.py $(BENCH_GRADE_FLAGS)
