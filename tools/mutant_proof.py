#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutant_proof.py  Proof of one RTL unit against a mutant of it
# ----------------------------------------------------------------------
"""usage: mutant_proof.py FOLDER TOP PARAMETERS GOLDEN CANDIDATE RESET_CYCLES WALL THREADS LIBERTY...

GOLDEN and CANDIDATE are files that list the sources of the original and
the mutated unit, one a line. Both are synthesized alike, each with the
synthesis self-check against its own RTL, and the two netlists are then
compared from reset in FOLDER. One line goes to standard output, and the exit status follows
it: 0 equivalent, 1 not equivalent, 2 undecided, 3 could not run.

    equivalent
    not-equivalent OUTPUT CYCLE FRAME
    undecided REASON
    failed REASON
"""

import json
import os
import re
import subprocess
import sys

GATESYN = "gatesyn"
EQCHECK = "eqcheck"
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(reason, status=3):
    print("failed " + reason)
    sys.exit(status)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    if len(sys.argv) < 10:
        sys.exit(__doc__)
    folder, top, parameters, golden, candidate, reset_cycles, wall, threads = sys.argv[1:9]
    liberty = [os.path.realpath(path) for path in sys.argv[9:]]

    # The checker refuses links and inputs beside its job
    folder = os.path.realpath(folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    for name in ("report.json", "trace.vcd", "eqcheck.log", "run.log"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))

    # Reference and netlist
    script = os.path.join(HERE, "mutant.tcl")
    for name, sources in (("golden", golden), ("candidate", candidate)):
        log = os.path.join(folder, name + ".log")
        status = run([GATESYN, script, inputs, name, top, parameters, os.path.realpath(sources), threads] + liberty, log)
        if status != 0:
            fail(f"synthesis of the {name} {top} ended with {status}, see {log}")
        with open(log) as handle:
            if "self-check: proved" not in handle.read():
                fail(f"synthesis of the {name} {top} has no proved self-check, see {log}")

    # Job
    with open(os.path.join(HERE, "mutant.yaml.in")) as handle:
        job = handle.read()
    job = job.replace("@TOP@", top).replace("@RESET_CYCLES@", reset_cycles)
    job = job.replace("@WALL@", wall).replace("@THREADS@", threads)
    job = job.replace("@LIBERTY@", ", ".join(f"'{path}'" for path in liberty))
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)

    status = run([EQCHECK, "--config", "job.yaml"], os.path.join(folder, "run.log"), cwd=folder)
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no report, exit {status}")
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict", "")

    # Only exit 0 with an equivalent verdict passes
    if status == 0 and verdict == "EQUIVALENT":
        print("equivalent")
        sys.exit(0)
    if status == 1 and verdict == "NOT-EQUIVALENT":
        difference = report["comparison"]["differences"][0]
        frames = int(difference.get("frames", 0))
        why = report.get("why", "")
        match = re.search(r"in frame (\d+)", why)
        frame = int(match.group(1)) if match else frames
        # Frames are half clock periods from power-up, with clk high in the
        # odd ones, so frame 2k-1 and 2k follow rising edge k
        print(f"not-equivalent {difference['golden']} {(frame + 1) // 2} {frame}")
        sys.exit(1)
    if status == 2:
        print(f"undecided {verdict}: {report.get('why', '')} (budget {wall} s)")
        sys.exit(2)
    fail(f"exit {status}, verdict {verdict}: {report.get('why', '')}")


if __name__ == "__main__":
    main()
