#!/usr/bin/env python3
"""Benches of the whole block at its pins, built with Verilator against one RTL folder."""

import argparse
import os
import re
import shutil
import subprocess
import sys

# each bench with the failure that it is written to catch
BENCHES = {
    "decision_hold_tb": r"BENCH FAIL.*dec_data changed while dec_valid low",
    "shift_clocks_tb": r"%Error.*rose with \w+ low, a clock edge without",
    "latency_wait_tb": r"BENCH FAIL.*latency field",
}

# the clock gate of the polar-slope table's macro, held open
STUCK_FILE = "sram_256x64.sv"
STUCK_TEXT = ".enable(enable),"
STUCK_REPLACEMENT = ".enable(1'b1),"
STUCK_MACRO = "u_polar_slope.u_macro"


def build(root, bench, folder, threads):
    objects = os.path.join(folder, "obj_" + bench)
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-j", str(threads), "--timescale", "1ns/1ps",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", objects,
               "-f", "tests/unit/%s.f" % bench, "--top-module", bench, "-o", "sim"]
    log = os.path.join(folder, bench + "_build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("%s: build failed, see %s" % (bench, log))
        return None
    return os.path.join(objects, "sim")


def run(root, binary, plusargs, log):
    try:
        result = subprocess.run([binary, "+verilator+seed+1"] + plusargs, cwd=root, capture_output=True,
                                text=True, timeout=600)
        text, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        text, status = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n", "time-out"
    with open(log, "w") as handle:
        handle.write(text)
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = (status == 0 and bool(verdicts) and verdicts[-1].startswith("BENCH PASS")
              and not any("BENCH FAIL" in line or "%Error" in line for line in lines))
    errors = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    summary = verdicts[-1] if passed else (errors[0] if errors else "no verdict, status %s" % status)
    return passed, lines, summary


def root_for(rtl, folder):
    root = os.path.join(folder, "root")
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(os.path.join(root, "tests"))
    os.symlink(os.path.abspath(rtl), os.path.join(root, "rtl"))
    os.symlink(os.path.abspath("tests/unit"), os.path.join(root, "tests", "unit"))
    return root


def stuck_gate(rtl, folder, threads):
    # the same func run on the RTL as it is must pass, or a failure below proves nothing
    control = os.path.join(folder, "control")
    os.makedirs(control, exist_ok=True)
    root = root_for(rtl, control)
    binary = build(root, "shift_clocks_tb", control, threads)
    if binary is None:
        return 1
    passed, _, summary = run(root, binary, ["+mode=func"], os.path.join(control, "func.log"))
    print("func mode on %s: %s" % (rtl, summary))
    if not passed:
        return 1

    copy = os.path.join(folder, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl, copy)
    source = os.path.join(copy, STUCK_FILE)
    with open(source) as handle:
        content = handle.read()
    if content.count(STUCK_TEXT) != 1:
        raise SystemExit("%s: %s found %d times, once expected"
                         % (STUCK_FILE, STUCK_TEXT, content.count(STUCK_TEXT)))
    with open(source, "w") as handle:
        handle.write(content.replace(STUCK_TEXT, STUCK_REPLACEMENT))
    root = root_for(copy, folder)
    binary = build(root, "shift_clocks_tb", folder, threads)
    if binary is None:
        return 1

    # The wrapper's assertion fails at the same edges, so errors are let through until the macro
    # model's own check has spoken.
    log = os.path.join(folder, "stuck_gate.log")
    passed, lines, summary = run(root, binary, ["+mode=func", "+verilator+error+limit+1000"], log)
    named = [line for line in lines if "%Error" in line and STUCK_MACRO in line]
    if passed or not named:
        print("clock gate enable of %s tied to 1: NOT CAUGHT (%s), see %s" % (STUCK_FILE, summary, log))
        return 1
    print("clock gate enable of %s tied to 1: caught, %s" % (STUCK_FILE, named[0].strip()))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the RTL folder under test")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--bench", action="append", choices=sorted(BENCHES))
    parser.add_argument("--expect-fail", action="store_true",
                        help="every bench must fail, each with the failure it is written for")
    parser.add_argument("--stuck-gate", action="store_true",
                        help="a copy of the RTL with one macro clock gate held open must fail shift_clocks_tb in func mode")
    options = parser.parse_args()
    if not os.path.isfile(os.path.join(options.rtl, "vertex_selector.sv")):
        raise SystemExit("no RTL in %s" % options.rtl)
    folder = os.path.abspath(options.build)
    os.makedirs(folder, exist_ok=True)

    if options.stuck_gate:
        return stuck_gate(options.rtl, folder, options.threads)

    root = root_for(options.rtl, folder)
    verdict = True
    for bench in options.bench or list(BENCHES):
        reason = BENCHES[bench]
        binary = build(root, bench, folder, options.threads)
        if binary is None:
            verdict = False
            continue
        log = os.path.join(folder, bench + ".log")
        passed, lines, summary = run(root, binary, [], log)
        if not options.expect_fail:
            print("%s: %s" % (bench, summary if passed else "FAIL, %s (see %s)" % (summary, log)))
            verdict = verdict and passed
            continue
        caught = [line for line in lines if re.search(reason, line)]
        if passed:
            print("%s: passed, a failure was expected (see %s)" % (bench, log))
        elif not caught:
            print("%s: failed for another reason, %s (see %s)" % (bench, summary, log))
        else:
            print("%s: fails as expected, %s" % (bench, caught[0].strip()))
        verdict = verdict and not passed and bool(caught)
    if options.expect_fail:
        print("port benches: %s" % ("every bench fails for its reason" if verdict else "FAIL"))
    else:
        print("port benches: %s" % ("pass" if verdict else "FAIL"))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
