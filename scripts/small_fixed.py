#!/usr/bin/env python3
# ============================================================================
# small_fixed.py  Fixed stages of small clients on the top bench
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

from ppm_long import FAILURE_WORDS, base_command

STAGES = ("small_pair", "small_seven", "small_eight")

STAGE_START = re.compile(r"^\s*[\d.]+ ns (\S+) stage: lanes at (\S+) ppm")
STAGE_END = re.compile(r"^\s*[\d.]+ ns ppm stage (\S+) at \S+ ppm: (\d+) cycles, (\d+) blocks, (\d+) lost, "
                       r"(\d+) clients stopped, UNDERFLOW_COUNT \+(\d+)")
FIRST_LOSS = re.compile(r"stage: client (\d+) lost its first block at cycle (\d+), (\d+) cycles after the release")


def split_stages(lines):
    """Lines of each stage, from its start line to the start of the next."""
    stages = {}
    name = None
    for line in lines:
        match = STAGE_START.match(line)
        if match:
            name = match.group(1)
            stages[name] = {"ppm": float(match.group(2)), "lines": []}
        if name:
            stages[name]["lines"].append(line)
    return stages


def judge_stage(stage):
    failures = [line.strip() for line in stage["lines"] if "check failed" in line]
    summary = None
    losses = []
    for line in stage["lines"]:
        match = STAGE_END.match(line)
        if match:
            summary = match.groups()
        match = FIRST_LOSS.search(line)
        if match:
            losses.append(f"client {match.group(1)} at +{match.group(3)}")
    if summary is None:
        return "no stage summary", None, losses
    _, cycles, blocks, lost, stopped, underflow = summary
    figures = (int(cycles), int(blocks), int(lost), int(underflow))
    if failures or int(lost) or int(stopped) or int(underflow):
        return failures[0][:160] if failures else "lost blocks", figures, losses
    return None, figures, losses


def main():
    parser = argparse.ArgumentParser(description="Run the small fixed stages of the top bench")
    parser.add_argument("--bench", required=True, help="bench folder of a sign-off run (holds run.*.log.cmd)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    command = base_command(pathlib.Path(arguments.bench))
    command = command.replace("+test=ppm_plus", f"+test=small_fixed +seed={arguments.seed}")
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    run_error = None
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=arguments.timeout)
        text = result.stdout + result.stderr
        if result.returncode != 0:
            run_error = f"exit {result.returncode}"
    except subprocess.TimeoutExpired as error:
        text = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        run_error = f"time-out after {arguments.timeout} s"
    (work / "small_fixed.log").write_text(text)

    # Sign-off's probe lines and Verilator's closing report follow the bench's own last line
    lines = [line for line in text.splitlines()
             if line.strip() and not line.startswith("SIGNOFF ") and not line.startswith("- ")]
    stages = split_stages(lines)

    # Table
    report = [f"{'stage':<12} {'ppm':>6} {'cycles':>7} {'blocks':>9} {'lost':>5} {'underflow':>9}  "
              f"{'first loss':<18} verdict"]
    failed = 0
    for name in STAGES:
        if name not in stages:
            failed += 1
            report.append(f"{name:<12} {'':>6} {'':>7} {'':>9} {'':>5} {'':>9}  {'':<18} not run")
            continue
        verdict, figures, losses = judge_stage(stages[name])
        if verdict:
            failed += 1
        cycles, blocks, lost, underflow = figures if figures else ("", "", "", "")
        report.append(f"{name:<12} {stages[name]['ppm']:>+6.1f} {cycles:>7} {blocks:>9} {lost:>5} {underflow:>9}  "
                      f"{(losses[0] if losses else ''):<18} {verdict or 'pass'}")

    # A failure outside the stages, or a run that did not finish, fails as well
    if run_error is None:
        if failed == 0:
            for word in FAILURE_WORDS:
                if any(word in line for line in lines):
                    run_error = next(line for line in lines if word in line).strip()[:160]
                    break
        if run_error is None and failed == 0 and (not lines or lines[-1].strip() != "BENCH PASS"):
            run_error = "no BENCH PASS at the end"
    if run_error:
        report.append(f"small_fixed: run failed, {run_error}")
    report.append(f"small_fixed: {len(STAGES)} stages, {failed} failed")
    (work / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed or run_error else 0


if __name__ == "__main__":
    sys.exit(main())
