#!/usr/bin/env python3
# ============================================================================
# ppm_long.py  Long +/-20 ppm runs of the top bench
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

FAILURE_WORDS = ("BENCH FAIL", "%Error", "Assertion failed", "%Fatal", "Segmentation fault")

# Name, layout, offset in ppm and restart in mid-run
RUNS = (
    ("small_plus",   "small",      20.0,  "lane"),
    ("small_minus",  "small",      -20.0, "none"),
    ("medium_plus",  "medium",     20.0,  "apply"),
    ("medium_minus", "medium",     -20.0, "apply"),
    ("full_plus",    "mixed_full", 20.0,  "none"),
    ("full_minus",   "mixed_full", -20.0, "none"),
)

RESULT = re.compile(r"^LONG RUN layout (\S+) ppm (\S+) restart (\S+) us (\S+) blocks (\d+) lost (\d+) losses (\d+) "
                    r"underflow (\d+) inserted (\d+) deleted (\d+)")


def base_command(bench):
    """Command of the sign-off run ppm_plus, from the .cmd file beside its log, without its seed."""
    paths = sorted(bench.glob("run.test=ppm_plus*.log.cmd"))
    if not paths:
        raise SystemExit(f"ppm_long: no run.test=ppm_plus command in {bench}")
    command = paths[0].read_text().strip()
    if "+test=ppm_plus" not in command:
        raise SystemExit(f"ppm_long: {paths[0]} does not run +test=ppm_plus")
    return re.sub(r"\s\+seed=\d+", "", command)


def judge(log_text, returncode):
    # Sign-off's probe lines and Verilator's closing report follow the bench's own last line
    lines = [line for line in log_text.splitlines()
             if line.strip() and not line.startswith("SIGNOFF ") and not line.startswith("- ")]
    if returncode != 0:
        return f"exit {returncode}"
    for word in FAILURE_WORDS:
        for line in lines:
            if word in line:
                return line.strip()[:160]
    if not any(RESULT.match(line) for line in lines):
        return "no LONG RUN line"
    if lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def run_one(job):
    name, command, log_path, timeout = job
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        verdict = judge(text, result.returncode)
    except subprocess.TimeoutExpired as error:
        text = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        verdict = f"time-out after {timeout} s"
    log_path.write_text(text)
    figures = None
    for line in text.splitlines():
        match = RESULT.match(line)
        if match:
            figures = match.groups()
    return name, verdict, figures


def main():
    parser = argparse.ArgumentParser(description="Run the long +/-20 ppm runs of the top bench")
    parser.add_argument("--bench", required=True, help="bench folder of a sign-off run (holds run.*.log.cmd)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run-us", type=float, default=2000.0, help="simulated time of each run after its start")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--only", nargs="*", help="names of the runs to make")
    arguments = parser.parse_args()

    command = base_command(pathlib.Path(arguments.bench))
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    jobs = []
    for name, layout, ppm, restart in RUNS:
        if arguments.only and name not in arguments.only:
            continue
        plusargs = (f"+test=ppm_long +layout={layout} +ppm={ppm} +restart={restart} "
                    f"+run_us={arguments.run_us} +seed={arguments.seed}")
        jobs.append((name, command.replace("+test=ppm_plus", plusargs), work / f"{name}.log", arguments.timeout))
    if not jobs:
        raise SystemExit("ppm_long: no run selected")

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(run_one, jobs))

    # Table
    lines = [f"{'run':<14} {'ppm':>6} {'us':>8} {'blocks':>11} {'lost':>6} {'losses':>6} {'underflow':>9} "
             f"{'inserts':>8} {'deletes':>8}  verdict"]
    failed = 0
    for name, verdict, figures in results:
        if verdict:
            failed += 1
        if figures:
            _, ppm, _, micros, blocks, lost, losses, underflow, inserted, deleted = figures
            lines.append(f"{name:<14} {float(ppm):>+6.1f} {float(micros):>8.1f} {int(blocks):>11,} {lost:>6} "
                         f"{losses:>6} {underflow:>9} {inserted:>8} {deleted:>8}  {verdict or 'pass'}")
        else:
            lines.append(f"{name:<14} {'':>6} {'':>8} {'':>11} {'':>6} {'':>6} {'':>9} {'':>8} {'':>8}  {verdict}")
    lines.append(f"ppm_long: {len(results)} runs, {failed} failed")
    report = "\n".join(lines)
    (work / "summary.txt").write_text(report + "\n")
    print(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
