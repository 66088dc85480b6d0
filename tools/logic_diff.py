#!/usr/bin/env python3
# ----------------------------------------------------------------------
# logic_diff.py  Changed points between two synthesized netlists
# ----------------------------------------------------------------------
"""usage: logic_diff.py FOLDER OLD NEW THREADS LIBERTY...

Runs eqcheck with registers paired by name on the old netlist as golden
and the new one as candidate, and writes FOLDER/diff.txt: the compare
points that differ and the registers that only one side has. A
difference makes the check inconclusive or failing, so only a missing
report fails here.
"""

import json
import os
import shutil
import subprocess
import sys


def main():
    folder, old, new, threads = sys.argv[1:5]
    liberty = [os.path.realpath(path) for path in sys.argv[5:]]
    folder = os.path.realpath(folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    shutil.copy(old, os.path.join(inputs, "old.v"))
    shutil.copy(new, os.path.join(inputs, "new.v"))

    report = os.path.join(folder, "report.json")
    if os.path.exists(report):
        os.remove(report)
    command = ["eqcheck", "in/old.v", "in/new.v", "--top", "pse", "--paired",
               "--clock", "clk", "--clock", "pclk", "--const", "scan_en=0",
               "--report", "report.json", "--log", "eqcheck.log",
               "--threads", threads, "--wall", "900"]
    for path in liberty:
        command += ["--lib", path]
    with open(os.path.join(folder, "run.log"), "w") as log:
        status = subprocess.call(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    if not os.path.exists(report):
        sys.exit(f"logic_diff: eqcheck wrote no report (exit {status})")

    with open(report) as handle:
        data = json.load(handle)
    diagnosis = data.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    lines = [f"verdict {data.get('verdict')} (exit {status})"]
    for point in failing:
        lines.append(f"differs  {point.get('golden')}  ~  {point.get('candidate')}")
    with open(os.path.join(folder, "run.log")) as handle:
        for line in handle:
            if "registers without partner" in line or "rest on registers without partner" in line:
                lines.append("unpaired " + line.split(":", 1)[1].strip())
    if diagnosis.get("undecided"):
        lines.append(f"undecided {diagnosis.get('undecided')}")
    with open(os.path.join(folder, "diff.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
