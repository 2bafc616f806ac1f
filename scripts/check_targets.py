#!/usr/bin/env python3
# Targets of the specification that the sign-off command does not measure, from a placed or
# routed DEF of each level: slice utilization, channels between slices, the outline's aspect
# ratio and the share of SLVT cells at each level and over the whole block. Fillers and decaps
# are left out of every count. The plan sizes the slice on placed cells, so utilization can be
# read from the placed DEF while the rest is read from the routed one. Where a level's figures
# report from the flow is given, its cell area and SLVT share must agree with the DEF.
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402

TAP_CLASSES = {"CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}
SPACER_CLASSES = {"CORE SPACER"}

parser = argparse.ArgumentParser()
parser.add_argument("--slice-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="the kit's LEF files, with the SRAMs'")
parser.add_argument("--slice-report", help="the slice's place_figures.txt or final_figures.txt")
parser.add_argument("--top-report", help="the top's place_figures.txt or final_figures.txt")
parser.add_argument("--utilization-def", help="the slice's placed DEF for its utilization (default: --slice-def)")
parser.add_argument("--slice-master", default="mcr_slice")
parser.add_argument("--utilization", type=float, nargs=2, default=[45.0, 55.0], help="%% of the slice core")
parser.add_argument("--max-channel", type=float, default=10.0, help="um between neighbouring slices")
parser.add_argument("--aspect", type=float, default=5.0)
parser.add_argument("--aspect-tolerance", type=float, default=1.0, help="%% of the aspect ratio")
parser.add_argument("--max-slvt", type=float, default=25.0, help="%% of cells")
arguments = parser.parse_args()

findings = []


def finding(text):
    findings.append(text)
    print(f"targets: {text}")


def cannot_run(text):
    print(f"targets: cannot run: {text}")
    sys.exit(2)


try:
    masters, sites = def_reader.read_lef(arguments.lef)
    slice_layout = def_reader.read_def(arguments.slice_def)
    top_layout = def_reader.read_def(arguments.top_def)
    placed_layout = def_reader.read_def(arguments.utilization_def) if arguments.utilization_def else slice_layout
except (OSError, ValueError, IndexError) as error:
    cannot_run(error)


def level_counts(name, layout):
    counts = {"cells": 0, "slvt": 0, "cell_area": 0.0, "tap_area": 0.0, "block_area": 0.0, "blocks": []}
    for component in layout.components:
        if component.master == arguments.slice_master:
            counts["blocks"].append(component)
            continue
        master = masters.get(component.master)
        if master is None:
            cannot_run(f"{name}: master {component.master} of {component.name} is in no LEF")
        if master.kind in def_reader.BLOCK_CLASSES:
            counts["block_area"] += master.area
        elif master.kind in TAP_CLASSES:
            counts["tap_area"] += master.area
        elif master.kind not in SPACER_CLASSES:
            counts["cells"] += 1
            counts["cell_area"] += master.area
            if master.name.endswith("_SL"):
                counts["slvt"] += 1
    return counts


def read_report(path):
    figures = {}
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2:
                    try:
                        figures[words[0]] = float(words[1])
                    except ValueError:
                        pass
    except OSError as error:
        cannot_run(error)
    for key in ("cell_area_um2", "slvt_share_pct"):
        if key not in figures:
            cannot_run(f"{path} has no {key}")
    return figures


slice_name = slice_layout.design or "mcr_slice"
top_name = top_layout.design or "mcr_top"
slice_counts = level_counts(slice_name, slice_layout)
top_counts = level_counts(top_name, top_layout)

# SLICE UTILIZATION
# Cells, taps and SRAMs over the core, which is the box of the slice's rows.
placed_counts = level_counts(slice_name, placed_layout) if arguments.utilization_def else slice_counts
try:
    rows = def_reader.row_boxes(placed_layout, sites)
except ValueError as error:
    cannot_run(f"{slice_name}: {error}")
if not rows:
    cannot_run(f"{slice_name} has no rows")
core = (min(box[0] for box in rows), min(box[1] for box in rows), max(box[2] for box in rows), max(box[3] for box in rows))
core_area = (core[2] - core[0]) * (core[3] - core[1])
used = placed_counts["cell_area"] + placed_counts["tap_area"] + placed_counts["block_area"]
utilization = 100.0 * used / core_area
low, high = arguments.utilization
print(f"targets: {slice_name} utilization {utilization:.1f}% ({placed_counts['cell_area']:.1f} um2 of cells, "
      f"{placed_counts['tap_area']:.1f} of taps, {placed_counts['block_area']:.1f} of SRAMs, over a core of "
      f"{core_area:.1f} um2) in {arguments.utilization_def or arguments.slice_def}")
if not low <= utilization <= high:
    finding(f"{slice_name} utilization {utilization:.1f}%, outside {low:.0f} to {high:.0f}%")

# CHANNELS
slices = sorted(top_counts["blocks"], key=lambda component: (component.x if component.x is not None else 0.0))
if not slices:
    cannot_run(f"{top_name} places no {arguments.slice_master}")
slice_width = slice_layout.die[2] - slice_layout.die[0]
slice_height = slice_layout.die[3] - slice_layout.die[1]
channels = []
for west, east in zip(slices, slices[1:]):
    if west.x is None or east.x is None:
        cannot_run(f"{top_name}: a slice is not placed")
    west_width = slice_height if west.orientation in ("E", "W", "FE", "FW") else slice_width
    channel = east.x - (west.x + west_width)
    channels.append(channel)
    if abs(east.y - west.y) > 1e-6:
        finding(f"{east.name} is not in the row of {west.name}")
    if channel < 0 or channel > arguments.max_channel:
        finding(f"channel of {channel:.3f} um between {west.name} and {east.name}, limit {arguments.max_channel:.0f} um")
if channels:
    print(f"targets: {len(slices)} slices, channels {min(channels):.3f} to {max(channels):.3f} um")
else:
    print(f"targets: {len(slices)} slice, no channel")

# OUTLINE
die = top_layout.die
aspect = (die[2] - die[0]) / (die[3] - die[1])
error_pct = 100.0 * abs(aspect - arguments.aspect) / arguments.aspect
print(f"targets: {top_name} outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.3f}:1, "
      f"{error_pct:.2f}% off {arguments.aspect:.0f}:1")
if error_pct > arguments.aspect_tolerance:
    finding(f"outline {aspect:.3f}:1, more than {arguments.aspect_tolerance:.0f}% off {arguments.aspect:.0f}:1")

# SLVT SHARE
def slvt_share(name, cells, slvt):
    share = 100.0 * slvt / cells if cells else 0.0
    print(f"targets: {name} SLVT {slvt} of {cells} cells, {share:.1f}%")
    if cells == 0:
        finding(f"{name} has no cells")
    elif share > arguments.max_slvt:
        finding(f"{name} SLVT share {share:.1f}%, over {arguments.max_slvt:.0f}%")
    return share


slice_share = slvt_share(slice_name, slice_counts["cells"], slice_counts["slvt"])
top_share = slvt_share(top_name, top_counts["cells"], top_counts["slvt"])
slvt_share(f"block ({top_name} and {len(slices)} x {slice_name})",
           top_counts["cells"] + len(slices) * slice_counts["cells"],
           top_counts["slvt"] + len(slices) * slice_counts["slvt"])

# FLOW REPORTS
# A report that disagrees with the DEF comes from another run, and its figures must not be quoted.
for name, path, counts, share in ((slice_name, arguments.slice_report, slice_counts, slice_share),
                                  (top_name, arguments.top_report, top_counts, top_share)):
    if not path:
        continue
    figures = read_report(path)
    print(f"targets: {name} report {path}: {figures['cell_area_um2']:.1f} um2 of cells, "
          f"SLVT {figures['slvt_share_pct']:.1f}%")
    if abs(figures["cell_area_um2"] - counts["cell_area"]) > 0.005 * counts["cell_area"] + 0.1:
        finding(f"{name} report gives {figures['cell_area_um2']:.1f} um2 of cells, the DEF {counts['cell_area']:.1f}")
    if abs(figures["slvt_share_pct"] - share) > 0.1:
        finding(f"{name} report gives an SLVT share of {figures['slvt_share_pct']:.1f}%, the DEF {share:.1f}%")

if findings:
    print(f"targets: FAIL, {len(findings)} findings")
    sys.exit(1)
print("targets: PASS")
