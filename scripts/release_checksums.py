#!/usr/bin/env python3
# ----------------------------------------------------------------------
# release_checksums.py  Rebuilt files against a committed release manifest
# ----------------------------------------------------------------------
"""usage: release_checksums.py MANIFEST [--instead NAME=SHA256 REASON]...
                             NAME=FILE...

Compares the SHA-256 of each FILE with the row NAME of MANIFEST, a
manifest written by handoff_manifest.py. --instead gives the checksum
that stands for a row which can't be made again, with its reason. Exit
0 when every file is equal, 1 on a difference, 2 when the check can't
run.
"""

import argparse
import hashlib
import sys
from pathlib import Path


def stop(message):
    print(f"release_checksums: {message}")
    sys.exit(2)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    # Rows of the file table: bytes, checksum, name
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and len(fields[1]) == 64 and fields[0].replace(",", "").isdigit():
            rows[fields[2]] = fields[1]
    if not rows:
        stop(f"{path} holds no file table")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest")
    parser.add_argument("--instead", nargs=2, action="append", default=[], metavar=("NAME=SHA256", "REASON"))
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    manifest = Path(args.manifest)
    if not manifest.is_file():
        stop(f"{manifest} is missing")
    rows = read_manifest(manifest)

    instead = {}
    for pair, reason in args.instead:
        name, _, digest = pair.partition("=")
        if len(digest) != 64 or name not in rows:
            stop(f"--instead {pair}: no row {name} or no checksum")
        instead[name] = (digest, reason)

    differences = 0
    for pair in args.files:
        name, separator, source = pair.partition("=")
        if not separator:
            stop(f"'{pair}' is not NAME=FILE")
        if name not in rows:
            stop(f"{manifest} has no row {name}")
        if not Path(source).is_file():
            stop(f"{source} is missing")
        expected = rows[name]
        note = ""
        if name in instead:
            expected, reason = instead[name]
            note = f"  (in place of {rows[name][:8]}: {reason})"
        built = sha256(source)
        result = "equal" if built == expected else "DIFFERS"
        differences += built != expected
        print(f"{result:<8} {name:<8} {built[:8]} built, {expected[:8]} expected  {source}{note}")

    print(f"release_checksums: {manifest.name}, {len(args.files)} files, "
          f"{'FAIL' if differences else 'PASS'}")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
