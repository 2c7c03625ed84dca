#!/usr/bin/env python3
import sys

if len(sys.argv) != 5:
    raise SystemExit("usage: paths_record.py BUILD OUT ENDPOINTS RELEASE")
build, out, endpoints, release = sys.argv[1:5]

def worst_path(path):
    lines = open(path).read().split('\n')
    best = None
    start = None
    for i, l in enumerate(lines):
        if l.startswith('Startpoint:'):
            start = i
        elif start is not None and l.strip().endswith(')') and 'slack (' in l:
            value = float(l.split()[0])
            if best is None or value < best[0]:
                best = (value, start, i)
            start = None
    if best is None:
        raise SystemExit(f"no path in {path}")
    return lines[best[1]:best[2] + 1]
title = f"Worst paths of release {release}, routed"
parts = ["=" * len(title), title, "=" * len(title), "",
"Excerpts of the sign-off's own path reports (``build/signoff/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``) of the release",
f"{release} clean run, on its final database with the sign-off's extraction: the path of least slack in each report, for setup and hold",
"at SS and at FF in each mode. Times in ns, capacitance in fF. Cut from the reports unchanged by ``scripts/paths_record.py``.", ""]
for mode in ("func", "scan"):
    for check in ("setup", "hold"):
        for corner in ("SS", "FF"):
            title = f"{check} at {corner}, mode {mode}"
            parts += [title, "-" * len(title), "", "::", ""]
            parts += ["   " + l.rstrip() for l in worst_path(f"{build}/signoff/timing/{mode}/{corner}/{check}.rpt")]
            parts += [""]
parts += ["The 20 worst setup endpoints at SS", "----------------------------------", "",
"``make setup-endpoints`` on the final database with the sign-off's ``SS.spef``: each endpoint's worst path, the hold cells and",
"repair repeaters on it with their delay (arc and the wire it drives), and the skew (capture less launch clock arrival, without",
"CRPR). Slack and delays in ps.", ""]
parts += open(endpoints).read().rstrip('\n').split('\n')
open(out, 'w').write('\n'.join(parts) + '\n')
