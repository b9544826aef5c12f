#!/usr/bin/env python3
# usage: scripts/check_models.py [BUILD] (MODEL_DIR, DB and WORK may override the defaults)
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SESSIONS = 3
SESSION_SECONDS = 3600

# share of the mode's shortest clock period allowed between model and netlist slack
SLACK_SHARE = 0.02
# The model prints capacitance in pF with four decimals, so one step of it is allowed.
CAP_STEP_FF = 0.1

os.chdir(os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")))
build = sys.argv[1] if len(sys.argv) > 1 else "build/rdp"
views = os.environ.get("MODEL_DIR", f"{build}/views")
database = os.environ.get("DB", f"{build}/6_final.odb")
work = os.environ.get("WORK", f"{build}/model_check")
os.makedirs(work, exist_ok=True)


def run(role, mode, corner):
    tool = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"] if role == "netlist" \
        else ["sta", "-no_init", "-no_splash", "-exit"]
    env = dict(os.environ, ROLE=role, MODE=mode, CORNER=corner, VIEWS=views, DB=database, WORK=work)
    log = f"{work}/{mode}_{corner}.{role}.log"
    with open(log, "w") as out:
        try:
            status = subprocess.run(tool + ["scripts/model_figures.tcl"], env=env, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            out.write(f"\ncheck_models: {error}\n")
            return False
    return status == 0


def sessions(view):
    mode, corner = view
    return run("netlist", mode, corner) and run("model", mode, corner)


def read_figures(path):
    figures = {"ports": {}, "cap": {}, "slack": {}, "period": {}, "corner": None, "library": None,
               "complete": False}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "end" and len(fields) == 1:
                figures["complete"] = True
            elif kind == "corner" and len(fields) == 2:
                figures["corner"] = fields[1]
            elif kind == "library" and len(fields) == 2:
                figures["library"] = fields[1]
            elif kind == "period" and len(fields) == 3:
                figures["period"][fields[1]] = float(fields[2])
            elif kind == "port" and len(fields) == 3:
                figures["ports"][fields[1]] = fields[2]
            elif kind == "cap" and len(fields) == 3:
                figures["cap"][fields[1]] = float(fields[2])
            elif kind == "slack" and len(fields) == 5:
                value = None if fields[4] == "none" else float(fields[4])
                figures["slack"][(fields[1], fields[2], fields[3])] = value
            elif kind == "reference" and len(fields) == 5:
                pass
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not figures["complete"]:
        raise ValueError(f"{path} ends early")
    return figures


# Ports that the constraints bound by set_max_delay (the resets) are left out of the
# setup comparison. A Liberty check counts from the clock pin, and such a bound ignores the
# clock latency, so the two differ by the insertion delay by design.
def bounded_ports(sdc):
    ports = set()
    with open(sdc) as text:
        for line in text:
            match = re.match(r"set_max_delay .*-from \[get_ports \{([^}]*)\}\]", line)
            if match:
                ports.update(match.group(1).split())
    return ports


def compare(mode, corner, failures):
    view = f"{mode} {corner}"
    netlist_file = f"{work}/{mode}_{corner}.netlist.tsv"
    model_file = f"{work}/{mode}_{corner}.model.tsv"
    try:
        netlist = read_figures(netlist_file)
        model = read_figures(model_file)
        bounded = bounded_ports(f"{views}/rdp_{mode}.sdc")
    except (OSError, ValueError) as error:
        failures.append(f"FAIL {view}: {error}")
        return [f"{view}: not compared, {error}"]

    rows = []
    over = []

    def judge(port, figure, left, right, limit, unit, excused=""):
        if left is None and right is None:
            rows.append((port, figure, "none", "none", "", "same"))
            return 0.0
        if left is None or right is None:
            verdict = f"excused: {excused}" if excused else "FAIL"
            rows.append((port, figure, show(left), show(right), "", verdict))
            if not excused:
                over.append(f"FAIL {view} {port} {figure}: netlist {show(left)}, model {show(right)}")
            return 0.0
        difference = right - left
        if abs(difference) > limit and not excused:
            verdict = "FAIL"
            over.append(f"FAIL {view} {port} {figure}: netlist {left:.4f}, model {right:.4f}, "
                        f"{difference:+.4f} {unit} against {limit:.4f}")
        else:
            verdict = f"excused: {excused}" if excused and abs(difference) > limit else "ok"
        rows.append((port, figure, f"{left:.4f}", f"{right:.4f}", f"{difference:+.4f}", verdict))
        return 0.0 if excused else abs(difference)

    for side, figures in (("netlist", netlist), ("model", model)):
        if figures["corner"] != corner:
            over.append(f"FAIL {view}: the {side} session was of corner {figures['corner']}")
    expected = f"rdp_{mode}_{CORNERS[corner]}"
    if model["library"] != expected:
        over.append(f"FAIL {view}: model library is {model['library']}, not {expected}")
    if not netlist["period"]:
        over.append(f"FAIL {view}: no clock in the netlist session")
        period = 0.0
    else:
        period = min(netlist["period"].values())
    limit = SLACK_SHARE * period

    supplies = {port for port, kind in netlist["ports"].items() if kind == "supply"}
    for port in sorted(set(model["ports"]) - set(netlist["ports"]) - supplies):
        over.append(f"FAIL {view} {port}: in the model only")
    worst = (0.0, "")
    for port, kind in sorted(netlist["ports"].items()):
        if kind == "supply":
            continue
        if port not in model["ports"]:
            over.append(f"FAIL {view} {port}: not in the model")
            continue
        if model["ports"][port] != kind:
            over.append(f"FAIL {view} {port}: {kind} in the netlist, {model['ports'][port]} in the model")
            continue
        if kind in ("input", "clock"):
            if port not in netlist["cap"] or port not in model["cap"]:
                over.append(f"FAIL {view} {port}: no input capacitance")
            else:
                judge(port, "capacitance", netlist["cap"][port], model["cap"][port], CAP_STEP_FF, "fF")
        if kind == "clock":
            continue
        kinds = ["in_reg", "in_out"] if kind == "input" else ["reg_out", "in_out"]
        for check in ["setup", "hold"]:
            for path in kinds:
                key = (port, check, path)
                if key not in netlist["slack"] or key not in model["slack"]:
                    over.append(f"FAIL {view} {port} {check} {path}: no figure")
                    continue
                excused = "bounded by set_max_delay" if check == "setup" and port in bounded else ""
                difference = judge(port, f"{check} {path}", netlist["slack"][key], model["slack"][key],
                                   limit, "ns", excused)
                if difference > worst[0]:
                    worst = (difference, f"{port} {check} {path}")

    with open(f"{work}/{mode}_{corner}.rpt", "w") as report:
        report.write(f"model {model_file} against netlist {netlist_file}\n")
        report.write(f"library {model['library']}, slack tolerance {limit:.4f} ns "
                     f"({SLACK_SHARE:.0%} of {period:.3f} ns), capacitance tolerance {CAP_STEP_FF} fF\n\n")
        report.write(f"{'port':<16} {'figure':<16} {'netlist':>10} {'model':>10} {'difference':>11}  verdict\n")
        for row in rows:
            report.write(f"{row[0]:<16} {row[1]:<16} {row[2]:>10} {row[3]:>10} {row[4]:>11}  {row[5]}\n")
        report.write("\n" + ("\n".join(over) if over else "all figures within tolerance") + "\n")
    failures.extend(over)
    return [f"{view}: {len(netlist['ports']) - len(supplies)} ports, worst slack difference "
            f"{worst[0]:.4f} ns ({worst[1] or 'none'}) against {limit:.4f}, {len(over)} over"]


views_run = [(mode, corner) for mode in MODES for corner in CORNERS]
with ThreadPoolExecutor(SESSIONS) as pool:
    finished = list(pool.map(sessions, views_run))

failures = []
summary = []
for (mode, corner), ran in zip(views_run, finished):
    if not ran:
        failures.append(f"FAIL {mode} {corner}: a session failed (see {work}/{mode}_{corner}.*.log)")
        continue
    summary.extend(compare(mode, corner, failures))

for line in summary + failures:
    print(f"check_models: {line}" if not line.startswith("FAIL") else line)
if failures:
    print(f"check_models: FAIL, {len(failures)} figures over tolerance or not read, reports in {work}")
    sys.exit(1)
print(f"check_models: PASS, {len(views_run)} models within tolerance of the netlist, reports in {work}")
