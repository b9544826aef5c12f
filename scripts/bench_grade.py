#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

TESTS = ["ring", "reset_core", "reset_ring", "reset_both", "reset_sweep"]
CLOCK_GATE_MODEL = "scripts/power_clock_gate.v"
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_256x48_c2_bm_bist.v"]
COMPILE_SECONDS = 1800
# every run takes seconds, so this only stops a hung one
RUN_SECONDS = 120

HEADER = re.compile(r"test (\S+), seed (-?\d+), period ([0-9.]+) ns, ")

parser = argparse.ArgumentParser(description="crossing tests of the bench at another core clock period")
parser.add_argument("--period", default="8.333", help="core clock period in ns (default 8.333)")
parser.add_argument("--design", default="design.json", help="design description (default design.json)")
options = parser.parse_args()
design_file = os.path.abspath(options.design)

os.chdir(os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")))
work = os.environ.get("BENCH_GRADE_WORK", "build/rdp/bench_120")
jobs = os.environ.get("BENCH_GRADE_JOBS", "2")


def fail(message):
    print(f"bench_grade: FAIL {message}")
    sys.exit(1)


def run(command, log, seconds):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nbench_grade: stopped after {seconds} s\n")
            return None
        except OSError as error:
            out.write(f"\nbench_grade: {error}\n")
            return -1


try:
    period = float(options.period)
except ValueError:
    period = 0.0
if not period > 0.0:
    fail(f"period {options.period} is not a positive number of ns")
shown_period = f"{period:.3f}"

# sources and crossing runs
try:
    with open(design_file) as text:
        design = json.load(text)
    rtl = list(design["files"])
    bench = list(design["bench"]["files"])
    top = design["bench"]["top"]
    timescale = design["bench"].get("timescale") or "1ns/1ps"
    entries = [entry.split() for entry in design["bench"]["plusargs"]]
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    fail(f"{options.design} not read ({error})")

runs = []
for entry in entries:
    names = [word[len("+test="):] for word in entry if word.startswith("+test=")]
    if len(names) == 1 and names[0] in TESTS:
        runs.append((names[0], entry + [f"+period_ns={options.period}"]))
absent = [name for name in TESTS if name not in [test for test, _ in runs]]
if absent:
    fail(f"{options.design} has {len(TESTS) - len(absent)} of the {len(TESTS)} crossing tests, "
         f"no run of {', '.join(absent)}")

srams = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
models = [CLOCK_GATE_MODEL] + [os.path.join(srams, name) for name in SRAM_MODELS]
missing = [name for name in models + rtl + bench if not os.path.isfile(name)]
if missing:
    fail(f"{', '.join(missing)} missing")
if shutil.which("verilator") is None:
    fail("verilator not found")

# bench build
os.makedirs(work, exist_ok=True)
binary = os.path.join(work, "obj", "rdp_bench")
if os.path.exists(binary):
    os.remove(binary)
compile_log = os.path.join(work, "compile.log")
command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-j", jobs,
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
           "--output-groups", "4", "--output-split-cfuncs", "1000", "--MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
           "--top-module", top, "-Mdir", os.path.join(work, "obj"), "-o", "rdp_bench"] \
    + models + rtl + bench
started = time.monotonic()
status = run(command, compile_log, COMPILE_SECONDS)
if status != 0 or not os.path.isfile(binary):
    with open(compile_log) as text:
        for line in [line for line in text if "%Error" in line][:20]:
            print(line.rstrip())
    fail(f"compile (see {compile_log})")
print(f"bench_grade: compiled in {time.monotonic() - started:.0f} s")

# crossing runs, one at a time
failed = 0
for number, (test, plusargs) in enumerate(runs, 1):
    run_log = os.path.join(work, f"{number:02d}_{test}.log")
    started = time.monotonic()
    status = run([binary] + plusargs, run_log, RUN_SECONDS)
    seconds = time.monotonic() - started
    with open(run_log, errors="replace") as text:
        lines = text.read().splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    headers = [match for match in (HEADER.match(line) for line in lines) if match]

    problem = None
    if status is None:
        problem = f"no end in {RUN_SECONDS} s"
    elif status != 0:
        problem = f"exit status {status}"
    elif not verdicts:
        problem = "no verdict"
    elif len(verdicts) > 1 or verdicts[0] != "BENCH PASS":
        problem = f"{len(verdicts)} verdict lines, first '{verdicts[0]}'"
    elif any(line.startswith("%Error") for line in lines):
        problem = "error line"
    elif len(headers) != 1:
        problem = f"{len(headers)} header lines"
    elif headers[0].group(1) != test:
        problem = f"header names test {headers[0].group(1)}"
    elif headers[0].group(3) != shown_period:
        problem = f"header says period {headers[0].group(3)} ns, not {shown_period} ns"

    verdict = "PASS" if problem is None else f"FAIL {problem} (see {run_log})"
    print(f"{' '.join(plusargs)}: {verdict}, {seconds:.1f} s")
    if problem is not None:
        failed += 1

if failed:
    fail(f"{failed} of {len(runs)} crossing runs at {shown_period} ns")
print(f"bench_grade: PASS {len(runs)} crossing runs at {shown_period} ns")
