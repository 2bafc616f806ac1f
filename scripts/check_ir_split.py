#!/usr/bin/env python3
# The static drop of each rail, split between the levels: the slice's own drop (its supply pins to
# its cells) and the top's (bumps to slice pins and band cells) add, so each level keeps its share
# and the sum stays within the rail's limit. Each level's figures come from the voltages that its
# whole sign-off run wrote, and the larger rail must agree with the run's own ir_drop_pct.
import argparse
import csv
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--slice-out", required=True, help="the slice's sign-off output folder")
parser.add_argument("--top-out", required=True, help="the top's sign-off output folder")
parser.add_argument("--supply", type=float, default=0.7, help="V at the power corner (TT)")
parser.add_argument("--slice-limit", type=float, default=0.5, help="%% of supply")
parser.add_argument("--top-limit", type=float, default=2.5, help="%% of supply")
parser.add_argument("--total-limit", type=float, default=3.0, help="%% of supply per rail")
parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
arguments = parser.parse_args()

findings = []


def cannot_run(text):
    print(f"ir split: cannot run: {text}")
    sys.exit(2)


def rail_drop(folder, rail):
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        cannot_run(error)
    if not rows:
        cannot_run(f"{path} holds no voltages")
    try:
        voltages = [float(row["Voltage"]) for row in rows]
    except (KeyError, TypeError, ValueError) as error:
        cannot_run(f"{path}: unreadable voltage ({error})")
    ground = rail.upper().startswith(("VSS", "GND"))
    drop = max(voltages) if ground else arguments.supply - min(voltages)
    return 100.0 * drop / arguments.supply, len(voltages)


def level_drops(name, folder, limit):
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        cannot_run(f"{name}: {error}")
    reported = report.get("figures", {}).get("ir_drop_pct")
    if reported is None:
        cannot_run(f"{name}: the run's report has no ir_drop_pct")
    drops = {}
    for rail in arguments.rails:
        drop, points = rail_drop(folder, rail)
        drops[rail] = drop
        print(f"ir split: {name} {rail} {drop:.3f}% over {points} points (limit {limit:.2f}%)")
        if drop > limit:
            findings.append(f"{name} {rail} drop {drop:.3f}%, over its share of {limit:.2f}%")
    worst = max(drops.values())
    if abs(worst - reported) > 0.01:
        cannot_run(f"{name}: the voltages give {worst:.3f}%, the run's report {reported:.3f}%")
    return drops


slice_drops = level_drops("mcr_slice", arguments.slice_out, arguments.slice_limit)
top_drops = level_drops("mcr_top", arguments.top_out, arguments.top_limit)
for rail in arguments.rails:
    total = slice_drops[rail] + top_drops[rail]
    print(f"ir split: {rail} total {total:.3f}% (limit {arguments.total_limit:.2f}%)")
    if total > arguments.total_limit:
        findings.append(f"{rail} total drop {total:.3f}%, over {arguments.total_limit:.2f}%")

for text in findings:
    print(f"ir split: {text}")
print(f"ir split: {'FAIL' if findings else 'PASS'}")
sys.exit(1 if findings else 0)
