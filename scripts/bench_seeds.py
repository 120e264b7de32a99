#!/usr/bin/env python3
# ============================================================================
# bench_seeds.py  Every bench run at seeds 1 to N
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

FAILURE_WORDS = ("BENCH FAIL", "%Error", "Assertion failed", "%Fatal", "Segmentation fault")


def read_command(path):
    """Shell command of one sign-off bench run, from the .cmd file beside its log."""
    text = path.read_text().strip()
    if not text:
        raise SystemExit(f"bench_seeds: empty command file {path}")
    return text


def with_seed(command, seed):
    # The bench reads +seed=N; any seed already given is replaced
    command = re.sub(r"\s\+seed=\d+", "", command)
    return f"{command} +seed={seed}"


def judge(log_text, returncode):
    # The sign-off's probe lines and Verilator's closing report follow the bench's own last line
    lines = [line for line in log_text.splitlines()
             if line.strip() and not line.startswith("SIGNOFF ") and not line.startswith("- ")]
    if returncode != 0:
        return f"exit {returncode}"
    for word in FAILURE_WORDS:
        for line in lines:
            if word in line:
                return line.strip()[:160]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def run_one(job):
    test, seed, command, log_path, timeout = job
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        verdict = judge(text, result.returncode)
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        verdict = f"time-out after {timeout} s"
    log_path.write_text(text)
    return test, seed, verdict


def main():
    parser = argparse.ArgumentParser(description="Run every bench test at seeds 1 to N")
    parser.add_argument("--bench", required=True, help="bench folder of a sign-off run (holds run.*.log.cmd)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", type=int, default=30)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    bench = pathlib.Path(arguments.bench)
    commands = sorted(bench.glob("run.test=*.log.cmd"))
    if not commands:
        raise SystemExit(f"bench_seeds: no run commands in {bench}")

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    jobs = []
    for path in commands:
        test = path.name[len("run.test="):-len(".log.cmd")]
        command = read_command(path)
        for seed in range(1, arguments.seeds + 1):
            jobs.append((test, seed, with_seed(command, seed), work / f"{test}.seed{seed}.log", arguments.timeout))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for test, seed, verdict in pool.map(run_one, jobs):
            results[(test, seed)] = verdict

    # Table
    tests = sorted({test for test, _ in results})
    failed = 0
    lines = []
    for test in tests:
        misses = [seed for (name, seed), verdict in sorted(results.items()) if name == test and verdict]
        failed += len(misses)
        passes = arguments.seeds - len(misses)
        lines.append(f"{test:<16} {passes:>3} of {arguments.seeds} pass"
                     + (f"  fail at {', '.join(map(str, misses))}" if misses else ""))
    for (test, seed), verdict in sorted(results.items()):
        if verdict:
            lines.append(f"  {test} seed {seed}: {verdict}")
    lines.append(f"bench_seeds: {len(results)} runs, {failed} failed")
    report = "\n".join(lines)
    (work / "summary.txt").write_text(report + "\n")
    print(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
