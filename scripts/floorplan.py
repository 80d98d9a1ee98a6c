#!/usr/bin/env python3
"""Derive the die, core, SRAM rows, channels and pin stretches of wqm from its netlist and LEF sizes."""

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

UTILIZATION = 0.48
ASPECT = 1.5
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
DIE_MARGIN_X = 22 * SITE_WIDTH
DIE_MARGIN_Y = 4 * ROW_HEIGHT
ROW_INSET = 60.0
# The plan's 60 um channels assumed 0.42 mm2 of cells. Synthesis gives 0.34 mm2 after scan,
# so the 3:2 core at 48% is about 2,663 um wide, and 50 um channels keep the end gaps above 40 um.
CHANNEL = 50.0
MIN_END_GAP = 40.0

# Global routing counts a track as blocked in a whole 6.9 um cell if an obstruction enters
# it. The SRAM obstructions stop 0.62 um short of the top edge, where the pins end, so a top
# edge 0.6 um above a multiple of 6.9 um keeps them out of the cell that holds the pins. At
# 0.8 um they entered it by 0.18 um, and 13 cells along the top edges overflowed.
SRAM_TOP_PITCH = 6.9
SRAM_TOP_OFFSET = 0.6

DELAY_LINE = "sky130_sram_1kbyte_1rw1r_8x1024_8"
TABLE = "sky130_sram_1kbyte_1rw1r_32x256_8"

# rows from west to east: (instance pattern, master, count)
# North faces its write ports (south edge in R0) to the band, south does so mirrored (MX).
ROWS = {
    "north": ("R0", [("u_delay_line.u_ram_lo.*", DELAY_LINE, 1), ("u_histogram.u_ram_lead_*", TABLE, 4)]),
    "south": ("MX", [("u_delay_line.u_ram_hi.*", DELAY_LINE, 1), ("u_histogram.u_ram_trail_*", TABLE, 4)]),
}

# pins by edge, with the stretch of the edge they take
PIN_GROUPS = [
    ("left", ["clk_ch", "rst_ch_n", "adc_sample0*", "adc_sample1*"], "band"),
    ("top", ["rec_*"], "west_opening"),
    ("top", ["pause_*"], "east_opening"),
    ("bottom", ["pclk", "presetn", "apb_*"], "middle_openings"),
    ("bottom", ["scan_*"], "whole"),
]

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"(?:^|;)\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\(", re.M)


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_instances(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    top = text[text.index("module "):]
    kinds = Counter()
    names = {}
    for kind, name in INSTANCE.findall(top):
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        kinds[kind] += 1
        names.setdefault(kind, []).append(name.lstrip("\\"))
    if not kinds:
        sys.exit(f"floorplan: no instances found in {path}")
    return kinds, names


def scan_twin(cell, sizes):
    # dfxtp becomes sdfxtp, dfrtp sdfrtp and so on; latches, gates and the rest stay
    match = re.match(r"(sky130_fd_sc_hd__)(e?df\w+?)_(\d+)$", cell)
    if not match:
        return cell
    prefix, base, drive = match.groups()
    for twin in (f"{prefix}s{base}_{drive}", f"{prefix}s{base}_1"):
        if twin in sizes:
            return twin
    sys.exit(f"floorplan: {cell} has no scan twin in the cell LEF")


def sram_top(target_top, lowest=True):
    # nearest top edge on the SRAM grid at or below (lowest) or at or above the target
    steps = (target_top - SRAM_TOP_OFFSET) / SRAM_TOP_PITCH
    steps = math.floor(steps + 1e-9) if lowest else math.ceil(steps - 1e-9)
    return round(SRAM_TOP_OFFSET + steps * SRAM_TOP_PITCH, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--cell-lef", required=True, help="standard-cell LEF")
    parser.add_argument("--macro-lef", required=True, nargs="+", help="SRAM LEFs of the release")
    parser.add_argument("--out", required=True, type=Path, help="folder for floorplan.mk and floorplan.tcl")
    parser.add_argument("--channel", type=float, default=CHANNEL, help="space between the SRAMs of a row, um")
    args = parser.parse_args()
    channel = args.channel

    cells = lef_sizes([args.cell_lef])
    macros = lef_sizes(args.macro_lef)
    kinds, names = netlist_instances(args.netlist)

    # areas
    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    for kind, count in kinds.items():
        if kind in macros:
            width, height = macros[kind]
            macro_area += count * width * height
        elif kind in cells:
            width, height = cells[kind]
            cell_area += count * width * height
            width, height = cells[scan_twin(kind, cells)]
            scan_area += count * width * height
        else:
            sys.exit(f"floorplan: {kind} is in no LEF")

    # core and die
    core_area = (scan_area + macro_area) / UTILIZATION
    core_width = snap_up(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    core_height = snap_up(core_width / ASPECT, ROW_HEIGHT)
    core = (DIE_MARGIN_X, DIE_MARGIN_Y, DIE_MARGIN_X + core_width, DIE_MARGIN_Y + core_height)
    die = (0.0, 0.0, core[2] + DIE_MARGIN_X, core[3] + DIE_MARGIN_Y)

    # macro rows
    placements = []
    openings = {}
    lines = []
    for row, (orient, groups) in ROWS.items():
        slots = []
        for pattern, master, count in groups:
            matched = [name for name in names.get(master, []) if fnmatch.fnmatchcase(name, pattern)]
            if len(matched) != count:
                sys.exit(f"floorplan: {pattern} matches {len(matched)} instances of {master}, the row needs {count}")
            slots += [(pattern, master)] * count
        widths = [macros[master][0] for _, master in slots]
        end_gap = (core_width - sum(widths) - channel * (len(slots) - 1)) / 2
        if end_gap < MIN_END_GAP:
            sys.exit(f"floorplan: the {row} row leaves end gaps of {end_gap:.1f} um, below {MIN_END_GAP} um")
        x = core[0] + end_gap
        boxes = []
        for pattern, master in slots:
            width, height = macros[master]
            left = round(snap_down(x, SITE_WIDTH), 3)
            if row == "north":
                top = sram_top(core[3] - ROW_INSET, lowest=True)
            else:
                top = sram_top(core[1] + ROW_INSET + height, lowest=False)
            bottom = round(top - height, 3)
            boxes.append((left, bottom, round(left + width, 3), top))
            placements.append((pattern, master, orient, left, bottom))
            x += width + channel
        channels = [(boxes[i][2], min(boxes[i][1], boxes[i + 1][1]), boxes[i + 1][0], max(boxes[i][3], boxes[i + 1][3]))
                    for i in range(len(boxes) - 1)]
        openings[row] = [(core[0], boxes[0][0])] + [(c[0], c[2]) for c in channels] + [(boxes[-1][2], core[2])]
        openings[row + "_boxes"] = boxes
        openings[row + "_channels"] = channels
        lines.append(f"{row} row {orient}: end gaps {boxes[0][0] - core[0]:.2f} and {core[2] - boxes[-1][2]:.2f} um, "
                     f"channels {', '.join(f'{c[2] - c[0]:.2f}' for c in channels)} um")

    band = (max(box[3] for box in openings["south_boxes"]), min(box[1] for box in openings["north_boxes"]))
    stretches = {
        "band": band,
        "west_opening": (core[0], openings["north"][1][1]),
        "east_opening": (openings["north"][-2][0], core[2]),
        "middle_openings": (openings["south"][2][0], openings["south"][3][1]),
        "whole": (core[0], core[2]),
    }

    # outputs
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "floorplan.mk").write_text(
        f"export DIE_AREA = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    plan = [f"set wqm_plan(core) {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
            f"set wqm_plan(utilization) {UTILIZATION}",
            f"set wqm_plan(min_end_gap) {MIN_END_GAP}",
            f"set wqm_plan(band) {{{band[0]:.3f} {band[1]:.3f}}}",
            "set wqm_plan(macros) {"]
    for pattern, master, orient, left, bottom in placements:
        plan.append(f"  {{{pattern} {master} {orient} {left:.3f} {bottom:.3f}}}")
    plan.append("}")
    plan.append("set wqm_plan(channels) {")
    for row in ROWS:
        for box in openings[row + "_channels"]:
            plan.append(f"  {{{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}}}")
    plan.append("}")
    plan.append("set wqm_plan(pins) {")
    for edge, patterns, stretch in PIN_GROUPS:
        low, high = stretches[stretch]
        plan.append(f"  {{{edge} {{{' '.join(patterns)}}} {low:.3f} {high:.3f}}}")
    plan.append("}")
    (args.out / "floorplan.tcl").write_text("\n".join(plan) + "\n")

    checks = {
        "core": core,
        "utilization": UTILIZATION,
        "row_inset": ROW_INSET,
        "channel": channel,
        "min_end_gap": MIN_END_GAP,
        "rows": {row: {"orient": orient, "slots": [{"pattern": pattern, "master": master}
                                                   for pattern, master, count in groups for _ in range(count)]}
                 for row, (orient, groups) in ROWS.items()},
        "channels": [box for row in ROWS for box in openings[row + "_channels"]],
        "pins": [{"edge": edge, "patterns": patterns, "range": stretches[stretch]} for edge, patterns, stretch in PIN_GROUPS],
    }
    (args.out / "plan.json").write_text(json.dumps(checks, indent=1) + "\n")

    summary = [
        f"standard cells {sum(count for kind, count in kinds.items() if kind not in macros)}, "
        f"area {cell_area:.0f} um2, {scan_area:.0f} um2 after scan replacement",
        f"macros {sum(count for kind, count in kinds.items() if kind in macros)}, area {macro_area:.0f} um2",
        f"core {core_width:.2f} x {core_height:.2f} um, utilization {(scan_area + macro_area) / (core_width * core_height):.4f}",
        f"die {die[2]:.2f} x {die[3]:.2f} um",
        *lines,
        f"band between the rows: y {band[0]:.2f} to {band[1]:.2f} um",
    ]
    (args.out / "floorplan.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
