#!/usr/bin/env python3
# Holds the routed flow to its gates: no router DRC violation, no unrouted net,
# no negative setup or hold slack, unless signoff/pending lists the item under
# the project's own key (flow_drc, flow_setup, flow_hold).
import pathlib
import re
import sys

build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/blstm_enc")
pending_file = pathlib.Path("signoff/pending")
pending = pending_file.read_text().splitlines() if pending_file.exists() else []


def listed(pattern):
    return any(re.match(pattern, line) for line in pending)


failures = []

# router DRC, from the last check of the routed and filled layout
route_log = build / "route" / "route.log"
counts = re.findall(r"Number of violations = (\d+)", route_log.read_text()) if route_log.exists() else []
if not counts:
    failures.append(f"no router DRC count in {route_log}")
else:
    violations = int(counts[-1])
    print(f"router DRC violations: {violations}")
    if violations and not listed(r"flow_drc\s"):
        failures.append(f"{violations} router DRC violations")
for report in ("drc.rpt", "drc_filled.rpt"):
    path = build / "route" / report
    if not path.exists():
        failures.append(f"missing {path}")
    elif path.read_text().strip():
        failures.append(f"{path} lists violations")

# unrouted nets and errors
text = route_log.read_text() if route_log.exists() else ""
if re.search(r"^\[ERROR", text, re.M):
    failures.append("the routing log has an error")
unrouted = re.findall(r"(\d+) unrouted nets?", text)
if unrouted and int(unrouted[-1]):
    failures.append(f"{unrouted[-1]} unrouted nets")

# slack of the final layout at every corner and mode, from its timing sessions
for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
    for mode in ("func", "shift"):
        timing_log = build / "final" / f"timing_{mode}_{corner}.log"
        timing = timing_log.read_text() if timing_log.exists() else ""
        tns = dict(re.findall(r"^tns (max|min) (-?[0-9.]+)", timing, re.M))
        if set(tns) != {"max", "min"}:
            failures.append(f"no setup and hold TNS in {timing_log}")
            continue
        print(f"{mode} {corner}: setup TNS {tns['max']} ns, hold TNS {tns['min']} ns")
        if float(tns["max"]) < 0 and not listed(r"flow_setup\s"):
            failures.append(f"setup TNS {tns['max']} ns in {mode} at {corner}")
        if float(tns["min"]) < 0 and not listed(r"flow_hold\s"):
            failures.append(f"hold TNS {tns['min']} ns in {mode} at {corner}")

for failure in failures:
    print(f"FAIL {failure}")
print("flow gate: " + ("fail" if failures else "pass"))
sys.exit(1 if failures else 0)
