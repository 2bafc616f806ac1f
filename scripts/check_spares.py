#!/usr/bin/env python3
# Spares are the instances named spare_* at a level's own top; the RTL has registers of that name
# further down. A flop counts at the centre of its cell, and tie cells count as no spare area.
# Each slice instance brings the slice's spare flops into the top's frame.
import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402

SPARE_NAME = re.compile(r"^spare_")
FLOP_MASTER = re.compile(r"^(SDF|DFF)")
TIE_CLASSES = {"CORE TIEHIGH", "CORE TIELOW"}

parser = argparse.ArgumentParser()
parser.add_argument("--slice-def", required=True)
parser.add_argument("--top-def", help="without it the slice is judged alone, on its own die")
parser.add_argument("--lef", nargs="+", required=True, help="the kit's LEF files, with the SRAMs'")
parser.add_argument("--slice-master", default="mcr_slice")
parser.add_argument("--reach", type=float, default=25.0, help="um from any point to a spare flop")
parser.add_argument("--share", type=float, default=2.0, help="spare area, % of cell area")
parser.add_argument("--slice-gates", type=int, default=60,
                    help="spare gates in the slice: two B0 changes of up to 30 gates")
parser.add_argument("--step", type=float, default=1.0, help="sample grid in um")
arguments = parser.parse_args()

findings = []


def finding(text):
    findings.append(text)
    print(f"spares: {text}")


def cannot_run(text):
    print(f"spares: cannot run: {text}")
    sys.exit(2)


try:
    masters, sites = def_reader.read_lef(arguments.lef)
    slice_layout = def_reader.read_def(arguments.slice_def)
    top_layout = def_reader.read_def(arguments.top_def) if arguments.top_def else None
except (OSError, ValueError, IndexError) as error:
    cannot_run(error)


# LEVEL FIGURES
def level_figures(name, layout):
    cell_area = 0.0
    spare_area = 0.0
    flops = []
    gates = {}
    ties = 0
    for component in layout.components:
        if component.master == arguments.slice_master:
            continue
        master = masters.get(component.master)
        if master is None:
            cannot_run(f"{name}: master {component.master} of {component.name} is in no LEF")
        if master.kind in def_reader.BLOCK_CLASSES or master.kind in def_reader.FILL_CLASSES:
            continue
        cell_area += master.area
        if not SPARE_NAME.search(component.name):
            continue
        if component.x is None:
            finding(f"{name}: spare {component.name} is not placed")
            continue
        if master.kind in TIE_CLASSES:
            ties += 1
            continue
        spare_area += master.area
        if FLOP_MASTER.match(master.name):
            box = def_reader.cell_box(component, master)
            flops.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, component.name))
        else:
            family = re.match(r"[A-Z]+[0-9]*", master.name).group(0)
            gates[family] = gates.get(family, 0) + 1
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    gate_count = sum(gates.values())
    print(f"spares: {name}: {len(flops)} flops, {gate_count} gates, {ties} tie cells")
    print(f"spares: {name}: gates by kind " + ", ".join(f"{kind} {count}" for kind, count in sorted(gates.items())))
    print(f"spares: {name}: spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 of cells, {share:.2f}%")
    if share < arguments.share:
        finding(f"{name}: spare area {share:.2f}% of cell area, under {arguments.share:.1f}%")
    if not flops:
        finding(f"{name}: no spare flops")
    if gate_count == 0:
        finding(f"{name}: no spare gates")
    return flops, gate_count


slice_flops, slice_gates = level_figures(slice_layout.design or "mcr_slice", slice_layout)
if slice_gates < arguments.slice_gates:
    finding(f"{slice_layout.design}: {slice_gates} spare gates, under {arguments.slice_gates}")


# REACH
def sample_points(box):
    llx, lly, urx, ury = box
    xs = numpy.arange(llx, urx + 1e-9, arguments.step)
    ys = numpy.arange(lly, ury + 1e-9, arguments.step)
    if urx - xs[-1] > 1e-6:
        xs = numpy.append(xs, urx)
    if ury - ys[-1] > 1e-6:
        ys = numpy.append(ys, ury)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    return numpy.column_stack([grid_x.ravel(), grid_y.ravel()])


def inside_boxes(points, boxes):
    inside = numpy.zeros(len(points), dtype=bool)
    for llx, lly, urx, ury in boxes:
        inside |= (points[:, 0] >= llx - 1e-9) & (points[:, 0] <= urx + 1e-9) & \
                  (points[:, 1] >= lly - 1e-9) & (points[:, 1] <= ury + 1e-9)
    return inside


def nearest(points, flops):
    """Distance from each point to its nearest flop, and that flop's index."""
    if not flops or len(points) == 0:
        return numpy.full(len(points), numpy.inf), numpy.zeros(len(points), dtype=int)
    centres = numpy.array([(x, y) for x, y, _ in flops])
    distance = numpy.empty(len(points))
    index = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 4096):
        part = points[start:start + 4096]
        squared = ((part[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
        index[start:start + 4096] = squared.argmin(axis=1)
        distance[start:start + 4096] = numpy.sqrt(squared.min(axis=1))
    return distance, index


def judge_reach(label, points, flops):
    if len(points) == 0:
        finding(f"{label}: no points to judge")
        return
    distance, index = nearest(points, flops)
    worst = int(distance.argmax())
    beyond = int((distance > arguments.reach).sum())
    if numpy.isinf(distance[worst]):
        finding(f"{label}: no spare flop")
        return
    x, y = points[worst]
    print(f"spares: {label}: worst point ({x:.1f}, {y:.1f}) is {distance[worst]:.2f} um from "
          f"{flops[index[worst]][2]}, {len(points)} points")
    if beyond:
        finding(f"{label}: {beyond} points farther than {arguments.reach:.0f} um from a spare flop, "
                f"worst {distance[worst]:.2f} um at ({x:.1f}, {y:.1f})")


slice_name = slice_layout.design or "mcr_slice"
try:
    slice_rows = def_reader.row_boxes(slice_layout, sites)
except ValueError as error:
    cannot_run(f"{slice_name}: {error}")
slice_points = sample_points(slice_layout.die)
judge_reach(f"{slice_name} rows", slice_points[inside_boxes(slice_points, slice_rows)], slice_flops)

if top_layout is None:
    print(f"spares: no top given, so the die judged is the slice's own")
    judge_reach(f"{slice_name} die", slice_points, slice_flops)
else:
    top_name = top_layout.design or "mcr_top"
    top_flops, _ = level_figures(top_name, top_layout)
    try:
        top_rows = def_reader.row_boxes(top_layout, sites)
    except ValueError as error:
        cannot_run(f"{top_name}: {error}")
    top_points = sample_points(top_layout.die)
    judge_reach(f"{top_name} rows", top_points[inside_boxes(top_points, top_rows)], top_flops)

    # Each slice instance brings the slice's spare flops, moved by its placement and orientation.
    slice_die = slice_layout.die
    slice_size = (slice_die[2] - slice_die[0], slice_die[3] - slice_die[1])
    instances = [component for component in top_layout.components if component.master == arguments.slice_master]
    if not instances:
        cannot_run(f"{top_name} places no {arguments.slice_master}")
    all_flops = list(top_flops)
    for instance in instances:
        if instance.x is None:
            cannot_run(f"{top_name}: {instance.name} is not placed")
        for x, y, name in slice_flops:
            moved = def_reader.transform((x - slice_die[0], y - slice_die[1]), slice_size,
                                         (instance.x, instance.y), instance.orientation)
            all_flops.append((moved[0], moved[1], f"{instance.name}/{name}"))
    print(f"spares: {len(instances)} slices with {len(slice_flops)} spare flops each, {len(top_flops)} in the top")
    judge_reach(f"{top_name} die", top_points, all_flops)

if findings:
    print(f"spares: FAIL, {len(findings)} findings")
    sys.exit(1)
print("spares: PASS")
