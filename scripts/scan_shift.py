#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHAIN_LINE = re.compile(r"^SCAN chain (\d+) (\S+) (\d+)$")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b", re.MULTILINE | re.DOTALL)
RESULT_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) checked (\d+) mismatches (\d+)$")


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# CHAIN REPORT
def read_chains(report):
    chains = {}
    with open(report) as lines:
        for line in lines:
            line = line.rstrip("\n")
            if not line.startswith("SCAN chain"):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                fail(f"unparsed chain line in {report}: {line}")
            number, clock, length = int(match[1]), match[2], int(match[3])
            if number in chains:
                fail(f"chain {number} reported twice in {report}")
            if length < 1:
                fail(f"chain {number} has no flops in {report}")
            chains[number] = (clock, length)
    if not chains:
        fail(f"no chain lines in {report}")
    if sorted(chains) != list(range(len(chains))):
        fail(f"chains in {report} are not numbered 0 to {len(chains) - 1}")
    return chains


# NETLIST
def netlist_masters(netlist):
    with open(netlist) as source:
        text = source.read()
    ports = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.MULTILINE)
    if not ports:
        fail(f"no scan_in bus in {netlist}")
    skip = {"module", "input", "output", "inout", "wire", "assign"}
    masters = {match[1] for match in INSTANCE.finditer(text)} - skip
    return int(ports[1]) + 1, masters


# CELL MODELS
# The kit models only the RVT flavour. The L and SL cells have the same functions, so each used cell
# is written out under its own name from the RVT model.
def write_cell_models(cell_dir, masters, macros, output):
    blocks = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(cell_dir, "*.v")), key=lambda p: os.path.basename(p) == "dff.v"):
        with open(path) as source:
            text = source.read()
        for match in BLOCK.finditer(text):
            kind, name, body = match[1], match[2], match[0]
            if kind == "primitive":
                primitives.setdefault(name, body)
            else:
                blocks.setdefault(name, body)

    missing = []
    with open(output, "w") as models:
        models.write("`timescale 1ns/1ps\n")
        for body in primitives.values():
            models.write(body + "\n")
        for master in sorted(masters):
            if master in macros:
                continue
            match = CELL_NAME.match(master)
            kit_name = f"{match[1]}_ASAP7_75t_R" if match else None
            if kit_name not in blocks:
                missing.append(master)
                continue
            body = blocks[kit_name]
            models.write(re.sub(rf"\b{kit_name}\b", master, body, count=1) + "\n")
    if missing:
        fail(f"no model for cells {' '.join(missing)}")


def macro_modules(files):
    names = set()
    for path in files:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.MULTILINE))
    return names


# SIMULATION
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no stitched netlist at {args.netlist}, the placement stage writes it")
    if not os.path.isfile(args.report):
        fail(f"no chain report at {args.report}, the placement stage writes it")
    for path in [args.bench] + args.macros:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not os.path.isdir(args.cells):
        fail(f"no cell models in {args.cells}")
    os.makedirs(args.build, exist_ok=True)

    chains = read_chains(args.report)
    ports, masters = netlist_masters(args.netlist)
    if len(chains) != ports:
        fail(f"{len(chains)} chains reported for {ports} scan inputs")
    models = os.path.join(args.build, "cells.v")
    write_cell_models(args.cells, masters, macro_modules(args.macros), models)

    lengths = [chains[number][1] for number in range(len(chains))]
    plusargs = [f"+chains={len(chains)}"] + [f"+length{number}={length}" for number, length in enumerate(lengths)]
    command = shlex.split(args.sim) + ["--top", "scan_shift_tb", models] + args.macros + [args.netlist, args.bench] + plusargs
    log_path = os.path.join(args.build, "scan_shift.log")
    with open(os.path.join(args.build, "scan_shift.cmd"), "w") as record:
        record.write(shlex.join(command) + "\n")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {log_path}")
    except OSError as error:
        fail(f"simulator did not start: {error}")

    # RESULTS
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    results = {}
    for line in lines:
        match = RESULT_LINE.match(line)
        if match:
            results[int(match[1])] = tuple(int(value) for value in match.group(2, 3, 4))
    summary = []
    failed = status != 0 or not any(line.startswith("SCAN PASS") for line in lines)
    for number, (clock, length) in sorted(chains.items()):
        if number not in results:
            summary.append(f"chain {number:2d} {clock:8s} {length:4d} flops  no result")
            failed = True
            continue
        simulated, checked, mismatches = results[number]
        verdict = "PASS" if simulated == length and checked > 0 and mismatches == 0 else "FAIL"
        failed |= verdict == "FAIL"
        summary.append(f"chain {number:2d} {clock:8s} {length:4d} flops  {checked} bits  {mismatches} mismatches  {verdict}")
    summary.append(f"SCAN {'FAIL' if failed else 'PASS'} {len(chains)} chains, simulator exit {status}")
    with open(os.path.join(args.build, "scan_shift.txt"), "w") as table:
        table.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    if failed:
        print(f"see {log_path}")
        sys.exit(1)


if __name__ == "__main__":
    main()
