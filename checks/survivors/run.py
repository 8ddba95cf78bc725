#!/usr/bin/env python3
"""Build the mutated lane copies, run them beside the original lane and judge each mutant."""

import argparse
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
TOP = "survivors_tb"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
FIELD = re.compile(r'(\w+)=("[^"]*"|\S+)')
PHASE = re.compile(r"(\w+):(\d+)/(\d+)/(\d+)")


def mutant_copy(name, patch, lane_files, build):
    """Copy the lane RTL, apply the patch and suffix every lane module name."""
    root = build / name
    shutil.rmtree(root, ignore_errors=True)
    for source in lane_files:
        target = root / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)

    # The patch must apply exactly, so that a change of the RTL under it
    # stops the run instead of mutating something else.
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "--batch", "--silent",
                             "--no-backup-if-mismatch", "-d", str(root), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch.name} does not apply to the RTL:\n{result.stdout}{result.stderr}")

    copies = [root / source for source in lane_files]
    modules = sorted({match for copy in copies for match in MODULE.findall(copy.read_text())})
    rename = re.compile(r"\b(" + "|".join(modules) + r")\b")
    for copy in copies:
        copy.write_text(rename.sub(lambda match: f"{match.group(1)}_{name}", copy.read_text()))
    return copies


def judge(record, control):
    excited = record["excited"]
    mismatches = record["mismatches"]
    if mismatches > 0:
        verdict = "observed"
    elif excited == 0:
        verdict = "not excited"
    else:
        verdict = "not observed"
    good = verdict == "observed" if control else verdict == "not observed"
    return verdict, good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, sources and options follow")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--package", nargs="+", required=True)
    parser.add_argument("--common", nargs="*", default=[])
    parser.add_argument("--lane", nargs="+", required=True, help="lane RTL, as paths from the repository root")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first job, the others count up")
    parser.add_argument("--ops", type=int, default=7500, help="operations in each stimulus phase of a job")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run at once, one CPU each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--patches", type=pathlib.Path, default=HERE, help="folder of the mutants' patches")
    parser.add_argument("--bench", type=pathlib.Path, default=HERE / "survivors_tb.sv")
    args = parser.parse_args()

    patches = sorted(args.patches.glob("*.patch"))
    if not patches:
        print("survivors: FAIL no patch files")
        return 1
    names = [patch.stem for patch in patches]
    args.build.mkdir(parents=True, exist_ok=True)

    # Sources
    try:
        mutant_files = [copy for name, patch in zip(names, patches)
                        for copy in mutant_copy(name, patch, args.lane, args.build)]
    except (RuntimeError, OSError) as error:
        print(f"survivors: FAIL {error}")
        return 1
    file_list = args.build / "files.f"
    sources = args.models + args.package + args.common + args.lane + mutant_files + [args.bench]
    file_list.write_text("".join(f"{pathlib.Path(source).resolve()}\n" for source in sources))

    # Simulation
    # The simulator starts a thread for every CPU beyond the ones that
    # simulate, so the jobs are held to as many CPUs as there are jobs.
    cpus = sorted(os.sched_getaffinity(0))[-args.jobs:]
    os.sched_setaffinity(0, cpus)
    print(f"survivors: {args.jobs} jobs on CPUs {','.join(map(str, cpus))}, seeds {args.seed} to "
          f"{args.seed + args.jobs - 1}, {args.ops} operations a phase each")
    runs = []
    start = time.monotonic()
    for job in range(args.jobs):
        log = args.build / f"run_{job}.log"
        command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", TOP,
                                                 f"+seed={args.seed + job}", f"+ops={args.ops}"]
        print("survivors: " + " ".join(command) + f" > {log}")
        with log.open("w") as output:
            runs.append((log, subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)))
    failures = []
    for log, process in runs:
        try:
            status = process.wait(timeout=max(1, args.timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "time-out"
        lines = log.read_text().splitlines()
        if status != 0 or "HARNESS DONE" not in lines:
            failures.append(f"{log} did not finish (exit {status})")
            print("\n".join(lines[-20:]))
    seconds = time.monotonic() - start

    # Results, summed over the jobs
    records = {}
    phases = {}
    harness = {"unknown_outputs": 0, "protocol_errors": 0}
    reported = {"unknown_outputs": 0, "protocol_errors": 0}
    mismatch_lines = 0
    for log, _ in runs:
        for line in log.read_text().splitlines():
            fields = {key: value.strip('"') for key, value in FIELD.findall(line)}
            if line.startswith("MUTANT "):
                record = records.setdefault(fields["name"], dict(fields, ops=0, excited=0, propagated=0,
                                                                  mismatches=0, jobs=0))
                for key in ("ops", "excited", "propagated", "mismatches"):
                    record[key] += int(fields[key])
                record["jobs"] += 1
            elif line.startswith("PHASES "):
                counts = phases.setdefault(line.split()[1], {})
                for phase, *values in PHASE.findall(line):
                    counts[phase] = [total + int(value) for total, value in
                                     zip(counts.get(phase, [0, 0, 0]), values)]
            elif line.startswith("HARNESS ") and fields:
                for key in harness:
                    if key in fields:
                        harness[key] += int(fields[key])
                        reported[key] += 1
            elif line.startswith("STIMULUS "):
                print(line)
            elif line.startswith("MISMATCH ") and mismatch_lines < 12:
                mismatch_lines += 1
                print(line)

    for key, total in harness.items():
        if reported[key] != len(runs) or total != 0:
            failures.append(f"{key.replace('_', ' ')}: {total} in {reported[key]} of {len(runs)} jobs")
    for name in sorted(set(records) - set(names)):
        failures.append(f"{name} has no patch file")

    print(f"{'mutant':<21} {'operations':>10} {'excited':>8} {'propagated':>10} {'mismatches':>10}  verdict")
    for name in names:
        if name not in records:
            failures.append(f"{name} is not in the harness")
            continue
        record = records[name]
        if record["jobs"] != len(runs):
            failures.append(f"{name} is reported by {record['jobs']} of {len(runs)} jobs")
        control = name.startswith("control_")
        verdict, good = judge(record, control)
        print(f"{name:<21} {record['ops']:>10} {record['excited']:>8} {record['propagated']:>10} "
              f"{record['mismatches']:>10}  {verdict}")
        if not good:
            failures.append(f"{name} is {verdict}" + (", a control must be observed" if control else ""))

    # Where each count is taken, and the counts of each stimulus phase
    for name in names:
        if name in records:
            print(f"{name}: excited is {records[name]['excited_signal']}, "
                  f"propagated is {records[name]['propagated_signal']}")
            print(f"{'':<21} " + " ".join(f"{phase}:{'/'.join(map(str, counts))}"
                                          for phase, counts in phases.get(name, {}).items()))
    print("(excited/propagated/mismatches by stimulus phase)")
    print(f"survivors: simulation {seconds:.0f} s for {args.jobs} jobs")

    if failures:
        for failure in failures:
            print(f"survivors: FAIL {failure}")
        return 1
    print("survivors: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
