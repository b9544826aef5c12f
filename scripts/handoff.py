#!/usr/bin/env python3
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

revision, build, signoff_out, config, out = sys.argv[1:6]

modes = ["func", "shift"]
corners = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def fail(message):
    print(f"handoff: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def stage_hash(name):
    path = os.path.join(build, name + ".hash")
    if not os.path.isfile(path):
        fail(f"no stage hash {path}")
    return open(path).read().strip()[:16]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# sign-off run
report_path = os.path.join(signoff_out, "report.json")
if not os.path.isfile(report_path):
    fail(f"no sign-off report {report_path}")
report = json.load(open(report_path))
if report.get("name") != revision:
    fail(f"{report_path} is a run of {report.get('name')}, not {revision}")
report_time = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
signoff_run = (f"signoff run {config} ({'release, ' if report.get('release') else ''}"
               f"SIGNOFF {report['verdict']}, {report_time:%Y-%m-%d %H:%M} UTC)")

# files, each with the run that made it
files = []
views = os.path.join(build, "views")
files.append(("views/rdp.gds", os.path.join(views, "rdp.gds"), f"make final, stage 6_final {stage_hash('6_final')}"))
files.append(("views/rdp.v", os.path.join(views, "rdp.v"), f"make final, stage 6_final {stage_hash('6_final')}"))
files.append(("views/rdp.lef", os.path.join(views, "rdp.lef"), f"make views, stage views_abstract {stage_hash('views_abstract')}"))
for mode in modes:
    files.append((f"views/rdp_{mode}.sdc", os.path.join(views, f"rdp_{mode}.sdc"),
                  f"make views, stage views_sdc_{mode} {stage_hash('views_sdc_' + mode)}"))
for mode in modes:
    files.append((f"views_120/rdp_{mode}.sdc", os.path.join(build, "views_120", f"rdp_{mode}.sdc"),
                  "make views-120, the 120 MHz grade's constraints (RDP_CORE_PERIOD=8.333)"))
for corner in corners:
    files.append((f"views/rdp_{corner}.spef", os.path.join(views, f"rdp_{corner}.spef"),
                  f"make views, stage views_parasitics {stage_hash('views_parasitics')}"))
    for mode in modes:
        stage = f"views_{mode}_{corner}"
        files.append((f"views/rdp_{mode}_{corner}.lib", os.path.join(views, f"rdp_{mode}_{corner}.lib"),
                      f"make views, stage {stage} {stage_hash(stage)}"))

# reports of the sign-off run
for mode in modes:
    for corner, name in corners.items():
        for kind in ["setup", "hold", "max_slew", "max_capacitance", "max_fanout"]:
            files.append((f"reports/timing/{mode}_{corner}_{kind}.rpt",
                          os.path.join(signoff_out, "timing", mode, name, kind + ".rpt"), signoff_run))
for deck in ["front", "back", "wells"]:
    files.append((f"reports/drc/{deck}.lyrdb", os.path.join(signoff_out, "drc", deck + ".lyrdb"), signoff_run))
for rail in ["VDD", "VSS"]:
    files.append((f"reports/ir/{rail}.log", os.path.join(signoff_out, "ir", rail + ".log"), signoff_run))
files.append(("reports/power.log", os.path.join(signoff_out, "power", "power.log"), signoff_run))
files.append(("signoff/report.json", report_path, signoff_run))

# masks that a respin of the revision orders, from its GDS against the released base's layer hashes
if revision == "rdp_eco":
    files.append(("masks.txt", os.path.join(build, "reports", "masks.txt"), "make check-masks"))

for _, source, _ in files:
    if not os.path.isfile(source):
        fail(f"missing {source}")

shutil.rmtree(out, ignore_errors=True)
for name, source, _ in files:
    target = os.path.join(out, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)

# sign-off summary: every check with its items, and the timing by mode and corner
figures = report["figures"]
lines = [f"{revision}: {signoff_run}", ""]
lines.append(f"{'mode':6} {'corner':6} {'setup ns':>9} {'hold ns':>9}")
for mode in modes:
    for corner, name in corners.items():
        setup = figures.get(f"setup_slack_{mode}_{name}_ns")
        hold = figures.get(f"hold_slack_{mode}_{name}_ns")
        if setup is None or hold is None:
            fail(f"the sign-off report has no slack of {mode} at {name}")
        lines.append(f"{mode:6} {corner:6} {setup:9.3f} {hold:9.3f}")
lines.append("")
for key in ["drc_violations", "router_violations", "ir_drop_pct", "ir_drop_mv", "power_mw", "clock_power_mw",
            "clock_slew_ps", "port_skew_ns", "utilisation_pct", "placed_cells", "registers"]:
    if key not in figures:
        fail(f"the sign-off report has no figure {key}")
    lines.append(f"{key:22} {figures[key]}")
lines.append("")
for check, result in report["checks"].items():
    lines.append(f"{check}: {result['status']}")
    for item in result.get("items", []):
        lines.append(f"  {item['status']:5} {item['name']}: {item.get('text', '')}")
    for note in result.get("notes", []):
        lines.append(f"  note: {note}")
summary = os.path.join(out, "signoff", "summary.txt")
with open(summary, "w") as text:
    text.write("\n".join(lines) + "\n")
files.append(("signoff/summary.txt", report_path, f"scripts/handoff.py from {report_path}"))

# pin order, from the abstract
pins = []
pin = None
layer = None
for line in open(os.path.join(out, "views", "rdp.lef")):
    match = re.match(r"\s*PIN\s+(\S+)", line)
    if match:
        pin = {"name": match.group(1), "direction": "", "use": "", "layer": "", "box": None}
        continue
    if pin is None:
        continue
    match = re.match(r"\s*(DIRECTION|USE)\s+(\S+)", line)
    if match:
        pin[match.group(1).lower()] = match.group(2)
    match = re.match(r"\s*LAYER\s+(\S+)", line)
    if match:
        layer = match.group(1)
    match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
    if match and pin["box"] is None:
        pin["layer"] = layer
        pin["box"] = [float(value) for value in match.groups()]
    if re.match(rf"\s*END\s+{re.escape(pin['name'])}\s*$", line):
        pins.append(pin)
        pin = None
if not pins:
    fail("no pins in the abstract")
with open(os.path.join(out, "pins.csv"), "w") as table:
    table.write("pin,direction,use,layer,x_um,y_um\n")
    for entry in sorted(pins, key=lambda entry: entry["name"]):
        if entry["box"] is None:
            fail(f"pin {entry['name']} has no shape in the abstract")
        x0, y0, x1, y1 = entry["box"]
        table.write(f"{entry['name']},{entry['direction']},{entry['use']},{entry['layer']},"
                    f"{(x0 + x1) / 2:.3f},{(y0 + y1) / 2:.3f}\n")
files.append(("pins.csv", os.path.join(views, "rdp.lef"), "scripts/handoff.py from views/rdp.lef"))

# manifest
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                         text=True).stdout.strip()
if not commit:
    fail("no commit to name")
with open(os.path.join(out, "MANIFEST"), "w") as manifest:
    manifest.write(f"revision {revision}\n")
    manifest.write(f"commit {commit}{' with uncommitted changes' if changed else ''}\n")
    manifest.write(f"sign-off {signoff_run}\n\n")
    manifest.write("sha256  bytes  file  made by\n")
    for name, _, run in sorted(files):
        path = os.path.join(out, name)
        manifest.write(f"{sha256(path)}  {os.path.getsize(path)}  {name}  {run}\n")
print(f"handoff: {len(files)} files in {out}")
