#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_manifest.py  Hand-off folder and its manifest
# ----------------------------------------------------------------------
"""usage: handoff_manifest.py --out DIR --signoff RUN_DIR --database ODB
                              [--note TEXT]... NAME=SOURCE...

Copies each SOURCE to DIR/NAME and writes DIR/manifest.txt with the size
and SHA-256 of every file, the commit of the checkout and the sign-off
run. Nothing is copied unless every source exists and the run's
report.json can be read, and the run must have read the DEF that is
handed off, and the GDS where it read one.
"""

import argparse
import datetime
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.txt"


def fail(message):
    sys.exit(f"handoff: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def read_run(folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"no sign-off run in {folder} (report.json is missing)")
    try:
        run = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        fail(f"{report} can't be read: {error}")
    if not run.get("verdict"):
        fail(f"{report} holds no verdict")
    return report, run


def verdict_line(run):
    # The same counts as the command's last line, from its report
    checks = run.get("checks", {})
    counts = {}
    for name, check in checks.items():
        counts.setdefault(check.get("status", "unknown"), []).append(name)
    parts = [f"{len(counts.get('pass', []))} passed"]
    for status in sorted(counts):
        if status not in ("pass", "n/a"):
            parts.append(f"{status}: {', '.join(counts[status])}")
    if counts.get("n/a"):
        parts.append(f"not applicable: {', '.join(counts['n/a'])}")
    if run.get("not_run"):
        parts.append(f"not run: {', '.join(run['not_run'])}")
    release = ", release" if run.get("release") else ""
    return f"SIGNOFF {run['verdict']} {run.get('name', '?')}{release}: " + "; ".join(parts)


def check_judged(run, files):
    # The run must have read the DEF that is handed off, and the GDS too
    # where it read one
    inputs = run.get("inputs", {})
    for source in files.values():
        if source.suffix not in (".def", ".gds"):
            continue
        judged = inputs.get(str(source))
        if judged is None and source.suffix == ".def":
            fail(f"the sign-off run did not read {source}")
        if judged is not None and judged != sha256(source):
            fail(f"{source} has changed since the sign-off run read it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Every source first, so that a missing one stops the copy
    files = {}
    for pair in args.files:
        name, separator, source = pair.partition("=")
        if not separator or not name or not source:
            fail(f"'{pair}' is not NAME=SOURCE")
        if name in files or name == MANIFEST:
            fail(f"{name} is given twice")
        files[name] = Path(source)
    missing = [str(source) for source in files.values()
               if not source.is_file() or source.stat().st_size == 0]
    if missing:
        fail("missing or empty:\n  " + "\n  ".join(missing))

    run_folder = Path(args.signoff)
    report, run = read_run(run_folder)
    check_judged(run, files)

    # Copy
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for name, source in files.items():
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)

    # Checkout and run
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean"
    if changed:
        shown = ", ".join(changed[:8]) + (f" and {len(changed) - 8} more" if len(changed) > 8 else "")
        tree = f"not clean: {shown}"
    written = datetime.datetime.fromtimestamp(report.stat().st_mtime, datetime.timezone.utc)

    header = [
        ("block", "pse"),
        ("commit", f"{commit} ({tree})"),
        ("database", args.database),
        ("sign-off run", f"{run_folder}, report.json written {written:%Y-%m-%d %H:%M} UTC"),
        ("verdict", verdict_line(run)),
    ]
    figures = run.get("figures", {})
    shown = [f"{name}={figures[name]:g}" for name in ("setup_slack_ns", "hold_slack_ns", "ir_drop_pct")
             if isinstance(figures.get(name), (int, float))]
    if shown:
        header.append(("figures", " ".join(shown)))
    header += [("note", note) for note in args.note]

    rows = []
    for name in sorted(files):
        target = out / name
        rows.append((target.stat().st_size, sha256(target), name))

    width = max(len(label) for label, _ in header)
    size_width = max(len(f"{size:,}") for size, _, _ in rows)
    lines = ["# pse hand-off manifest, written by scripts/handoff_manifest.py (make handoff)", ""]
    lines += [f"{label:<{width}}  {value}" for label, value in header]
    lines += ["", f"{'bytes':>{size_width}}  {'sha256':<64}  file"]
    lines += [f"{size:>{size_width},}  {digest}  {name}" for size, digest, name in rows]
    (out / MANIFEST).write_text("\n".join(lines) + "\n")

    print(f"handoff: {len(rows)} files in {out}, manifest {out / MANIFEST}")
    print(f"handoff: {verdict_line(run)}")


if __name__ == "__main__":
    main()
