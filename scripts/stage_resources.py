#!/usr/bin/env python3
"""Wall time and peak memory of each stage of a make signoff run.

Usage: stage_resources.py BUILD_DIR MEMORY_LOG START

BUILD_DIR is the build folder of the run (with flow/frozen, flow/kit and
signoff/). MEMORY_LOG holds lines "epoch used_MiB" sampled from free(1)
while the run went on, and START is the run's start in epoch seconds.
"""
import json
import os
import re
import sys

if len(sys.argv) != 4 or not sys.argv[3].isdigit():
    sys.exit(__doc__.strip().splitlines()[2])
build, memory_log = sys.argv[1:3]
start = int(sys.argv[3])


def fail(message):
    sys.exit(f"stage_resources: {message}")


# MEMORY SAMPLES
samples = []
try:
    with open(memory_log) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                fail(f"{memory_log}:{number}: cannot parse '{line.strip()}'")
            samples.append((int(fields[0]), int(fields[1])))
except OSError as error:
    fail(f"cannot read {memory_log}: {error}")
if not samples:
    fail(f"no samples in {memory_log}")


def machine_peak(start, end):
    inside = [used for time, used in samples if start <= time <= end]
    if not inside:
        return "no sample"
    return f"{max(inside) / 1024:.1f} GB"


# ORFS STEPS
# Each ORFS step's log ends with GNU time's line, which gives the step's
# wall time and the peak resident memory of its process.
time_line = re.compile(r"Elapsed time: (\S+)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def seconds(text):
    value = 0.0
    for part in text.split(":"):
        value = value * 60 + float(part)
    return value


print(f"{'run':6} {'step':28} {'wall':>9} {'peak':>9}")
for run in ("frozen", "kit"):
    logs = os.path.join(build, "flow", run, "logs", "asap7", "admission_bank", "base")
    if not os.path.isdir(logs):
        fail(f"no log folder {logs}")
    found = 0
    for name in sorted(os.listdir(logs)):
        if not name.endswith(".log"):
            continue
        with open(os.path.join(logs, name), errors="replace") as handle:
            matches = time_line.findall(handle.read())
        if not matches:
            continue
        wall, peak = matches[-1]
        found += 1
        print(f"{run:6} {name[:-4]:28} {seconds(wall):8.0f}s {int(peak) / 1048576:7.1f}GB")
    if not found:
        fail(f"no step log with a time line in {logs}")

# PHASES
# Each phase runs from the stamp or report that opens it to the one that
# closes it. The machine's used memory covers every process, so the ECO's
# figure includes the frozen design's sign-off beside it.
stamps = {
    "start": None,
    "frozen built": os.path.join(build, "flow", "frozen", "stamps", "views.done"),
    "ECO built": os.path.join(build, "flow", "kit", "stamps", "views.done"),
    "frozen signed off": os.path.join(build, "signoff", "frozen", "report.json"),
    "ECO signed off": os.path.join(build, "signoff", "kit", "report.json"),
}
times = {"start": start}
for label, path in stamps.items():
    if path is None:
        continue
    if not os.path.exists(path):
        fail(f"no {path}")
    times[label] = int(os.path.getmtime(path))
phases = [
    ("frozen design to views", "start", "frozen built"),
    ("ECO to views", "frozen built", "ECO built"),
    ("frozen design's sign-off", "frozen built", "frozen signed off"),
    ("ECO's sign-off", "ECO built", "ECO signed off"),
]
print()
print(f"{'phase':26} {'from':>7} {'to':>7} {'wall':>7} {'machine peak':>13}")
for label, opens, closes in phases:
    begin, end = times[opens], times[closes]
    print(f"{label:26} {(begin - start) / 60:5.0f}min {(end - start) / 60:5.0f}min "
          f"{(end - begin) / 60:5.0f}min {machine_peak(begin, end):>13}")
for label in ("frozen signed off", "ECO signed off"):
    with open(stamps[label]) as handle:
        report = json.load(handle)
    slowest = max(report["checks"].items(), key=lambda item: item[1].get("seconds", 0))
    print(f"{label}: verdict {report['verdict']}, slowest check {slowest[0]} {slowest[1]['seconds']:.0f} s")
end = max(times.values())
print(f"whole run: {(end - start) / 60:.0f} min, machine peak {machine_peak(start, end)}")
