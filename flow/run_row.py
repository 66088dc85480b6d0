#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_row.py  Rows of runs/runs.csv from a placement run
# ----------------------------------------------------------------------
"""Print the runs.csv rows of one placement run.

The area counts cells and macros, as synthesis does.

Usage: run_row.py RUN REPORTS_DIR LOG_DIR NOTES
"""

import re
import subprocess
import sys
from pathlib import Path

run, reports, logs, notes = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4]
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                        text=True, check=True).stdout.strip()

overflow = ""
log = logs / "3_3_place_gp.log"
if log.exists():
    found = re.findall(r"Final overflow: ([0-9.]+)", log.read_text())
    if found:
        overflow = found[-1]

for stage in ("global_place", "detail_place", "repair"):
    if not (reports / f"pse_{stage}.figures").exists():
        continue
    figures = {}
    for line in (reports / f"pse_{stage}.figures").read_text().splitlines():
        key, value = line.split(None, 1)
        figures[key] = value
    row = [run, commit, stage, figures["wns_ps"], figures["tns_ps"], figures["hold_ps"],
           overflow if stage == "global_place" else "", "", figures["cells"],
           f'{float(figures["area_um2"]) + float(figures["macro_area_um2"]):.1f}', f'"{notes}"']
    print(",".join(row))
