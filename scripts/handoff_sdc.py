#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The block's drivers and loads stand in for the chip, which brings its own.
STAND_INS = ("set_driving_cell", "set_load")
SOURCE = re.compile(r"^source\s+(\S+)\s*$")


def fail(message):
    print(f"SDC FAIL {message}")
    sys.exit(1)


# TCL COMMANDS
# Splits a file into commands, each with the lines it spans. A command goes on while a line ends in a
# backslash or its braces and brackets are open.
def commands(text):
    found = []
    lines = []
    depth = 0
    for line in text.splitlines():
        lines.append(line)
        if not line.lstrip().startswith("#"):
            depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
        if depth > 0 or line.endswith("\\"):
            continue
        found.append(lines)
        lines = []
        depth = 0
    if lines:
        found.append(lines)
    return found


def first_word(lines):
    words = lines[0].split()
    return words[0] if words else ""


# INLINING
# Project files that the SDC sources are written in place. A file outside the project, such as the
# sign-off procedures for port budgets, stays a source line.
def expand(path, root, dropped, seen):
    if path in seen:
        fail(f"{path} sources itself")
    seen = seen | {path}
    with open(os.path.join(root, path)) as handle:
        text = handle.read()
    out = []
    for lines in commands(text):
        word = first_word(lines)
        if word in STAND_INS:
            dropped.append(f"{path}: {' '.join(line.strip() for line in lines)}")
            out.append(None)
            continue
        match = SOURCE.match(lines[0].strip()) if len(lines) == 1 else None
        if match and not os.path.isabs(match.group(1)):
            out.extend(expand(match.group(1), root, dropped, seen))
            continue
        out.extend(lines)
    return out


# A comment block whose commands were all dropped goes with them.
def tidy(lines):
    blocks = [[]]
    for line in lines:
        if line is not None and not line.strip():
            blocks.append([])
        else:
            blocks[-1].append(line)
    kept = []
    for block in blocks:
        if None in block and all(line is None or line.lstrip().startswith("#") for line in block):
            continue
        kept.append([line for line in block if line is not None])
    return "\n\n".join("\n".join(block) for block in kept if block) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.root, args.sdc)):
        fail(f"no file {args.sdc}")
    dropped = []
    text = tidy(expand(args.sdc, args.root, dropped, set()))

    # CHECKS
    for word in STAND_INS:
        if re.search(rf"^\s*{word}\b", text, re.MULTILINE):
            fail(f"{word} left in {args.out}")
    if not re.search(r"^\s*create_clock\b", text, re.MULTILINE):
        fail(f"no clock in {args.sdc}")
    if not dropped:
        fail(f"{args.sdc} has no driver or load to take out; check that the chip's stand-ins did not move")

    with open(args.out, "w") as handle:
        handle.write(f"# {args.sdc} for the chip level, without the block's stand-in drivers and loads\n")
        handle.write(text)
    for line in dropped:
        print(f"dropped {line}")
    clocks = re.findall(r"^\s*create_clock\b.*-name\s+(\S+)", text, re.MULTILINE)
    print(f"SDC wrote {args.out}: clocks {' '.join(clocks)}, {len(dropped)} lines dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
