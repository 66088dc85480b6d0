#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_row.py  Rows of runs/runs.csv from a layout run
# ----------------------------------------------------------------------
"""Print the runs.csv rows of one layout run.

The area counts cells and macros, as synthesis does. Routed stages take
their slack from the hand-off timing sessions, one for each corner.

Usage: run_row.py RUN REPORTS_DIR LOG_DIR VIEWS_DIR NOTES
"""

import re
import subprocess
import sys
from pathlib import Path

run, reports, logs, views, notes = (sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]),
                                    Path(sys.argv[4]), sys.argv[5])
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                        text=True, check=True).stdout.strip()


def last(pattern, path):
    if not path.exists():
        return ""
    found = re.findall(pattern, path.read_text())
    return found[-1] if found else ""


placement_overflow = last(r"Final overflow: ([0-9.]+)", logs / "3_3_place_gp.log")
route_overflow = last(r"(?m)^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)", logs / "5_1_grt.log")
if not route_overflow and (logs / "5_1_grt.log").exists():
    sys.exit(f"run_row: no final congestion report in {logs / '5_1_grt.log'}")
violations = last(r"Number of violations = (\d+)", logs / "5_2_route.log")

figures = {}
rows = []
for stage in ("global_place", "detail_place", "repair", "clock_tree", "clock_repair", "global_route"):
    path = reports / f"pse_{stage}.figures"
    if not path.exists():
        continue
    figures = dict(line.split(None, 1) for line in path.read_text().splitlines())
    overflow = {"global_place": placement_overflow, "global_route": route_overflow}.get(stage, "")
    area = f'{float(figures["area_um2"]) + float(figures["macro_area_um2"]):.1f}'
    rows.append([run, commit, stage, figures["wns_ps"], figures["tns_ps"], figures["hold_ps"],
                 overflow, "", figures["cells"], area])

# Routed slack at each corner, from its own session
for corner in ("slow", "fast", "typical"):
    log = views / f"views_func_{corner}.log"
    if not log.exists() or not figures:
        continue
    setup = last(r"worst slack max ([-0-9.]+)", log)
    hold = last(r"worst slack min ([-0-9.]+)", log)
    tns = last(r"tns max ([-0-9.]+)", log)
    area = f'{float(figures["area_um2"]) + float(figures["macro_area_um2"]):.1f}'
    rows.append([run, commit, f"route_{corner}", setup, tns, hold, route_overflow, violations,
                 "", ""])

for row in rows:
    print(",".join(row + [f'"{notes}"']))
