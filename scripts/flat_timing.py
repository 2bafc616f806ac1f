#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
GROUPS = ("slice", "top", "neighbour", "pins")
SESSION_TIMEOUT_S = 3600


def parse_args():
    parser = argparse.ArgumentParser(description="Flat timing of a top and its hardened blocks")
    parser.add_argument("--top-out", required=True, help="sign-off output folder of the top")
    parser.add_argument("--slice-out", help="sign-off output folder of the block; leave out to time one level alone")
    parser.add_argument("--top", default="mcr_top")
    parser.add_argument("--block", default="mcr_slice")
    parser.add_argument("--sdc", default="constraints/mcr_top_{mode}.sdc", help="SDC of each mode, {mode} filled in")
    parser.add_argument("--work", required=True)
    parser.add_argument("--csv", help="table of figures to write")
    parser.add_argument("--target", default="flat-timing", help="make target named in the table's first line")
    parser.add_argument("--skew-limit", type=float, default=30.0, help="ps between mean arrivals")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    return parser.parse_args()


# INPUTS

def block_instances(netlist, block):
    found = []
    pattern = re.compile(r"^\s*" + re.escape(block) + r"\s+(\\\S+|\w+)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                found.append(match.group(1))
    return found


def session_plan(args, findings):
    libs = {corner: os.environ.get(f"KIT_LIBS_{corner}", "").split() for corner in args.corners}
    timer = os.environ.get("FLAT_TIMER", "sta -no_splash -no_init -threads 4 -exit")
    for corner, files in libs.items():
        if not files:
            findings.append(f"missing: KIT_LIBS_{corner} is not set")

    top_out = Path(args.top_out)
    top_netlist = top_out / "layout" / "final.v"
    needed = [top_netlist] + [name for files in libs.values() for name in files]
    needed += [top_out / "parasitics" / f"{corner}.spef" for corner in args.corners]
    needed += [Path(args.sdc.format(mode=mode)) for mode in args.modes]
    if args.slice_out:
        slice_out = Path(args.slice_out)
        needed.append(slice_out / "layout" / "final.v")
        needed += [slice_out / "parasitics" / f"{corner}.spef" for corner in args.corners]
    for name in needed:
        if not Path(name).is_file():
            findings.append(f"missing: {name}")
    if findings:
        return []

    instances = []
    if args.slice_out:
        instances = block_instances(top_netlist, args.block)
        if not instances:
            findings.append(f"no instance of {args.block} in {top_netlist}")
            return []

    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            folder = Path(args.work) / f"{mode}_{corner}"
            folder.mkdir(parents=True, exist_ok=True)
            result = folder / "result.txt"
            if result.exists():
                result.unlink()
            environment = dict(os.environ)
            environment.update({
                "FLAT_CORNER": corner,
                "FLAT_MODE": mode,
                "FLAT_TOP": args.top,
                "FLAT_BLOCK": args.block,
                "FLAT_RESULT": str(result),
                "FLAT_SKEW_LIMIT": str(args.skew_limit),
                "FLAT_INSTANCES": " ".join(instances),
                "FLAT_LIBS": " ".join(libs[corner]),
                "FLAT_TOP_NETLIST": str(top_netlist),
                "FLAT_TOP_SPEF": str(top_out / "parasitics" / f"{corner}.spef"),
                "FLAT_SDC": args.sdc.format(mode=mode),
            })
            if args.slice_out:
                environment["FLAT_BLOCK_NETLIST"] = str(Path(args.slice_out) / "layout" / "final.v")
                environment["FLAT_BLOCK_SPEF"] = str(Path(args.slice_out) / "parasitics" / f"{corner}.spef")
            command = f"{timer} scripts/flat_timing.tcl"
            sessions.append((mode, corner, command, environment, folder, len(instances)))
    return sessions


# SESSIONS

def run_session(session):
    mode, corner, command, environment, folder, _ = session
    log = folder / "session.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, shell=True, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return f"{mode}/{corner}: session timed out after {SESSION_TIMEOUT_S} s, see {log}"
    if status != 0:
        return f"{mode}/{corner}: session exited with {status}, see {log}"
    return None


# RESULTS

def number(value, where, findings):
    try:
        return float(value)
    except ValueError:
        findings.append(f"unparsed: {where}: '{value}' is not a number")
        return None


def read_result(session, findings):
    mode, corner, _, _, folder, instances = session
    path = folder / "result.txt"
    label = f"{mode}/{corner}"
    if not path.is_file():
        findings.append(f"missing: {path}")
        return None
    values = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"([\w.\[\]\\$]+) = (.*)", line)
        if not match:
            findings.append(f"unparsed: {path}:{line_number}: {line}")
            continue
        values[match.group(1)] = match.group(2)
    if values.get("complete") != "yes":
        findings.append(f"unparsed: {path} is cut short")
        return None
    for key, expected in (("mode", mode), ("corner", corner), ("blocks", str(instances))):
        if values.get(key) != expected:
            findings.append(f"{label}: result gives {key} = {values.get(key)}, expected {expected}")

    figures = {"paths": {}, "arrival": {}, "skew": {}}
    for kind in ("setup", "hold"):
        for item in ("wns_ps", "tns_ps", "violations"):
            key = f"{kind}_{item}"
            if key not in values:
                findings.append(f"unparsed: {path} lacks {key}")
            elif values[key] == "none":
                findings.append(f"{label}: no constrained {kind} path")
            else:
                figures[key] = number(values[key], f"{path} {key}", findings)
        figures["paths"][kind] = [values[key] for key in sorted(values) if key.startswith(f"{kind}_path_")]

    for key, value in values.items():
        if key.startswith("arrival."):
            _, block, group = key.rsplit(".", 2)
            fields = value.split()
            if fields == ["0"]:
                continue
            if len(fields) != 4:
                findings.append(f"unparsed: {path} {key} = {value}")
                continue
            parsed = [number(field, f"{path} {key}", findings) for field in fields]
            if None not in parsed:
                figures["arrival"][(block, group)] = parsed
        elif key.startswith("skew.") and key != "skew_limit_ps":
            _, block, group = key.rsplit(".", 2)
            figures["skew"][(block, group)] = None if value == "none" else number(value, f"{path} {key}", findings)
    blocks_seen = {block for block, _ in figures["skew"]}
    if len(blocks_seen) != instances:
        findings.append(f"{label}: skew given for {len(blocks_seen)} blocks, expected {instances}")
    return figures


def judge(label, figures, skew_limit, findings, rows):
    for kind in ("setup", "hold"):
        wns = figures.get(f"{kind}_wns_ps")
        tns = figures.get(f"{kind}_tns_ps")
        count = figures.get(f"{kind}_violations")
        failing = (wns is not None and wns < 0) or (count is not None and count > 0)
        if failing:
            findings.append(f"{label}: {kind} slack {wns} ps, TNS {tns} ps, {count:.0f} failing endpoints")
            for path in figures["paths"][kind]:
                slack = number(path.split("|")[0], f"{label} {kind} path", findings)
                if slack is not None and slack < 0:
                    findings.append(f"{label}: {kind} path {path}")
        rows.append((kind + "_wns_ps", wns, 0, "fail" if failing else "pass"))
        rows.append((kind + "_tns_ps", tns, 0, "fail" if failing else "pass"))
        rows.append((kind + "_violations", count, 0, "fail" if failing else "pass"))
    for (block, group), values in sorted(figures["arrival"].items()):
        count, early, mean, late = values
        rows.append((f"arrival_{block}_{group}_ps", f"{early:.1f}/{mean:.1f}/{late:.1f} ({count:.0f})", "", "info"))
    for (block, group), skew in sorted(figures["skew"].items()):
        if skew is None:
            if group == "top":
                findings.append(f"{label}: skew {block} to {group}: no registers found on one side")
                rows.append((f"skew_{block}_{group}_ps", "none", skew_limit, "fail"))
            continue
        over = abs(skew) > skew_limit
        if over:
            findings.append(f"{label}: skew {block} to {group} {skew:+.1f} ps, over {skew_limit:.0f} ps")
        rows.append((f"skew_{block}_{group}_ps", f"{skew:.1f}", skew_limit, "fail" if over else "pass"))


# REPORT

def worst_skew(figures):
    known = [(abs(skew), skew, block) for (block, group), skew in figures["skew"].items() if skew is not None]
    if not known:
        return "-"
    _, skew, block = max(known)
    return f"{skew:+.1f} ({block})"


def print_table(results):
    header = f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'fails':>6} {'hold WNS':>9} {'fails':>6}  worst skew (ps)"
    print(header)
    print("-" * len(header))
    for (mode, corner), figures in results.items():
        def show(key, width):
            value = figures.get(key)
            return f"{value:>{width}.1f}" if isinstance(value, float) else f"{'-':>{width}}"
        print(f"{mode:6} {corner:6} {show('setup_wns_ps', 10)} {show('setup_tns_ps', 10)} "
              f"{show('setup_violations', 6)} {show('hold_wns_ps', 9)} {show('hold_violations', 6)}  "
              f"{worst_skew(figures)}")


def write_csv(path, args, table):
    sources = " and ".join(filter(None, [args.slice_out, args.top_out]))
    with open(path, "w") as output:
        output.write(f"# generated by 'make {args.target}' (scripts/flat_timing.py) from {sources}\n")
        output.write("mode,corner,item,value,limit,status\n")
        for mode, corner, item, value, limit, status in table:
            output.write(f"{mode},{corner},{item},{value},{limit},{status}\n")


def main():
    args = parse_args()
    findings = []
    sessions = session_plan(args, findings)

    if sessions:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for failure in pool.map(run_session, sessions):
                if failure:
                    findings.append(failure)

    results = {}
    table = []
    for session in sessions:
        mode, corner = session[0], session[1]
        figures = read_result(session, findings)
        if figures is None:
            continue
        results[(mode, corner)] = figures
        rows = []
        judge(f"{mode}/{corner}", figures, args.skew_limit, findings, rows)
        table += [(mode, corner) + row for row in rows]

    if results:
        print_table(results)
    complete = sessions and len(results) == len(sessions)
    if args.csv and complete:
        write_csv(args.csv, args, table)
        print(f"written: {args.csv}")
    for finding in findings:
        print(f"FAIL: {finding}")
    if findings or not complete:
        print("flat timing: FAIL")
        return 1
    print("flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
