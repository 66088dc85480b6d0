#!/usr/bin/env python3
# ----------------------------------------------------------------------
# view_header.py  Generated-file header of a hand-off view
# ----------------------------------------------------------------------
"""usage: view_header.py --database ODB [--target NAME] [--source FILE] VIEW

Writes VIEW (or rewrites it in place) with the project's header in place
of the comment lines that the writing tool put at its top. The header
holds no date or absolute path, so a view built again from the same
database equals the committed copy. NAME is the make target that
builds the view (views unless given).
"""

import argparse
import re
import sys
from pathlib import Path

SRAM_NOTE = ("Arcs that depend on the fakeram_256x64 macros rest on their "
             "typical-only abstract view with a 10% derate, and are estimates.")

KINDS = [
    (r"pse\.lef$", "Abstract of the routed pse block", None),
    (r"pse\.slow\.lib$", "Timing model of pse at SS", SRAM_NOTE),
    (r"pse\.fast\.lib$", "Timing model of pse at FF", SRAM_NOTE),
    (r"pse\.typical\.lib$", "Timing model of pse at TT", SRAM_NOTE),
    (r"pse\.func\.sdc$", "Functional mode constraints of the views", None),
    (r"pse\.shift\.sdc$", "Scan shift constraints of the views", None),
]


def describe(name):
    for pattern, title, note in KINDS:
        if re.search(pattern, name):
            return title, note
    sys.exit(f"view_header: no description for {name}")


def strip_tool_header(lines, block_comment):
    # Leading comment lines, and blank lines between them
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        if not text:
            index += 1
        elif block_comment and text.startswith("/*"):
            while "*/" not in lines[index]:
                index += 1
                if index == len(lines):
                    sys.exit("view_header: unterminated comment at the top")
            index += 1
        elif not block_comment and text.startswith("#"):
            index += 1
        else:
            break
    return lines[index:]


def header(name, database, target, block_comment):
    title, note = describe(name)
    body = [
        f"{name}  {title}",
        None,
        f"Generated file, do not edit. Written by make {target}",
        "(flow/views.tcl, scripts/view_header.py) from the routed",
        f"database {database}.",
    ]
    if note:
        body += [None] + wrap(note, 64)
    rule = "-" * 70
    if block_comment:
        text = ["/*", " " + rule]
        for line in body:
            text.append(" " + rule if line is None else f" {line}")
        text += [" " + rule, "*/"]
    else:
        text = ["# " + rule]
        for line in body:
            text.append("# " + rule if line is None else f"# {line}")
        text.append("# " + rule)
    return [line + "\n" for line in text]


def wrap(text, width):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--target", default="views")
    parser.add_argument("--source")
    parser.add_argument("view")
    args = parser.parse_args()

    if Path(args.database).is_absolute():
        sys.exit("view_header: give the database relative to the project")
    view = Path(args.view)
    source = Path(args.source or args.view)
    if not source.is_file() or source.stat().st_size == 0:
        sys.exit(f"view_header: {source} is missing or empty")

    block_comment = view.suffix == ".lib"
    lines = source.read_text().splitlines(keepends=True)
    content = strip_tool_header(lines, block_comment)
    if not content:
        sys.exit(f"view_header: {source} holds nothing but comments")

    temporary = view.with_name(view.name + ".tmp")
    temporary.write_text("".join(header(view.name, args.database, args.target, block_comment) + content))
    temporary.replace(view)


if __name__ == "__main__":
    main()
