#!/usr/bin/env python3
"""Run the top-level testbench on many seeds and report every failing run."""

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys
import time


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part.strip())
        if not match:
            raise SystemExit(f"regression: bad seed list {text!r}")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first:
            raise SystemExit(f"regression: bad seed range {part!r}")
        seeds.extend(range(first, last + 1))
    return seeds


def parse_plan(items, default_seeds):
    plan = []
    for item in items:
        name, _, seeds = item.partition(":")
        if not re.fullmatch(r"[a-z_]+", name):
            raise SystemExit(f"regression: bad test name {name!r}")
        plan.append((name, parse_seeds(seeds) if seeds else default_seeds))
    return plan


def judge(log_path, status):
    text = log_path.read_text(errors="replace")
    failure = re.search(r"^BENCH FAIL.*$", text, re.MULTILINE)
    if failure:
        return failure.group(0)
    if status != 0:
        return f"simulator exit status {status} without a BENCH FAIL line"
    if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        return "no BENCH PASS line"
    return None


# the latency check in the top module prints each new worst figure of a run
LATENCY_WORST = re.compile(r"latency check: worst (\d+) cycles from a gather line to output staging")


def latency_worst(log_path):
    figures = [int(value) for value in LATENCY_WORST.findall(log_path.read_text(errors="replace"))]
    return max(figures) if figures else None


def run_one(command, out_dir, test, seed, timeout):
    log_path = out_dir / test / f"seed{seed}.log"
    arguments = command + [f"+test={test}", f"+seed={seed}"]
    with log_path.open("w") as log:
        log.write(shlex.join(arguments) + "\n")
        log.flush()
        try:
            status = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return test, seed, f"killed after {timeout} s", latency_worst(log_path)
    return test, seed, judge(log_path, status), latency_worst(log_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True, help="simulator command line without the test and seed")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seeds", default="1-100", help="default seeds, such as 1-100 or 1,5,9")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--each", action="store_true", help="print PASS or FAIL for every run")
    parser.add_argument("--label", default="", help="printed before the test name in each run's line")
    parser.add_argument("tests", nargs="+", help="TEST or TEST:SEEDS")
    arguments = parser.parse_args()

    command = shlex.split(arguments.command)
    plan = parse_plan(arguments.tests, parse_seeds(arguments.seeds))
    runs = [(test, seed) for test, seeds in plan for seed in seeds]
    for test, _ in plan:
        (arguments.out / test).mkdir(parents=True, exist_ok=True)

    # the first run builds the simulator's cache alone, the rest share it
    start = time.monotonic()
    results = [run_one(command, arguments.out, *runs[0], arguments.timeout)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(run_one, command, arguments.out, test, seed, arguments.timeout) for test, seed in runs[1:]]
        results += [job.result() for job in jobs]
    elapsed = time.monotonic() - start

    if arguments.each:
        label = f"{arguments.label} " if arguments.label else ""
        for test, seed, reason, _ in results:
            print(f"FAIL {label}{test} seed {seed}: {reason}" if reason else f"PASS {label}{test} seed {seed}")

    # summary
    lines = [f"{'test':<16}{'runs':>7}{'passed':>8}{'latency':>9}  failing seeds"]
    for test, seeds in plan:
        failed = sorted(seed for name, seed, reason, _ in results if name == test and reason)
        shown = " ".join(str(seed) for seed in failed[:20]) + (" ..." if len(failed) > 20 else "")
        figures = [worst for name, _, _, worst in results if name == test and worst is not None]
        worst = str(max(figures)) if figures else "-"
        lines.append(f"{test:<16}{len(seeds):>7}{len(seeds) - len(failed):>8}{worst:>9}  {shown}")
    judged = [(worst, test, seed) for test, seed, _, worst in results if worst is not None]
    if judged:
        worst, test, seed = max(judged, key=lambda item: (item[0], -item[2]))
        lines.append(f"LATENCY worst {worst} cycles to output staging, in {test} seed {seed}, "
                     f"{len(judged)} of {len(results)} runs judged")
    else:
        lines.append(f"LATENCY no write judged in {len(results)} runs")
    failures = [(test, seed, reason) for test, seed, reason, _ in results if reason]
    for test, seed, reason in sorted(failures)[:50]:
        lines.append(f"FAIL {test} seed {seed}: {reason}")
    verdict = "REGRESSION FAIL" if failures else "REGRESSION PASS"
    lines.append(f"{verdict}: {len(results) - len(failures)} of {len(results)} runs passed in {elapsed:.0f} s")
    summary = "\n".join(lines) + "\n"
    (arguments.out / "summary.txt").write_text(summary)
    sys.stdout.write(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
