#!/usr/bin/env python3
"""Prepares one side of the parser's RTL-to-RTL proof.

The bank clock gates become load enables on clk, so that Yosys's sequential equivalence sees one clock.
On the release side (--base), the register copies of the restructured parser are mapped onto their
originals, so that they pair by name. --break swaps the lower bank select of the new side, for the
check's negative run.
"""
import argparse
import sys


def fail(message):
    print(f"RTL EQUIV FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--module", required=True)
parser.add_argument("--base", action="store_true")
parser.add_argument("--break", dest="broken", action="store_true")
args = parser.parse_args()

text = open(args.source).read()
if "module dru_engine_parser (" not in text:
    fail(f"{args.source} holds no dru_engine_parser")
text = text.replace("module dru_engine_parser (", f"module {args.module} (")

# BANK CLOCKS TO ENABLES
edits = [("always_ff @(posedge upper_clk) begin\n    upper_half <= beat_data;",
          "always_ff @(posedge clk) begin\n    if (upper_load) upper_half <= beat_data;"),
         ("always_ff @(posedge bank_clk) begin\n      bank <= beat_data;",
          "always_ff @(posedge clk) begin\n      if (lower_load[k]) bank <= beat_data;")]
for old, new in edits:
    if text.count(old) != 1:
        fail(f"{args.source}: a bank clock is not written as expected")
    text = text.replace(old, new)

# REGISTER COPIES
if args.base:
    if "lower_select_copy" in text:
        fail(f"{args.source} already has the register copies")
    text = text.replace("\nendmodule", "\n  logic [7:0] lower_select_copy;\n  logic [7:0][5:0] read_pointer_copy;\n"
                        "  assign lower_select_copy = {8{lower_select}};\n"
                        "  assign read_pointer_copy = {8{read_pointer}};\nendmodule")

if args.broken:
    old = "lower_bank[1][k] : lower_bank[0][k]"
    if text.count(old) != 1:
        fail(f"{args.source}: the lower bank select to break is not there")
    text = text.replace(old, "lower_bank[0][k] : lower_bank[1][k]")

open(args.target, "w").write(text)
