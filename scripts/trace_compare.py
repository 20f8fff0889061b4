#!/usr/bin/env python3
"""Glenelg-SPMM port trace comparison."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
HARNESS = "tests/trace/spmm_trace_tb.sv"
DESIGN = "designs/spmm_tile.json"
TRIAL = "tests/cases/trial_trace.txt"
CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
LINE = re.compile(r"^(\d+) ([0-9a-f]{8})$")

# Exit codes: 1 for a difference, 2 when the comparison cannot run
DIFFERENT = 1
BROKEN = 2


class Broken(Exception):
    pass


def say(message):
    print(f"trace: {message}", flush=True)


def run(command, log_path, what):
    say(f"{what} (log in {os.path.relpath(log_path, ROOT)})")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise Broken(f"{what} failed with exit code {result.returncode}")


def design_files(rtl_dir=None):
    with open(os.path.join(ROOT, DESIGN)) as handle:
        files = json.load(handle)["files"]
    if rtl_dir:
        files = [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name
                 for name in files]
    missing = [name for name in files if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        raise Broken(f"{DESIGN} names missing files: {' '.join(missing)}")
    return files


def cell_models():
    flow_home = os.environ.get("FLOW_HOME", "")
    path = os.path.join(flow_home, CELL_MODELS)
    if not flow_home or not os.path.isfile(path):
        raise Broken(f"no model of ICGx2_ASAP7_75t_R: {path} is missing (is FLOW_HOME set?)")
    return path


def build(out_dir, jobs, rtl_dir):
    verilator = shutil.which(os.environ.get("VERILATOR", "verilator"))
    if verilator is None:
        raise Broken("verilator is not on PATH")
    macros = sorted(glob.glob(os.path.join(ROOT, "sim/macros/*.v")))
    if not macros:
        raise Broken("no macro models in sim/macros")
    obj = os.path.join(out_dir, "obj")
    binary = os.path.join(obj, "trace_tb")
    sources = [cell_models()] + macros + design_files(rtl_dir) + [HARNESS]

    listing = os.path.join(obj, "sources.txt")

    # Reuse the harness when it was built from the same files and is newer than each of them
    if os.path.isfile(binary) and os.path.isfile(listing):
        with open(listing) as handle:
            same = handle.read().split() == sources
        built = os.path.getmtime(binary)
        newest = max(os.path.getmtime(os.path.join(ROOT, name)) for name in sources + [DESIGN])
        if same and newest < built:
            say(f"harness {os.path.relpath(binary, ROOT)} is up to date")
            return binary

    os.makedirs(obj, exist_ok=True)
    if os.path.isfile(listing):
        os.remove(listing)
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(jobs), "--top-module", "spmm_trace_tb",
               "--Mdir", obj, "-o", "trace_tb"] + sources
    run(command, os.path.join(out_dir, "build.log"), "building the harness with Verilator")
    with open(listing, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    return binary


def simulate(binary, trace_path, out_dir):
    if os.path.exists(trace_path):
        os.remove(trace_path)
    # Start every register from zero and fix the seed, so that two runs of one RTL agree
    command = [binary, f"+trace={os.path.relpath(trace_path, ROOT)}", "+verilator+rand+reset+0",
               "+verilator+seed+1"]
    run(command, os.path.join(out_dir, "run.log"), "running the sustained workload")
    with open(os.path.join(out_dir, "run.log")) as log:
        lines = [line.rstrip("\n") for line in log]
    if not any(line.startswith("TRACE DONE") for line in lines):
        raise Broken("the harness ended without TRACE DONE")
    say(next(line for line in lines if line.startswith("TRACE DONE")))


def read_trace(path):
    """Return the cycle lines of a trace, skipping comment lines."""
    if not os.path.isfile(path):
        raise Broken(f"{os.path.relpath(path, ROOT)} does not exist")
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("#"):
                continue
            match = LINE.match(text)
            if not match:
                raise Broken(f"{os.path.relpath(path, ROOT)}:{number}: unreadable line {text!r}")
            entries.append((int(match.group(1)), match.group(2)))
    if not entries:
        raise Broken(f"{os.path.relpath(path, ROOT)} holds no cycle lines")
    for position, (cycle, _) in enumerate(entries):
        if cycle != position:
            raise Broken(f"{os.path.relpath(path, ROOT)}: cycle {cycle} found where {position} was due")
    return entries


def compare(reference_path, trace_path):
    reference = read_trace(reference_path)
    current = read_trace(trace_path)
    say(f"comparing {len(current)} cycles with {len(reference)} in {os.path.relpath(reference_path, ROOT)}")
    differing = [cycle for (cycle, digest), (_, wanted) in zip(current, reference) if digest != wanted]
    length_gap = abs(len(current) - len(reference))
    if length_gap:
        say(f"the traces differ in length: {len(current)} cycles now, {len(reference)} in the reference")
    if not differing and not length_gap:
        say(f"PASS: all {len(current)} cycles match")
        return 0
    first = differing[0] if differing else min(len(current), len(reference))
    say(f"first differing cycle: {first}")
    say(f"FAIL: {len(differing) + length_gap} of {max(len(current), len(reference))} lines differ")
    return DIFFERENT


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Broken(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def write_trial(trace_path, trial_path):
    entries = read_trace(trace_path)
    commit = git("rev-parse", "HEAD")
    tree = "clean" if not git("status", "--porcelain") else "not clean"
    rtl = "unchanged" if not git("status", "--porcelain", "--", *design_files()) else "changed"
    with open(trial_path, "w") as handle:
        handle.write(f"# generated by make trial-trace from RTL commit {commit}, work tree {tree}, "
                     f"RTL files {rtl} against that commit\n")
        handle.write("# one line a core cycle from the core reset release: cycle, CRC-32 of every port\n")
        for cycle, digest in entries:
            handle.write(f"{cycle} {digest}\n")
    say(f"wrote {len(entries)} cycles to {os.path.relpath(trial_path, ROOT)} (commit {commit}, tree {tree})")


def main():
    parser = argparse.ArgumentParser(description="Compare the tile's port trace with the trial RTL's.")
    parser.add_argument("--out", default="build/trace", help="build and trace folder")
    parser.add_argument("--reference", default=TRIAL, help="trace to compare with")
    parser.add_argument("--run-only", action="store_true", help="write the trace and compare nothing")
    parser.add_argument("--write-trial", action="store_true", help="write the trace as the trial reference")
    parser.add_argument("--rtl", help="take the files under rtl/ from this folder, to try a copy first")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads")
    arguments = parser.parse_args()

    out_dir = os.path.join(ROOT, arguments.out)
    trace_path = os.path.join(out_dir, "trace.txt")
    try:
        os.makedirs(out_dir, exist_ok=True)
        if arguments.rtl and arguments.write_trial:
            raise Broken("the trial trace is written from the RTL under rtl/ only")
        binary = build(out_dir, arguments.jobs, arguments.rtl)
        simulate(binary, trace_path, out_dir)
        say(f"wrote {os.path.relpath(trace_path, ROOT)}")
        if arguments.write_trial:
            write_trial(trace_path, os.path.join(ROOT, TRIAL))
            return 0
        if arguments.run_only:
            return 0
        return compare(os.path.join(ROOT, arguments.reference), trace_path)
    except (Broken, OSError) as error:
        say(f"ERROR: {error}")
        return BROKEN


if __name__ == "__main__":
    sys.exit(main())
