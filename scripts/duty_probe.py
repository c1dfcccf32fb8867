#!/usr/bin/env python3
"""Clock gate duty on the testbench's workload run against its plan.

usage: duty_probe.py DESIGN_JSON PLAN [--out FOLDER] [--patch FILE]
"""
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

WORKLOAD = "+test=workload"
TAP = Path(__file__).resolve().parent.parent / "tests" / "power" / "duty_tap.sv"


def read_plan(path):
    plan = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"FAIL duty probe: {path}:{number}: expected an instance path and a duty")
        plan.append((words[0], float(words[1])))
    return plan


def patched_sources(files, patch, out):
    """Copies of the design's RTL with a patch of rtl/NAME paths applied, in place of the originals."""
    root = out / "patched"
    shutil.rmtree(root, ignore_errors=True)
    (root / "rtl").mkdir(parents=True)
    for name in files:
        shutil.copy(name, root / "rtl" / Path(name).name)
    with open(patch) as handle:
        subprocess.run(["patch", "--quiet", "--no-backup-if-mismatch", "-p1", "-d", str(root)], stdin=handle, check=True)
    return [str(root / "rtl" / Path(name).name) for name in files]


def workload_command(design_path, patch, out):
    design = json.loads(Path(design_path).read_text())
    runs = [args for args in design["bench"]["plusargs"] if WORKLOAD in args.split()]
    if len(runs) != 1:
        sys.exit(f"FAIL duty probe: {design_path} lists {len(runs)} workload runs, not one")
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{key}={value}" for key, value in defines.items()]
    files = design["files"]
    if patch:
        files = patched_sources(files, patch, out)
    command = shlex.split(os.environ["RUN_SIM"])
    command += ["--top", design["bench"]["top"], "--seed", "1"]
    command += [f"-D{define}" for define in defines]
    command += shlex.split(os.environ.get("SIM_MODELS", ""))
    command += files + design["bench"]["files"] + [str(TAP)] + runs[0].split()
    return command


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("plan")
    parser.add_argument("--out", default="build/duty_probe")
    parser.add_argument("--patch", help="a change to the design's RTL, as for a broken case")
    args = parser.parse_args()
    if "RUN_SIM" not in os.environ:
        sys.exit("FAIL duty probe: RUN_SIM is not set")
    plan = read_plan(args.plan)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    command = workload_command(args.design, args.patch, out)
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    log = out / "workload.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()

    # tap paths without the tap itself, matched to the plan's paths at their end
    measured = {}
    for match in re.finditer(r"^DUTY (\S+)\.u_duty_tap (\d+) (\d+)$", text, re.M):
        measured[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    failures = []
    if status != 0 or "BENCH PASS" not in text:
        failures.append(f"FAIL workload run: exit {status}, no BENCH PASS in {log}")
    if not measured:
        failures.append(f"FAIL workload run: no gate was measured, see {log}")

    for path, planned in plan:
        found = [name for name in measured if name == path or name.endswith("." + path)]
        if len(found) != 1:
            what = "not found in the design" if not found else f"matches {len(found)} gates"
            failures.append(f"FAIL {path}: {what}")
            print(f"{path:60s} {'-':>8s} {planned:8.5f}  {'missing' if not found else 'ambiguous'}")
            continue
        enabled, cycles = measured[found[0]]
        duty = enabled / cycles if cycles else float("nan")
        verdict = "ok" if cycles and duty <= planned else "over"
        print(f"{path:60s} {duty:8.5f} {planned:8.5f}  {verdict}")
        if not cycles:
            failures.append(f"FAIL {path}: its clock never rose")
        elif duty > planned:
            failures.append(f"FAIL {path}: enabled {enabled} of {cycles} cycles, {duty:.5f} above the plan of {planned:.5f}")

    for line in failures:
        print(line)
    if failures:
        return 1
    print(f"PASS duty probe: {len(plan)} gates measured, none above its plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
