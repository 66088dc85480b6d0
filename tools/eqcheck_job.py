#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eqcheck_job.py  Job folder for the equivalence check
# ----------------------------------------------------------------------
"""usage: eqcheck_job.py FOLDER NETLIST STAGES WALL THREADS LIBERTY...

Copies the netlist without its scan outputs and the synthesis stages into
FOLDER/in and writes FOLDER/job.yaml from tools/eqcheck.yaml.in. The
reference and its findings go to FOLDER/in/ref.v beforehand. Paths are
made real, because the checker refuses a path through a symbolic link.
Where the findings show values that the RTL leaves open, an x of the
reference is taken as a don't-care.
"""

import os
import re
import shutil
import sys

SCAN_OUTPUTS = "scan_out"
OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")


def strip_port(text, port):
    header = re.search(r"module\s+pse\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("eqcheck_job: no module pse in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"eqcheck_job: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1) :]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + port + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def main():
    folder, netlist, stages, wall, threads = sys.argv[1:6]
    liberty = [os.path.realpath(path) for path in sys.argv[6:]]
    folder = os.path.realpath(folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)

    with open(netlist) as handle:
        text = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(strip_port(text, SCAN_OUTPUTS))

    shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
    shutil.copytree(os.path.realpath(stages), os.path.join(inputs, "stages"))

    template = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eqcheck.yaml.in")
    with open(template) as handle:
        job = handle.read()
    job = job.replace("@LIBERTY@", ", ".join(f"'{path}'" for path in liberty))
    job = job.replace("@WALL@", wall).replace("@THREADS@", threads)

    findings = os.path.join(inputs, "ref.findings")
    if not os.path.isfile(findings):
        sys.exit("eqcheck_job: the reference has no findings file")
    with open(findings) as handle:
        open_values = [line.strip() for line in handle if line.split(" ", 1)[0] in OPEN_VALUES]
    if open_values:
        print("eqcheck_job: golden_x dont_care for " + "; ".join(open_values[:5]))
        job = job.replace("golden_x: free", "golden_x: dont_care")
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)


if __name__ == "__main__":
    main()
