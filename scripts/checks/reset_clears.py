#!/usr/bin/env python3
"""Runs reset_phase with the crossing FIFO clear watch bound into the design."""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys


def bench_passed(log_path, returncode):
    # The simulator's own closing report lines start with "- ".
    lines = [line for line in log_path.read_text().splitlines()
             if line.strip() and not line.startswith("- ")]
    return returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" \
        and not any("BENCH FAIL" in line for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the base or of an ECO tree")
    parser.add_argument("--build", required=True, help="two-state simulator command that builds a binary")
    parser.add_argument("--models", default="", help="cell and memory models")
    parser.add_argument("--seeds", default="1 2 3")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    objects = work / "obj"

    # The watch sits beside the testbench's top file, in the base or in the tree.
    tops = [name for name in bench["files"] if pathlib.Path(name).stem == bench["top"]]
    if not tops:
        print(f"no file of {bench['top']} among the bench files of {args.design}")
        return 1
    watch = pathlib.Path(tops[0]).parent / "ifu_tb_clear_watch.sv"
    if not watch.is_file():
        print(f"no clear watch at {watch}")
        return 1
    files = [name for name in bench["files"] if name != tops[0]] + [str(watch), tops[0]]

    # build
    command = shlex.split(args.build) + shlex.split(args.models) + design["files"] + files
    command += ["--top-module", bench["top"], "-Mdir", str(objects)]
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"reset clears: build failed, see {work / 'build.log'}")
        return 1

    # one run of reset_phase for each seed
    period = design["clocks"][0]["period_ns"]
    binary = objects / f"V{bench['top']}"
    seeds = args.seeds.split()
    failed = []
    for seed in seeds:
        log_path = work / f"reset_phase_seed{seed}.log"
        with open(log_path, "w") as log:
            run = subprocess.run([str(binary), "+test=reset_phase", f"+seed={seed}", f"+period_ns={period}"],
                                 stdout=log, stderr=subprocess.STDOUT, timeout=600)
        passed = bench_passed(log_path, run.returncode)
        errors = [line for line in log_path.read_text().splitlines() if "ERROR" in line]
        print(f"{'PASS' if passed else 'FAIL'} reset_phase seed {seed} {errors[0] if errors else ''}".rstrip())
        if not passed:
            failed.append(seed)

    print(f"reset clears: {len(seeds) - len(failed)} of {len(seeds)} seeds pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
