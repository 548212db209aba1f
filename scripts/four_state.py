#!/usr/bin/env python3
"""Reset the design from unknown in the four-state simulator and list the outputs left unknown."""
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import FLAVOUR, KIT_MODELS, MACRO_MODELS  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan" / "four_state_tb.sv"
FINDING = re.compile(r"^FOUR_STATE unknown (.+): (\d+) samples from ([\d.]+) ns$")


def rtl_sources(design, models, replacements):
    description = json.loads(design.read_text())
    files = [str(ROOT / name) for name in description["files"]]
    for old, new in replacements.items():
        if old not in files:
            raise ValueError(f"{old} is not a source of {design}")
        files[files.index(old)] = new
    lines = [f"+incdir+{ROOT / folder}" for folder in description.get("inc") or []]
    return lines + files + ["-f", str(models)]


def netlist_sources(netlist, kit_models, out):
    models = [kit_models / name for name in KIT_MODELS] + sorted(MACRO_MODELS.glob("*.v"))
    for model in models:
        if not model.is_file():
            raise ValueError(f"no cell model {model}")

    # Only RVT models ship with the kit, so the run-time copy names every cell by its RVT twin.
    copy = out / "netlist.v"
    copy.write_text(FLAVOUR.sub(r"\1R", netlist.read_text()))
    return [str(model) for model in models] + [str(copy)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", type=Path, help="design.json, for the RTL")
    source.add_argument("--netlist", type=Path, help="a flat netlist")
    parser.add_argument("--models", type=Path, default=ROOT / "rtl" / "sim_models.f",
                        help="file list of the models that the RTL instantiates")
    parser.add_argument("--kit-models", type=Path, help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="simulate COPY in place of the RTL file SOURCE")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="simulator command, sources and top are appended")
    parser.add_argument("--time-limit", type=int, default=300, help="seconds")
    arguments = parser.parse_args()

    started = time.monotonic()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "sim.log").unlink(missing_ok=True)

    if arguments.design:
        replacements = {}
        for pair in arguments.replace:
            old, _, new = pair.partition("=")
            replacements[str((ROOT / old).resolve())] = str(Path(new).resolve())
        sources = rtl_sources(arguments.design, arguments.models.resolve(), replacements)
    else:
        if not arguments.kit_models:
            raise ValueError("--kit-models is needed with --netlist")
        sources = netlist_sources(arguments.netlist, arguments.kit_models, out)
    (out / "sources.f").write_text("\n".join(sources + [str(TESTBENCH)]) + "\n")

    command = shlex.split(arguments.simulator) + ["-f", str(out / "sources.f"), "--top", "four_state_tb"]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    with open(out / "sim.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.time_limit).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    simulated = time.monotonic()

    findings = []
    failures = []
    verdict = None
    for line in (out / "sim.log").read_text(errors="replace").splitlines():
        match = FINDING.match(line)
        if match:
            findings.append((match.group(1), int(match.group(2)), float(match.group(3))))
        elif line.startswith("FOUR_STATE FAIL ") and "failures" not in line:
            failures.append(line[len("FOUR_STATE FAIL "):])
        if line.startswith(("FOUR_STATE PASS", "FOUR_STATE FAIL")):
            verdict = line

    checked = {"trk_ready", "seed_ready", "dec_valid", "axi_awready", "axi_wready", "axi_arready",
               "axi_bvalid", "axi_rvalid", "dec_data with dec_valid", "axi_bresp with axi_bvalid",
               "axi_rresp with axi_rvalid", "axi_rdata with axi_rvalid"}
    print(f"{'output':<28} {'unknown samples':>15} {'first at':>12}  verdict")
    for name, count, first in sorted(findings):
        role = "fails" if name in checked else "listed only"
        print(f"{name:<28} {count:>15} {first:>9.3f} ns  {role}")
    if not findings:
        print("no output was unknown once its reset had acted")
    print(f"{arguments.design or arguments.netlist}: simulated {simulated - started:.0f} s")

    problems = [f"the testbench: {failure}" for failure in failures]
    if status != 0:
        problems.append(f"simulation ended with status {status}, see {out / 'sim.log'}")
    if verdict is None or not verdict.startswith("FOUR_STATE PASS"):
        problems.append(f"the testbench gave {verdict or 'no verdict'}")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 1
    print("PASS  every control output known after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
