#!/usr/bin/env python3
"""Unit testbenches with Verilator; with --bad, the broken copies of tests/cases/unit must fail."""

import argparse
import os
import shutil
import subprocess
import sys

import run_back

BENCHES = {
    "track_lane_tb": [1, 2],
    "seed_link_tb": [1, 2, 3],
    "seed_fifo_tb": [1, 2],
    "front_tb": [1, 2],
}

# Benches run only when named. fit_engine_tb drives its inputs on the clock edge, and Verilator then
# lets the free registers take them in that edge but not the gated ones, so it runs four-state.
NAMED_BENCHES = {
    "fit_engine_tb": [1, 2],
}

# benches whose clk_core period can be set; their seed clock stays at the harness's 1,280 ps
PERIOD_BENCHES = {"seed_link_tb", "seed_fifo_tb"}


def build(root, bench, folder, threads, core_period_ps=None):
    objects = os.path.join(folder, "obj_" + bench)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads),
               "--timescale", "1ns/1ps", "--Mdir", objects,
               "-f", "tests/unit/%s.f" % bench, "-f", "rtl/sim_models.f",
               "--top-module", bench, "-o", "sim"]
    if core_period_ps is not None:
        command.append("-GCORE_HALF=%s" % (core_period_ps / 2000.0))
    log = os.path.join(folder, bench + "_build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("%s: build failed, see %s" % (bench, log))
        return None
    return os.path.join(objects, "sim")


def run(root, binary, seed):
    result = subprocess.run([binary, "+verilator+seed+%d" % seed], cwd=root, capture_output=True,
                            text=True, timeout=120)
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("-")]
    passed = (result.returncode == 0 and lines and lines[-1].startswith("BENCH PASS")
              and not any("BENCH FAIL" in line for line in lines))
    return passed, lines[-1] if lines else "no output"


def run_bench(root, bench, folder, threads, simulator=None, core_period_ps=None):
    seeds = dict(BENCHES, **NAMED_BENCHES)[bench]
    if simulator:
        return run_back.run_simulator(root, bench, {}, seeds, threads, simulator)
    binary = build(root, bench, folder, threads, core_period_ps)
    if binary is None:
        return False
    verdict = True
    for seed in seeds:
        passed, last = run(root, os.path.abspath(os.path.join(root, binary)), seed)
        print("%s seed %d: %s" % (bench, seed, last))
        verdict = verdict and passed
    return verdict


def mutations(path):
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split(" @@ ")]
            if len(fields) != 4:
                raise SystemExit("unreadable line in %s: %s" % (path, line.strip()))
            yield fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="run the broken copies, which must fail")
    parser.add_argument("--build", default="build/unit")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--rtl", default="rtl", help="the RTL folder under test, such as a derivative's copy")
    parser.add_argument("--bench", action="append", choices=sorted(dict(BENCHES, **NAMED_BENCHES)),
                        help="run only this bench; may be given more than once")
    parser.add_argument("--mutations", default="tests/cases/unit/mutations.txt")
    parser.add_argument("--simulator", help="run four-state by this script instead of Verilator, as run_back.py does")
    parser.add_argument("--core-period-ps", type=float,
                        help="clk_core period of %s in Verilator; without it, the benches' own 869.5 ps"
                        % " and ".join(sorted(PERIOD_BENCHES)))
    options = parser.parse_args()
    # the benches build from a copy of the sources, so the build folder must not be relative
    options.build = os.path.abspath(options.build)
    os.makedirs(options.build, exist_ok=True)
    benches = options.bench or list(BENCHES)
    simulator = os.path.abspath(options.simulator) if options.simulator else None
    period = options.core_period_ps

    # a period that a bench would not take is refused rather than left out
    if period is not None:
        others = sorted(set(benches) - PERIOD_BENCHES)
        if period <= 0:
            raise SystemExit("--core-period-ps must be positive")
        if simulator or others:
            raise SystemExit("--core-period-ps sets only %s in Verilator, not %s"
                             % (" and ".join(sorted(PERIOD_BENCHES)), ", ".join(others) or "the simulator"))
        print("clk_core period %g ps" % period)

    # another RTL folder is read through a root of its own beside the benches
    root = os.getcwd()
    if os.path.abspath(options.rtl) != os.path.abspath("rtl"):
        if not os.path.isfile(os.path.join(options.rtl, "seed_link.sv")):
            raise SystemExit("no RTL in %s" % options.rtl)
        root = os.path.abspath(os.path.join(options.build, "root"))
        shutil.rmtree(root, ignore_errors=True)
        os.makedirs(os.path.join(root, "tests"))
        os.symlink(os.path.abspath(options.rtl), os.path.join(root, "rtl"))
        os.symlink(os.path.abspath("tests/unit"), os.path.join(root, "tests", "unit"))

    if not options.bad:
        results = [run_bench(root, bench, options.build, options.threads, simulator, period) for bench in benches]
        print("unit benches: %s" % ("pass" if all(results) else "FAIL"))
        return 0 if all(results) else 1

    failures = 0
    for number, (bench, name, text, replacement) in enumerate(mutations(options.mutations)):
        if options.bench and bench not in options.bench:
            continue
        copy = os.path.abspath(os.path.join(options.build, "bad", str(number)))
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(options.rtl, os.path.join(copy, "rtl"))
        shutil.copytree("tests/unit", os.path.join(copy, "tests", "unit"))
        source = os.path.join(copy, name)
        with open(source) as handle:
            content = handle.read()
        if text not in content:
            print("mutation %d: text not found in %s" % (number, name))
            failures += 1
            continue
        with open(source, "w") as handle:
            handle.write(content.replace(text, replacement))
        caught = not run_bench(copy, bench, copy, options.threads, simulator, period)
        print("mutation %d in %s: %s" % (number, name, "caught" if caught else "NOT CAUGHT"))
        failures += 0 if caught else 1
    print("broken copies: %s" % ("all caught" if failures == 0 else "%d not caught" % failures))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
