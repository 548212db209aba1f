#!/usr/bin/env python3
"""Unit testbenches with Verilator; with --bad, the broken copies of tests/cases/unit must fail."""

import argparse
import os
import shutil
import subprocess
import sys

BENCHES = {
    "track_lane_tb": [1, 2],
    "seed_link_tb": [1, 2, 3],
    "front_tb": [1, 2],
}


def build(root, bench, folder, threads):
    objects = os.path.join(folder, "obj_" + bench)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads),
               "--timescale", "1ns/1ps", "--Mdir", objects,
               "-f", "tests/unit/%s.f" % bench, "-f", "rtl/sim_models.f",
               "--top-module", bench, "-o", "sim"]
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


def run_bench(root, bench, folder, threads):
    binary = build(root, bench, folder, threads)
    if binary is None:
        return False
    verdict = True
    for seed in BENCHES[bench]:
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
    options = parser.parse_args()
    root = os.getcwd()
    os.makedirs(options.build, exist_ok=True)

    if not options.bad:
        results = [run_bench(root, bench, options.build, options.threads) for bench in BENCHES]
        print("unit benches: %s" % ("pass" if all(results) else "FAIL"))
        return 0 if all(results) else 1

    failures = 0
    for number, (bench, name, text, replacement) in enumerate(mutations("tests/cases/unit/mutations.txt")):
        copy = os.path.abspath(os.path.join(options.build, "bad", str(number)))
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree("rtl", os.path.join(copy, "rtl"))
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
        caught = not run_bench(copy, bench, copy, options.threads)
        print("mutation %d in %s: %s" % (number, name, "caught" if caught else "NOT CAUGHT"))
        failures += 0 if caught else 1
    print("broken copies: %s" % ("all caught" if failures == 0 else "%d not caught" % failures))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
