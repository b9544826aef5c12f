#!/usr/bin/env python3
# usage: scripts/check_gating.py [--write] (RTL_DIR, GATING_WORK and GATING_JOBS may override the defaults)
import json
import os
import re
import shutil
import subprocess
import sys

TABLE = "tests/gating/pulses.csv"
COUNTER = ["tests/gating/gate_pulses.sv", "tests/gating/gate_pulses_bind.sv"]
CLOCK_GATE_MODEL = "scripts/power_clock_gate.v"
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_256x48_c2_bm_bist.v"]
COMPILE_SECONDS = 1800
# the workload runs in under a second, so this only stops a hung run
RUN_SECONDS = 120

# bounds against the table
CYCLE_SHARE = 0.01
RISE_SHARE = 0.01
FALL_SHARE = 0.5
# The settings, frame and error gates pass a few pulses on the workload, where 1% is
# under one, so one more settings write or frame in the bench would fail them. A stuck
# enable adds thousands.
RISE_PULSES = 2

LINE = re.compile(r"gate_pulses (\S+)\.u_pulses pulses (\d+) cycles (\d+)")

os.chdir(os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")))
write = sys.argv[1:] == ["--write"]
if sys.argv[1:] and not write:
    sys.exit("usage: scripts/check_gating.py [--write]")
rtl_dir = os.path.normpath(os.environ.get("RTL_DIR", "rtl"))
work = os.environ.get("GATING_WORK", "build/rdp/gating")
jobs = os.environ.get("GATING_JOBS", "2")


def fail(message):
    print(f"check_gating: FAIL {message}")
    sys.exit(1)


def run(command, log, seconds):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ncheck_gating: stopped after {seconds} s\n")
            return None
        except OSError as error:
            out.write(f"\ncheck_gating: {error}\n")
            return -1


# sources and the workload's plusargs
try:
    with open("design.json") as text:
        design = json.load(text)
    rtl = [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) for name in design["files"]]
    bench = design["bench"]["files"]
    timescale = design["bench"].get("timescale") or "1ns/1ps"
    workloads = [entry for entry in design["bench"]["plusargs"] if "+test=workload" in entry.split()]
    period = design["clocks"][0]["period_ns"]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    fail(f"design.json not read ({error})")
if len(workloads) != 1:
    fail(f"design.json has {len(workloads)} workload runs, expected one")
plusargs = ["+verilator+seed+1"] + workloads[0].split() + [f"+period_ns={period}"]

srams = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
models = [CLOCK_GATE_MODEL] + [os.path.join(srams, name) for name in SRAM_MODELS]
if write and rtl_dir != "rtl":
    fail("the table is written from rtl/ only")
needed = rtl + bench + models + COUNTER + ([] if write else [TABLE])
missing = [name for name in needed if not os.path.isfile(name)]
if missing:
    fail(f"{', '.join(missing)} missing")
if shutil.which("verilator") is None:
    fail("verilator not found")

# bench with a pulse counter bound into every clock gate
os.makedirs(work, exist_ok=True)
binary = os.path.join(work, "obj", "rdp_gating")
if os.path.exists(binary):
    os.remove(binary)
compile_log = os.path.join(work, "compile.log")
command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-j", jobs,
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
           "--output-groups", "4", "--output-split-cfuncs", "1000", "--MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
           "--top-module", design["bench"]["top"], "-Mdir", os.path.join(work, "obj"), "-o", "rdp_gating"] \
    + models + rtl + bench + COUNTER
status = run(command, compile_log, COMPILE_SECONDS)
if status != 0 or not os.path.isfile(binary):
    with open(compile_log) as text:
        for line in [line for line in text if "%Error" in line][:20]:
            print(line.rstrip())
    fail(f"compile (see {compile_log})")

# workload
run_log = os.path.join(work, "workload.log")
status = run([binary] + plusargs, run_log, RUN_SECONDS)
with open(run_log) as text:
    lines = text.read().splitlines()
verdicts = [line for line in lines if line.startswith("BENCH ")]
for line in verdicts:
    print(line)
if status is None:
    fail(f"the workload did not finish in {RUN_SECONDS} s (see {run_log})")
if status != 0:
    fail(f"the workload stopped with status {status} (see {run_log})")
if "BENCH PASS" not in verdicts or any(line.startswith("BENCH FAIL") for line in verdicts):
    fail(f"the bench did not pass the workload (see {run_log})")

# counter lines
seen = {}
for line in lines:
    if not line.startswith("gate_pulses"):
        continue
    match = LINE.fullmatch(line.strip())
    if not match:
        fail(f"line not read: {line}")
    name = match.group(1)
    if name in seen:
        fail(f"{name} printed twice")
    seen[name] = (int(match.group(2)), int(match.group(3)))
if not seen:
    fail(f"no counter line in {run_log}")

if write:
    with open(TABLE, "w") as out:
        out.write(f"# generated by make gating-table (scripts/check_gating.py --write) on the workload {' '.join(plusargs)}\n")
        out.write("instance,pulses,cycles\n")
        for name, (pulses, cycles) in seen.items():
            out.write(f"{name},{pulses},{cycles}\n")
    print(f"check_gating: wrote {len(seen)} gates to {TABLE}")
    sys.exit(0)

# recorded counts
recorded = {}
with open(TABLE) as text:
    rows = text.read().splitlines()
if not rows or not rows[0].startswith("# generated by "):
    fail(f"{TABLE} does not start with its generator line")
if len(rows) < 2 or rows[1] != "instance,pulses,cycles":
    fail(f"{TABLE} has no header line")
for number, row in enumerate(rows[2:], 3):
    fields = row.split(",")
    if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit() or fields[0] in recorded:
        fail(f"{TABLE} line {number} not read: {row}")
    recorded[fields[0]] = (int(fields[1]), int(fields[2]))

# comparison
failures = []
for name in recorded:
    if name not in seen:
        failures.append(f"{name} is in {TABLE} but has no counter line")
for name in seen:
    if name not in recorded:
        failures.append(f"{name} has a counter line but is not in {TABLE}")
for name, (pulses, cycles) in seen.items():
    if name not in recorded:
        continue
    was, was_cycles = recorded[name]
    most = was * (1 + RISE_SHARE) + RISE_PULSES
    least = was * FALL_SHARE
    if abs(cycles - was_cycles) > was_cycles * CYCLE_SHARE:
        failures.append(f"{name} counted {cycles} cycles, recorded {was_cycles}, so the workload changed")
    elif pulses > most:
        failures.append(f"{name} passed {pulses} pulses in {cycles} cycles, recorded {was}, at most {int(most)}")
    elif pulses < least:
        failures.append(f"{name} passed {pulses} pulses in {cycles} cycles, recorded {was}, at least {least:g}")

for message in failures:
    print(f"check_gating: FAIL {message}")
if failures:
    sys.exit(1)
print(f"check_gating: PASS {len(seen)} gates within {RISE_SHARE:.0%} + {RISE_PULSES} pulses above and "
      f"{FALL_SHARE:.0%} below {TABLE}, {sum(pulses for pulses, _ in seen.values())} pulses in all")
