#!/usr/bin/env python3
"""Last lines of make signoff: one line for each part, then whether the design is signed off.

A sign-off run's line gives the verdict word of the command's last 'SIGNOFF' line as it came (PASS,
OPEN, PARTIAL, FAIL, ERROR), with that line. An own or hand-off check's line says passed or FAILED
from the exit status that make left. The design is signed off only when every run says SIGNOFF PASS
with exit status 0 and every check passed. A part with no status file, or a run whose log has no
verdict line, did not end, and counts against it. Exit status 0 only when signed off.
"""
import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^SIGNOFF (\w+)")


def read_status(logs, part):
    path = logs / f"{part}.status"
    if not path.is_file():
        return None
    text = path.read_text().strip()
    return int(text) if text.lstrip("-").isdigit() else None


def run_line(logs, part):
    """(line, signed off) for a sign-off run."""
    status = read_status(logs, part)
    log = logs / f"{part}.log"
    verdict_lines = [line.rstrip("\n") for line in log.open(errors="replace") if VERDICT.match(line)] \
        if log.is_file() else []
    if status is None:
        return f"{part}: did not end (no exit status)", False
    if not verdict_lines:
        return f"{part}: no verdict (exit status {status}, no SIGNOFF line in {log})", False
    line = verdict_lines[-1]
    word = VERDICT.match(line).group(1)
    ok = word == "PASS" and status == 0
    return f"{part}: {word} ({line[:160]})", ok


def check_line(logs, part):
    """(line, passed) for an own or hand-off check."""
    status = read_status(logs, part)
    if status is None:
        return f"{part}: did not end (no exit status)", False
    if status == 0:
        return f"{part}: passed", True
    return f"{part}: FAILED (exit status {status})", False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", type=Path, help="the folder of each part's .log and .status")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off runs, by their name in the logs")
    parser.add_argument("--checks", nargs="+", required=True, help="own and hand-off checks, by their name")
    args = parser.parse_args()

    missing = []
    for part in args.runs:
        line, ok = run_line(args.logs, part)
        print(line)
        if not ok:
            missing.append(part)
    for part in args.checks:
        line, ok = check_line(args.logs, part)
        print(line)
        if not ok:
            missing.append(part)
    if missing:
        print(f"design NOT signed off: {', '.join(missing)} short of SIGNOFF PASS or of passing")
        return 1
    print(f"design signed off: {len(args.runs)} configurations SIGNOFF PASS, "
          f"{len(args.checks)} own and hand-off check groups passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
