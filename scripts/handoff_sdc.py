#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

GENERATOR = "scripts/handoff_sdc.py"
RECORDER = "flow/lib/handoff_sdc.tcl"
TIMING_SCRIPT = "scripts/handoff_sdc_timing.tcl"
LIMIT_PS = 0.5
SESSION_TIMEOUT_S = 3600

QUERIES = {
    "Port": "get_ports",
    "Pin": "get_pins",
    "Clock": "get_clocks",
    "LibertyCell": "get_lib_cells",
    "LibertyPort": "get_lib_pins",
    "Instance": "get_cells",
    "Net": "get_nets",
}

# Commands that a hand-off SDC may hold, and the object queries allowed inside them
SDC_COMMANDS = {
    "set_units", "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency",
    "set_clock_transition", "set_clock_uncertainty", "set_propagated_clock", "set_clock_gating_check",
    "set_sense", "set_clock_sense", "set_ideal_network", "set_ideal_latency", "set_ideal_transition",
    "set_input_delay", "set_output_delay", "set_input_transition", "set_driving_cell", "set_drive", "set_load",
    "set_fanout_load", "set_port_fanout_number", "set_case_analysis", "set_logic_zero", "set_logic_one",
    "set_logic_dc", "set_timing_derate", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_min_capacitance", "set_false_path",
    "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing", "group_path", "set_data_check",
    "set_max_time_borrow", "set_min_pulse_width", "set_resistance",
}
SDC_QUERIES = set(QUERIES.values()) | {"all_inputs", "all_outputs", "all_clocks", "all_registers"}


# COMMITTED SDC
# The file is cut into comment blocks, blank lines and Tcl commands, a command running on while its
# braces, brackets or quotes are open or its line ends in a backslash.

def split_sdc(text):
    items = []
    lines = text.split("\n")
    index = 0
    offset = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if not stripped:
            items.append(("blank", "", offset, offset + len(line)))
            offset += len(line) + 1
            index += 1
        elif stripped.startswith("#"):
            items.append(("comment", line, offset, offset + len(line)))
            offset += len(line) + 1
            index += 1
        else:
            start = offset
            command = [line]
            offset += len(line) + 1
            index += 1
            while not command_complete("\n".join(command)) and index < len(lines):
                command.append(lines[index])
                offset += len(lines[index]) + 1
                index += 1
            items.append(("command", "\n".join(command), start, offset - 1))
    return items


def command_complete(text):
    depth = 0
    quoted = False
    escaped = False
    for character in text:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == '"':
            quoted = not quoted
        elif not quoted and character in "{[":
            depth += 1
        elif not quoted and character in "}]":
            depth -= 1
    return depth <= 0 and not quoted and not text.endswith("\\")


def is_section_label(comment):
    return re.fullmatch(r"#\s*[A-Z][A-Z0-9 ,'/\-]*", comment.strip()) is not None


def first_word(command):
    return command.split(None, 1)[0] if command.split() else ""


# RECORDS
# One record a corner: each constraint call with the text of the SDC command that made it, the
# design's ports, and the rising clock arrival (early, late) at every edge-triggered register.

def read_record(path, findings):
    record = {"calls": [], "ports": {}, "arrivals": {}}
    if not Path(path).is_file():
        findings.append(f"missing: {path}")
        return None
    complete = False
    for line_number, line in enumerate(Path(path).read_text().split("\n"), 1):
        if not line:
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "call" and len(fields) >= 3:
            site = fields[2].replace("\\\\", "\0").replace("\\t", "\t").replace("\\n", "\n").replace("\0", "\\")
            arguments = []
            for field in fields[3:]:
                if field.startswith("w:"):
                    arguments.append(("word", field[2:]))
                elif field.startswith("o:") and field.count(":") >= 2:
                    _, kind_name, names = field.split(":", 2)
                    arguments.append(("objects", kind_name, names.split(" ")))
                else:
                    findings.append(f"unparsed: {path}:{line_number}: argument '{field[:60]}'")
            record["calls"].append({"command": fields[1], "site": site, "arguments": arguments})
        elif kind == "port" and len(fields) == 3:
            record["ports"][fields[1]] = fields[2]
        elif kind == "arrival" and len(fields) == 5:
            try:
                record["arrivals"].setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
            except ValueError:
                findings.append(f"unparsed: {path}:{line_number}: {line[:80]}")
        elif kind == "end":
            complete = True
        else:
            findings.append(f"unparsed: {path}:{line_number}: {line[:80]}")
    if not complete:
        findings.append(f"unparsed: {path} is cut short")
        return None
    return record


def reference_pins(call):
    """Clock and reference pin of each -reference_pin in a call"""
    found = []
    clock = None
    arguments = call["arguments"]
    for index, argument in enumerate(arguments):
        if argument == ("word", "-clock") and index + 1 < len(arguments):
            following = arguments[index + 1]
            clock = following[1] if following[0] == "word" else following[2][0]
        if argument == ("word", "-reference_pin") and index + 1 < len(arguments):
            following = arguments[index + 1]
            pin = following[1] if following[0] == "word" else following[2][0]
            found.append((clock, pin, index + 1))
    return found


def without_references(call):
    arguments = list(call["arguments"])
    for _, _, index in reference_pins(call):
        arguments[index] = ("reference",)
    return (call["command"], call["site"], tuple(tuple(item) if item[0] != "objects" else
                                                 (item[0], item[1], tuple(item[2])) for item in arguments))


def corner_references(records, corner, findings):
    """The reference register of each clock that the committed SDC's session picked at one corner.

    Sign-off reads the SDC in a session of one corner, where the committed SDC takes the register
    whose clock arrival lies nearest that corner's mean, so a hand-off SDC of that corner names the
    same register and gives the same port checks.
    """
    picks = {}
    for call in records[corner]["calls"]:
        for clock, pin, _ in reference_pins(call):
            picks.setdefault(clock, set()).add(pin)
    chosen = {}
    for clock, pins in sorted(picks.items()):
        if len(pins) != 1:
            findings.append(f"{corner}: clock {clock} has {len(pins)} reference pins: {sorted(pins)[:3]}")
            continue
        pin = next(iter(pins))
        arrivals = records[corner]["arrivals"].get(clock, {})
        if pin not in arrivals:
            findings.append(f"{corner}: clock {clock}: reference {pin} has no clock arrival in the record")
            continue
        mean = tuple(sum(pair[side] for pair in arrivals.values()) / len(arrivals) for side in (0, 1))
        distance = max(abs(arrivals[pin][side] - mean[side]) for side in (0, 1))
        chosen[clock] = {"pin": pin, "distance": distance, "means": {corner: mean},
                         "arrivals": {corner: arrivals[pin]}}
    return chosen


def choose_references(records, findings):
    """One reference register a clock for every corner.

    The committed SDC counts port delays from the register nearest the mean clock arrival, which a
    session finds for its own corner alone, so that two corners take two registers. Input delays
    count from the reference's late arrival for setup and its early one for hold, so the register
    kept is the one whose early and late arrivals both lie nearest the means of the clock's
    registers, at every corner at once.
    """
    picks = {}
    for corner, record in records.items():
        for call in record["calls"]:
            for clock, pin, _ in reference_pins(call):
                picks.setdefault(clock, {}).setdefault(corner, set()).add(pin)
    chosen = {}
    for clock, corners in sorted(picks.items()):
        for corner, pins in corners.items():
            if len(pins) != 1:
                findings.append(f"{corner}: clock {clock} has {len(pins)} reference pins: {sorted(pins)[:3]}")
        arrivals = {corner: record["arrivals"].get(clock, {}) for corner, record in records.items()}
        candidates = set.intersection(*(set(pins) for pins in arrivals.values()))
        if not candidates:
            findings.append(f"clock {clock}: no register with a clock arrival at every corner")
            continue
        means = {corner: tuple(sum(pair[side] for pair in pins.values()) / len(pins) for side in (0, 1))
                 for corner, pins in arrivals.items()}
        best = min((max(abs(arrivals[corner][pin][side] - means[corner][side])
                        for corner in records for side in (0, 1)), pin) for pin in sorted(candidates))
        chosen[clock] = {"pin": best[1], "distance": best[0], "means": means,
                         "arrivals": {corner: arrivals[corner][best[1]] for corner in records}}
    return chosen


# WRITER

def tcl_word(value):
    if re.fullmatch(r"[A-Za-z0-9_.+\-*/:]+", value):
        return value
    if "{" in value or "}" in value or "\\" in value:
        raise ValueError(f"cannot brace the word '{value}'")
    return "{" + value + "}"


def bus_groups(names, all_ports):
    """Names of ports, with a whole bus written as name[*]"""
    buses = {}
    for port in all_ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            buses.setdefault(match.group(1), set()).add(port)
    wanted = set(names)
    written = []
    done = set()
    for name in names:
        if name in done:
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and buses[match.group(1)] <= wanted:
            written.append(match.group(1) + "[*]")
            done |= buses[match.group(1)]
        else:
            written.append(name)
            done.add(name)
    return written


def format_argument(argument, ports, chosen, clock):
    if argument[0] == "word":
        return tcl_word(argument[1])
    if argument[0] == "reference":
        return "[get_pins {" + chosen[clock]["pin"] + "}]"
    _, kind, names = argument
    if kind not in QUERIES:
        raise ValueError(f"no query for objects of type {kind}")
    if kind == "Port":
        names = bus_groups(names, ports)
    elif kind == "LibertyCell":
        names = [f"*/{name}" for name in names]
    for name in names:
        if re.search(r"[{}\\\s]", name):
            raise ValueError(f"cannot write the name '{name}'")
    return f"[{QUERIES[kind]} {{{' '.join(names)}}}]"


def format_call(call, ports, chosen):
    words = [call["command"]]
    clock = None
    for index, argument in enumerate(call["arguments"]):
        previous = call["arguments"][index - 1] if index else None
        if previous == ("word", "-clock"):
            clock = argument[1] if argument[0] == "word" else argument[2][0]
        words.append(format_argument(argument, ports, chosen, clock))
    return " ".join(words)


def place_calls(items, calls, findings):
    """Index of the SDC command that made each call, found by its text from the last one on"""
    placed = {}
    current = 0
    commands = [index for index, item in enumerate(items) if item[0] == "command"]
    texts = {index: items[index][1] for index in commands}
    for number, call in enumerate(calls):
        site = call["site"].strip()
        found = None
        for index in commands:
            if index < current:
                continue
            if site and site in texts[index]:
                found = index
                break
        if found is None:
            findings.append(f"call {number + 1} ({call['command']}) comes from text not in the SDC: {site[:80]}")
            continue
        placed.setdefault(found, []).append(call)
        current = found
    return placed


def write_sdc(args):
    findings = []
    records = {}
    for item in args.record:
        corner, _, path = item.partition("=")
        record = read_record(path, findings)
        if record is not None:
            records[corner] = record
    sdc_path = Path(args.sdc)
    if not sdc_path.is_file():
        findings.append(f"missing: {sdc_path}")
    if findings or not records:
        return report_findings(findings, "hand-off SDC")

    # Every corner must have made the same calls but for the reference pins.
    corners = list(records)
    first = [without_references(call) for call in records[corners[0]]["calls"]]
    for corner in corners[1:]:
        other = [without_references(call) for call in records[corner]["calls"]]
        if other != first:
            findings.append(f"the constraints read at {corner} differ from those at {corners[0]} in more than the reference pins")
        if records[corner]["ports"] != records[corners[0]]["ports"]:
            findings.append(f"the ports at {corner} differ from those at {corners[0]}")
    if args.corner and args.corner not in records:
        findings.append(f"no record of the corner {args.corner}")
        return report_findings(findings, "hand-off SDC")
    chosen = corner_references(records, args.corner, findings) if args.corner else choose_references(records, findings)
    if findings:
        return report_findings(findings, "hand-off SDC")

    calls = records[corners[0]]["calls"]
    for call in calls:
        for clock, _, index in reference_pins(call):
            call["arguments"][index] = ("reference",)
    ports = list(records[corners[0]]["ports"])
    items = split_sdc(sdc_path.read_text())
    placed = place_calls(items, calls, findings)
    if findings:
        return report_findings(findings, "hand-off SDC")

    lines = header_lines(args, corners, chosen)
    pending_blank = True
    index = 0
    while index < len(items):
        kind, text, _, _ = items[index]
        if kind == "blank":
            pending_blank = True
            index += 1
            continue
        if kind == "command":
            written = [format_call(call, ports, chosen) for call in placed.get(index, [])]
            if written:
                if pending_blank:
                    lines.append("")
                    pending_blank = False
                lines += written
            index += 1
            continue

        # A comment block goes with the commands below it, up to the next blank line or comment. It is
        # kept when those commands give a constraint, unless the first of them is a condition that gave
        # none, and a block that opens with a section label is always kept.
        block_end = index
        while block_end < len(items) and items[block_end][0] == "comment":
            block_end += 1
        group_end = block_end
        while group_end < len(items) and items[group_end][0] == "command":
            group_end += 1
        comments = [items[position][1] for position in range(index, block_end)]
        gives = any(placed.get(position) for position in range(block_end, group_end))
        first_is_idle_condition = (block_end < group_end and first_word(items[block_end][1]) == "if"
                                   and not placed.get(block_end))
        if is_section_label(comments[0]) or (gives and not first_is_idle_condition):
            if pending_blank:
                lines.append("")
                pending_blank = False
            lines += [comment.rstrip() for comment in comments]
        index = block_end

    output = Path(args.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    text = "\n".join(lines).rstrip("\n") + "\n"
    problems = lint_text(text)
    if problems:
        return report_findings([f"{output}: {problem}" for problem in problems], "hand-off SDC")
    output.write_text(text)
    print(f"written: {output} ({sum(len(found) for found in placed.values())} constraints)")
    for clock, choice in chosen.items():
        print(f"  {clock}: reference {choice['pin']}, within {choice['distance']:.2f} ps of the mean early and late arrivals")
    return 0


def header_lines(args, corners, chosen):
    corner_list = " and ".join([", ".join(corners[:-1]), corners[-1]]) if len(corners) > 1 else corners[0]
    lines = [
        f"# Generated by {RECORDER} and {GENERATOR} from {args.sdc} on the routed layout",
        f"# {args.layout} with {args.parasitics}, read at {corner_list} with the clock tree built.",
        "# Edit the committed SDC, not this file.",
        "set_units -time ps -capacitance fF",
    ]
    if chosen and args.corner:
        lines[1] = f"# {args.layout} with {args.parasitics}, read at {corner_list} with the clock tree built,"
        lines.insert(2, f"# for timing at {args.corner} alone.")
        lines += [
            "",
            f"# Port delays count from one reference register a clock, the register that sign-off's session",
            f"# at {args.corner} takes, whose early and late clock arrivals lie nearest the means of all the",
            "# clock's registers at that corner:",
        ]
    elif chosen:
        lines += [
            "",
            "# Port delays count from one reference register a clock, the register whose early and late",
            "# clock arrivals lie nearest the means of all the clock's registers at every corner above:",
        ]
    for clock, choice in chosen.items():
        lines.append(f"# {clock}: {choice['pin']}")
        for corner, (early, late) in choice["arrivals"].items():
            mean_early, mean_late = choice["means"][corner]
            lines.append(f"#   {corner}: early {early:.1f} ps, late {late:.1f} ps (means {mean_early:.1f} and {mean_late:.1f} ps)")
    return lines


# STANDALONE CHECK
# The hand-off SDC must be plain SDC: no source, no path into the sign-off installation, no
# procedure and no Tcl control; each command and each bracketed query must be standard SDC.

def lint_text(text):
    problems = []
    if not re.search(r"^# Generated by ", text, re.MULTILINE):
        problems.append("does not say that it is generated")
    if "/opt" in text:
        problems.append("names /opt")
    for number, line in enumerate(text.split("\n"), 1):
        code = line.strip()
        if not code or code.startswith("#"):
            continue
        words = code.split()
        if words[0] == "source":
            problems.append(f"line {number}: sources a file: {code[:80]}")
            continue
        if words[0] not in SDC_COMMANDS:
            problems.append(f"line {number}: '{words[0]}' is not an SDC command (procedure or Tcl?)")
        # Names in braces hold brackets and dollar signs of their own, so they are set aside first.
        bare = re.sub(r"\{[^{}]*\}", "{}", code)
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in SDC_QUERIES:
                problems.append(f"line {number}: calls '{query}', which is not an SDC object query")
        if "$" in bare:
            problems.append(f"line {number}: uses a variable")
        if code.endswith("\\"):
            problems.append(f"line {number}: continues on the next line")
    return problems


def lint(args):
    findings = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            findings.append(f"missing: {path}")
            continue
        findings += [f"{path}: {problem}" for problem in lint_text(path.read_text())]
    return report_findings(findings, "standalone SDC")


# TIMING AGAINST SIGN-OFF
# Each mode and corner in a session of its own, with the hand-off SDC, and with the committed SDC to
# show that the session itself gives sign-off's figures.

def read_slacks(path, findings):
    slacks = {}
    worst = {}
    complete = False
    if not Path(path).is_file():
        findings.append(f"missing: {path}")
        return None
    with open(path) as text:
        for line_number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 7:
                try:
                    value = float(fields[4]) * 1000.0
                except ValueError:
                    findings.append(f"unparsed: {path}:{line_number}: {line.strip()[:80]}")
                    continue
                key = (fields[1], fields[2], fields[5])
                slacks[key] = min(value, slacks.get(key, value))
            elif fields[0] == "worst" and len(fields) == 3:
                try:
                    worst[fields[1]] = float(fields[2]) * 1000.0
                except ValueError:
                    findings.append(f"unparsed: {path}:{line_number}: {line.strip()[:80]}")
            elif fields[0] == "end":
                complete = True
    if not complete:
        findings.append(f"unparsed: {path} is cut short")
        return None
    return {"slacks": slacks, "worst": worst}


def signoff_figures(report_path, findings):
    """Worst slacks that sign-off's report gives, in ps, keyed by (item, mode, corner)"""
    if not Path(report_path).is_file():
        findings.append(f"missing: {report_path}")
        return {}
    report = json.loads(Path(report_path).read_text())
    figures = {}
    for key, value in report.get("figures", {}).items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(\w+)_ns", key)
        if match:
            figures[(match.group(1), match.group(2), match.group(3))] = float(value) * 1000.0
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        match = re.fullmatch(r"(output_setup|output_hold|recovery|removal)/(\w+)/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns", item.get("text", ""))
        if not value:
            findings.append(f"unparsed: {report_path}: slack item {item.get('name')}: {item.get('text', '')[:60]}")
            continue
        figures[(match.group(1), match.group(2), match.group(3))] = float(value.group(1)) * 1000.0
    return figures


ROLES = {
    "setup": ("max", None),
    "hold": ("min", None),
    "output_setup": ("max", "output setup"),
    "output_hold": ("min", "output hold"),
    "recovery": ("max", "recovery"),
    "removal": ("min", "removal"),
}


def worst_of(slacks, item):
    side, role = ROLES[item]
    values = [value for (key_side, key_role, _), value in slacks.items()
              if key_side == side and (role is None or key_role == role)]
    return min(values) if values else None


# Sign-off reads its own copy of a few of the kit's files (the sequential cells, whose clock-gate arcs
# it takes without their 'when' conditions). The kit's own views, under shift's case analysis, stop
# the clock at every clock gate in the static timer, so the session reads sign-off's copies instead.
def signoff_copy(signoff_out, lib):
    copy = Path(signoff_out) / "liberty" / Path(lib).resolve().relative_to("/")
    return str(copy) if copy.is_file() else lib


def run_sessions(sessions, jobs):
    failures = []

    def run(session):
        log = Path(session["result"]).with_suffix(".log")
        with open(log, "w") as output:
            try:
                status = subprocess.run(session["command"], shell=True, env=session["environment"], stdout=output,
                                        stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
            except subprocess.TimeoutExpired:
                return f"{session['label']}: session timed out after {SESSION_TIMEOUT_S} s, see {log}"
        if status != 0:
            tail = [line for line in log.read_text().splitlines() if "Error" in line or "error" in line][-3:]
            return f"{session['label']}: session exited with {status}, see {log}: {' | '.join(tail)}"
        return None

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for failure in pool.map(run, sessions):
            if failure:
                failures.append(failure)
    return failures


def compare(args):
    findings = []
    timer = os.environ.get("HANDOFF_TIMER", "openroad -no_splash -no_init -threads 4 -exit")
    signoff_out = Path(args.signoff_out)
    work = Path(args.work)
    kinds = ["handoff"] + (["committed"] if args.committed else [])

    # Lint every hand-off SDC first: a file that sources anything is refused before it is timed.
    for mode in args.modes:
        for corner in args.corners:
            path = Path(args.handoff.format(mode=mode, corner=corner))
            if not path.is_file():
                findings.append(f"missing: {path}")
            else:
                findings += [f"{path}: {problem}" for problem in lint_text(path.read_text())]
    findings = sorted(set(findings))
    if findings:
        return report_findings(findings, f"hand-off SDC of {args.level}")

    sessions = []
    for kind in kinds:
        for mode in args.modes:
            for corner in args.corners:
                libs = os.environ.get(f"KIT_LIBS_{corner}", "").split()
                if not libs:
                    findings.append(f"missing: KIT_LIBS_{corner} is not set")
                libs = [signoff_copy(signoff_out, lib) for lib in libs]
                libs += [lib.format(corner=corner.lower()) for lib in args.block_lib]
                sdc = (args.handoff.format(mode=mode, corner=corner) if kind == "handoff"
                       else args.committed.format(mode=mode, corner=corner))
                needed = libs + [sdc, signoff_out / "layout" / "final.odb", signoff_out / "parasitics" / f"{corner}.spef",
                                 signoff_out / "timing" / mode / corner / "sta.tsv"]
                for name in needed:
                    if not Path(name).is_file():
                        findings.append(f"missing: {name}")
                folder = work / kind
                folder.mkdir(parents=True, exist_ok=True)
                result = folder / f"{mode}_{corner}.tsv"
                if result.exists():
                    result.unlink()
                environment = dict(os.environ)
                environment.update({
                    "HANDOFF_LIBS": " ".join(str(lib) for lib in libs),
                    "HANDOFF_DB": str(signoff_out / "layout" / "final.odb"),
                    "HANDOFF_LEVEL": args.level,
                    "HANDOFF_SPEF": str(signoff_out / "parasitics" / f"{corner}.spef"),
                    "HANDOFF_KIND": kind,
                    "HANDOFF_SDC": sdc,
                    "HANDOFF_RESULT": str(result),
                })
                sessions.append({"label": f"{args.level} {kind} {mode}/{corner}", "kind": kind, "mode": mode,
                                 "corner": corner, "result": result, "environment": environment,
                                 "command": f"{timer} {TIMING_SCRIPT}"})
    if findings:
        return report_findings(sorted(set(findings)), f"hand-off SDC of {args.level}")
    findings += run_sessions(sessions, args.jobs)

    figures = signoff_figures(signoff_out / "report.json", findings)
    rows = []
    for session in sessions:
        mode, corner, kind = session["mode"], session["corner"], session["kind"]
        label = f"{args.level} {kind} {mode}/{corner}"
        ours = read_slacks(session["result"], findings)
        theirs = read_slacks(signoff_out / "timing" / mode / corner / "sta.tsv", findings)
        if ours is None or theirs is None:
            continue

        # Worst slacks against the report's figures and slack items
        for item in ROLES:
            reported = figures.get((item, mode, corner))
            measured = worst_of(ours["slacks"], item)
            if reported is None and item in ("setup", "hold", "output_setup", "output_hold"):
                findings.append(f"missing: {label}: sign-off's report gives no {item} slack")
                continue
            if reported is None and measured is None:
                continue
            if measured is None:
                findings.append(f"{label}: {item}: no such endpoint timed, sign-off {reported:.2f} ps")
                continue
            if reported is None:
                findings.append(f"{label}: {item}: {measured:.2f} ps timed, sign-off's report gives none")
                continue
            difference = measured - reported
            rows.append((args.level, kind, mode, corner, item, measured, reported, difference))
            if abs(difference) > args.limit:
                findings.append(f"{label}: worst {item} {measured:.2f} ps, sign-off {reported:.2f} ps "
                                f"({difference:+.2f} ps)")

        # Every endpoint against sign-off's own list, ports by name
        missing = sorted(set(theirs["slacks"]) - set(ours["slacks"]))
        extra = sorted(set(ours["slacks"]) - set(theirs["slacks"]))
        for key in missing[:5]:
            findings.append(f"{label}: endpoint {key[2]} ({key[1]}) is not timed, sign-off {theirs['slacks'][key]:.2f} ps")
        if len(missing) > 5:
            findings.append(f"{label}: {len(missing)} endpoints that sign-off times are not timed")
        for key in extra[:5]:
            findings.append(f"{label}: endpoint {key[2]} ({key[1]}) is timed, sign-off does not time it")
        if len(extra) > 5:
            findings.append(f"{label}: {len(extra)} endpoints are timed that sign-off does not time")
        differences = sorted(((abs(ours["slacks"][key] - value), key) for key, value in theirs["slacks"].items()
                              if key in ours["slacks"]), reverse=True)
        over = [(size, key) for size, key in differences if size > args.limit]
        port_keys = [key for key in theirs["slacks"] if key[1].startswith("output")]
        port_over = [key for size, key in over if key[1].startswith("output")]
        largest = differences[0][0] if differences else 0.0
        rows.append((args.level, kind, mode, corner, "endpoints", float(len(differences)), float(len(over)), largest))
        rows.append((args.level, kind, mode, corner, "output ports", float(len(port_keys)), float(len(port_over)),
                     max([size for size, key in differences if key[1].startswith("output")], default=0.0)))
        if over:
            findings.append(f"{label}: {len(over)} of {len(differences)} endpoints ({len(port_over)} output ports) "
                            f"differ from sign-off by more than {args.limit} ps, up to {largest:.2f} ps")
            for size, key in over[:5]:
                findings.append(f"{label}: {key[1]} at {key[2]}: {ours['slacks'][key]:.2f} ps, "
                                f"sign-off {theirs['slacks'][key]:.2f} ps")

    print_table(rows)
    if args.csv:
        with open(args.csv, "w") as output:
            output.write(f"# generated by {GENERATOR} compare; slacks in ps, differences against sign-off\n")
            output.write("level,sdc,mode,corner,item,measured,signoff,difference\n")
            for row in rows:
                output.write(",".join(str(field) if not isinstance(field, float) else f"{field:.3f}" for field in row) + "\n")
    complete = all(Path(session["result"]).is_file() for session in sessions)
    if not complete:
        findings.append("not every session gave a result")
    return report_findings(findings, f"hand-off SDC of {args.level}")


def print_table(rows):
    slack_rows = [row for row in rows if row[4] in ROLES]
    if slack_rows:
        print(f"{'level':10} {'SDC':10} {'mode':6} {'corner':6} {'item':13} {'timed':>9} {'sign-off':>9} {'diff':>7}  (ps)")
        for level, kind, mode, corner, item, measured, reported, difference in slack_rows:
            print(f"{level:10} {kind:10} {mode:6} {corner:6} {item:13} {measured:9.2f} {reported:9.2f} {difference:+7.2f}")
    count_rows = [row for row in rows if row[4] not in ROLES]
    if count_rows:
        print(f"{'level':10} {'SDC':10} {'mode':6} {'corner':6} {'compared':13} {'count':>9} {'over':>9} {'largest':>7}  (ps)")
        for level, kind, mode, corner, item, count, over, largest in count_rows:
            print(f"{level:10} {kind:10} {mode:6} {corner:6} {item:13} {count:9.0f} {over:9.0f} {largest:7.2f}")


def report_findings(findings, what):
    for finding in findings:
        print(f"FAIL: {finding}")
    print(f"{what}: {'FAIL' if findings else 'PASS'}")
    return 1 if findings else 0


def parse_args():
    parser = argparse.ArgumentParser(description="Standalone hand-off SDC from the committed SDC and its timing against sign-off")
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="write a hand-off SDC from the records of a mode's corners")
    write.add_argument("--sdc", required=True, help="committed SDC that the records were read from")
    write.add_argument("--record", action="append", required=True, help="CORNER=FILE, one a corner")
    write.add_argument("--layout", required=True, help="routed database named in the header")
    write.add_argument("--parasitics", required=True, help="parasitics named in the header")
    write.add_argument("--corner", help="write the SDC of this corner alone, with the reference registers of its session")
    write.add_argument("--out", required=True)

    check = commands.add_parser("lint", help="refuse an SDC that is not standalone")
    check.add_argument("files", nargs="+")

    timing = commands.add_parser("compare", help="time a level with the hand-off SDC and compare with sign-off")
    timing.add_argument("--level", required=True)
    timing.add_argument("--handoff", required=True, help="hand-off SDC of each mode and corner, {mode} and {corner} filled in")
    timing.add_argument("--committed", help="committed SDC of each mode, {mode} filled in, timed as well")
    timing.add_argument("--signoff-out", required=True, help="sign-off output folder of the level")
    timing.add_argument("--block-lib", action="append", default=[], help="Liberty of a hardened block, {corner} filled in")
    timing.add_argument("--work", required=True)
    timing.add_argument("--csv")
    timing.add_argument("--modes", nargs="+", default=["func", "shift"])
    timing.add_argument("--corners", nargs="+", default=["SS", "FF"])
    timing.add_argument("--limit", type=float, default=LIMIT_PS, help="largest difference from sign-off, ps")
    timing.add_argument("--jobs", type=int, default=2)
    return parser.parse_args()


def main():
    args = parse_args()
    if args.command == "write":
        return write_sdc(args)
    if args.command == "lint":
        return lint(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
