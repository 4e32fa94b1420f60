#!/usr/bin/env python3
import argparse
import os
import re
import sys

ESTIMATE_NOTE = ("Extracted from the final layout, func mode, {corner} corner. The SRAM macros have a typical "
                 "view only, which stands in at every corner, so figures on paths through them are estimates.")
STAMP = re.compile(r"^\s*(#|/\*)\s*generated-by:.*$\n?", re.MULTILINE)


def annotate_lef(args):
    with open(args.raw) as handle:
        text = handle.read()
    # The writer's stamp line goes, so that a rebuild by another version of the writer compares equal.
    text = STAMP.sub("", text)
    if "MACRO" not in text:
        print(f"LEF FAIL no macro in {args.raw}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def annotate_liberty(args):
    with open(args.raw) as handle:
        text = handle.read()
    text = STAMP.sub("", text)
    note = ESTIMATE_NOTE.format(corner=args.corner)
    text, count = re.subn(r'^(\s*)comment\s*:\s*"[^"]*"\s*;', lambda match: f'{match.group(1)}comment : "{note}";',
                          text, count=1, flags=re.MULTILINE)
    if not count:
        text, count = re.subn(r"^(\s*library\s*\([^)]*\)\s*\{\s*)$", lambda match: f'{match.group(1)}\n  comment : "{note}";',
                              text, count=1, flags=re.MULTILINE)
    if not count:
        print(f"LIBERTY FAIL no library group in {args.raw}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=("lef", "liberty"))
    parser.add_argument("--raw", required=True)
    parser.add_argument("--corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.raw):
        print(f"HANDOFF FAIL no file {args.raw}")
        return 1
    if args.view == "liberty" and not args.corner:
        print("HANDOFF FAIL a Liberty view needs its corner")
        return 1
    return annotate_lef(args) if args.view == "lef" else annotate_liberty(args)


if __name__ == "__main__":
    sys.exit(main())
