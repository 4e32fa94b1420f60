#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import textwrap
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ICG_MODEL = "tests/models/ICGx2_ASAP7_75t_L.v"
FIGURE = re.compile(r"^FIGURE (\S+) (\d+\.\d+)\s*$", re.MULTILINE)
LATENCY = re.compile(r"memory latency (\d+) to (\d+) clk_core cycles")
CYCLES = re.compile(r"(\d+) lines in (\d+) clk_core cycles")
SPAN = 16
GOAL = 4.0


def fail(message):
    print(f"RATE FAIL {message}", file=sys.stderr)
    sys.exit(1)


# The testbench is locked, so the sweep builds a copy of it whose throughput task also reads the
# memory latency from plusargs. Without them the copy runs as the testbench does.
TESTBENCH = "tb/dru_tb.sv"
ANCHOR = "    lat_span = 16;\n    beat_gap_max = 0;\n    req_gap_pct = 0;\n"
LATENCY_ARGS = """
    // Latency sweep
    if ($value$plusargs("rate_latency=%d", lat_min) | $value$plusargs("rate_span=%d", lat_span)) begin
      note($sformatf("memory latency %0d to %0d clk_core cycles", lat_min, lat_min + lat_span - 1));
      if (lat_min < 1 || lat_span < 1) begin
        fail("rate setup", $sformatf("latency %0d with span %0d", lat_min, lat_span));
        return;
      end
    end
"""


def sweep_copy(folder):
    text = (ROOT / TESTBENCH).read_text()
    start = text.find("task automatic run_throughput")
    if start < 0 or text.count(ANCHOR, start, text.find("endtask", start)) != 1:
        fail(f"no single place for the latency plusargs in the throughput task of {TESTBENCH}")
    place = text.index(ANCHOR, start) + len(ANCHOR)
    copy = folder / "dru_tb.sv"
    copy.write_text(text[:place] + LATENCY_ARGS + text[place:])
    return str(copy)


def build(folder, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    files = [sweep_copy(folder) if name == TESTBENCH else name for name in bench["files"]]
    if TESTBENCH not in bench["files"]:
        fail(f"{TESTBENCH} is not among the testbench files of design.json")
    sources = design["files"] + [ICG_MODEL] + files
    command = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
               "-j", str(jobs), "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + sources
    log = folder / "build.log"
    (folder / "build.cmd").write_text(shlex.join(command) + "\n")
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    binary = folder / "obj" / "bench"
    if status != 0 or not binary.exists():
        fail(f"build exit {status}, see {log}")
    return binary


def run(binary, folder, timeout, job):
    test, period, latency, seed = job
    name = f"{test}_p{period}_s{seed}_" + (f"L{latency}" if latency is not None else "default")
    command = [str(binary), f"+verilator+seed+{seed}", f"+seed={seed}", f"+test={test}"]
    if latency is not None:
        command.append(f"+rate_latency={latency}")
    command.append(f"+period_ns={period}")
    log = folder / "runs" / f"{name}.log"
    (folder / "runs" / f"{name}.cmd").write_text(f"cd {ROOT} && {shlex.join(command)}\n")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s\n")
        return job, None, f"{name}: timed out after {timeout} s"
    text = result.stdout + result.stderr
    log.write_text(text)

    # Verdict
    figures = FIGURE.findall(text)
    cycles = CYCLES.search(text)
    problems = []
    if result.returncode != 0:
        problems.append(f"exit {result.returncode}")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        problems.append("no BENCH PASS")
    if len(figures) != 1 or not cycles:
        problems.append(f"{len(figures)} FIGURE lines")
    if latency is not None:
        shown = LATENCY.search(text)
        if not shown or (int(shown[1]), int(shown[2])) != (latency, latency + SPAN - 1):
            problems.append("latency plusarg not applied")
    if problems:
        return job, None, f"{name}: {', '.join(problems)}, see {log}"
    return job, (float(figures[0][1]), int(cycles[2]), int(cycles[1])), None


def spread(values):
    low = min(values)
    high = max(values)
    return f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"


# Judged on the cycle counts, since a figure printed as 4.00 can be above the goal
def holds(results, tests, period, latencies, seeds):
    ranges = []
    previous = False
    for latency in latencies:
        good = all(results[(test, period, latency, seed)][1] <= GOAL * results[(test, period, latency, seed)][2]
                   for test in tests for seed in seeds)
        if good and previous:
            ranges[-1][1] = latency
        elif good:
            ranges.append([latency, latency])
        previous = good
    if not ranges:
        return "at none of the latencies run"
    return " and ".join(f"{low} to {high}" if low != high else f"{low}" for low, high in ranges) + " cycles"


def paragraph(text):
    return textwrap.fill(text, width=100) + "\n"


def table(results, options, command, runs, elapsed, compared):
    tests = options.tests
    periods = options.periods
    latencies = options.latencies
    seeds = options.seeds
    names = " and ".join(f"``+test={test}``" for test in tests)
    longest = max(latencies)
    share = []
    for test in tests:
        lines = results[(test, periods[0], longest, seeds[0])][2]
        share.append(f"{longest / lines:.2f} cycles per line for {test} ({lines:,} lines)")
    text = "Throughput against memory latency\n=================================\n\n"
    text += paragraph("This file is written by ``scripts/rate_latency.py`` and is not edited by hand.") + "\n"
    text += paragraph(
        f"We ran the top-level testbench's throughput tests ({names}) with the memory latency set by "
        f"``+rate_latency=L``. Each beat of a read returns after L plus 0 to {SPAN - 1} ``clk_core`` cycles, "
        "drawn for every beat, so the two beats of a read and the reads themselves come back in random "
        "order. The host is always ready and the memory takes a request in every cycle. ``clk_cxl`` runs "
        "at 0.998 of ``clk_core``, as the testbench ties them.") + "\n"
    text += paragraph(
        "Every point was run with seeds " + ", ".join(str(seed) for seed in seeds)
        + " (``+seed=N +verilator+seed+N``) at each ``clk_core`` period. The table gives the lowest and "
        "highest figure over the seeds, in ``clk_core`` cycles per line. The testbench counts from the "
        "first request taken to the last beat, so each figure also holds the latency of the first reads, "
        f"which nothing overlaps. At L = {longest} that alone is about " + " and ".join(share) + ".") + "\n"
    if compared:
        text += paragraph(
            "Without ``+rate_latency`` the testbench keeps its own latency of 64 plus 0 to 15 cycles. "
            "Those runs were made too, and their cycle counts equal the runs at L = 64.") + "\n"
    text += ".. code-block:: text\n\n   " + command + "\n\n"
    text += paragraph(f"The {runs} runs ran at most {options.jobs} at once.") + "\n"

    # RESULTS
    text += "Results\n-------\n\n.. list-table::\n   :header-rows: 1\n\n   * - L (cycles)\n"
    for period in periods:
        for test in tests:
            text += f"     - {test}, {period} ns\n"
    for latency in latencies:
        text += f"   * - {latency}\n"
        for period in periods:
            for test in tests:
                values = [results[(test, period, latency, seed)][0] for seed in seeds]
                text += f"     - {spread(values)}\n"
    text += "\n" + paragraph(f"Every case and seed stays at or below {GOAL} cycles per line for the latencies "
                              "below. This is judged on the cycle counts, so a figure printed as 4.00 can "
                              "still be a miss.") + "\n"
    for period in periods:
        text += f"- {period} ns: {holds(results, tests, period, latencies, seeds)}\n"
    return text


def main():
    parser = argparse.ArgumentParser(description="testbench throughput against memory latency")
    parser.add_argument("--build", required=True, type=Path, help="folder for the build and run logs")
    parser.add_argument("--out", type=Path, default=ROOT / "runs" / "rate_latency.rst")
    parser.add_argument("--tests", nargs="+", default=["workload", "raw"])
    parser.add_argument("--periods", nargs="+", default=["1.0", "0.833"])
    parser.add_argument("--latencies", nargs="+", type=int,
                        default=[10, 20, 30, 40, 50, 64, 80, 100, 120, 150, 180, 210, 240, 270, 300])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds per run")
    options = parser.parse_args()
    if not 1 <= options.jobs <= 4:
        fail("--jobs must be 1 to 4")
    # The build folder is left out of the command that the table shows, so that the table does not
    # depend on where it was built.
    shown = [arg for index, arg in enumerate(sys.argv[1:]) if arg != "--build" and sys.argv[index] != "--build"]
    command = " ".join(["python3 scripts/rate_latency.py --build BUILD", shlex.join(shown)]).rstrip()
    start = time.time()

    # BUILD
    folder = options.build.resolve()
    (folder / "runs").mkdir(parents=True, exist_ok=True)
    binary = build(folder, options.jobs)
    built = time.time()
    print(f"built {binary} in {built - start:.0f} s")

    # RUNS
    jobs = [(test, period, latency, seed) for period in options.periods for test in options.tests
            for latency in [None] + options.latencies for seed in options.seeds]
    results = {}
    errors = []
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for job, result, error in pool.map(lambda job: run(binary, folder, options.timeout, job), jobs):
            if error:
                errors.append(error)
            else:
                results[job] = result
    if errors:
        for error in errors:
            print(error, file=sys.stderr)
        fail(f"{len(errors)} of {len(jobs)} runs failed, no table written")

    # DEFAULT AGAINST 64
    compared = 64 in options.latencies
    if compared:
        for test, period, latency, seed in jobs:
            if latency is None and results[(test, period, None, seed)] != results[(test, period, 64, seed)]:
                fail(f"{test} at {period} ns seed {seed}: default run differs from +rate_latency=64")

    # TABLE
    swept = {job: value for job, value in results.items() if job[2] is not None}
    elapsed = (built - start, time.time() - built)
    options.out.write_text(table(swept, options, command, len(jobs), elapsed, compared))
    for job in sorted(swept, key=lambda job: (job[1], job[0], job[2], job[3])):
        print(" ".join(str(part) for part in job), *swept[job])
    print(f"wrote {options.out} after {sum(elapsed):.0f} s")


if __name__ == "__main__":
    main()
