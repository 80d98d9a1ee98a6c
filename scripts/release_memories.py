#!/usr/bin/env python3
"""Apply the memory release to the kit's SRAM macros and write their run-time views."""

import argparse
import re
import shutil
import sys
from pathlib import Path

VIEWS = ("lef", "lib", "gds", "verilog")
ANTENNA = "ANTENNAGATEAREA 0.06 ;"
SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
INPUT_GROUP = re.compile(r"^(\s*)(bus|pin)\((\w+)\)\{\s*\n((?:\s*\w+\s*:\s*[^;{}]*;\s*\n)*)", re.M)

# The views limit addr0, addr1 and wmask0 to 0.04 ns, the top of their tables, which no cell
# meets at the slow corner. Every signal input of the run-time views is held to this bound
# instead (specification, Floorplan and clocking), so that the flow's repair keeps each SRAM
# input near the tables' range.
SLEW_BOUND = 0.08


def installed_macros(kit):
    # the list is every macro that has a LEF, checked against the other views
    names = sorted(path.stem for path in (kit / "lef").glob("*.lef"))
    if not names:
        sys.exit(f"release: no LEF found under {kit / 'lef'}")
    return names


def views_of(kit, name):
    found = {
        "lef": [kit / "lef" / f"{name}.lef"],
        "gds": [kit / "gds" / f"{name}.gds"],
        "verilog": [kit / "verilog" / f"{name}.v"],
        "lib": sorted((kit / "lib").glob(f"{name}_*.lib")),
    }
    for view, paths in found.items():
        if not paths or not all(path.is_file() for path in paths):
            sys.exit(f"release: {name} has no {view} view in {kit}")
    return found


def lef_with_antenna(text, name):
    if "ANTENNA" in text:
        sys.exit(f"release: {name} LEF already states antenna values")
    out = []
    pins = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if line.strip() == "DIRECTION INPUT ;":
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}{ANTENNA}\n")
            pins += 1
    if pins == 0:
        sys.exit(f"release: {name} LEF has no input pin")
    return "".join(out), pins


def liberty_with_slew_bound(text, name):
    cleaned, removed = SLEW_LIMIT.subn("", text)
    if removed == 0:
        sys.exit(f"release: {name} Liberty has no 0.04 ns pin slew limit to replace")
    bounded = []

    def bound(match):
        indent, _, pin, attributes = match.groups()
        if not re.search(r"direction\s*:\s*input", attributes) or re.search(r"clock\s*:\s*true", attributes):
            return match.group(0)
        bounded.append(pin)
        return f"{match.group(0)}{indent}    max_transition : {SLEW_BOUND};\n"

    result = INPUT_GROUP.sub(bound, cleaned)
    if removed > len(bounded) or not bounded:
        sys.exit(f"release: {name} Liberty has {removed} slew limits but only {len(bounded)} inputs found to bound")
    return result, bounded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="the kit's sky130_sram_macros folder")
    parser.add_argument("--withdraw", required=True, action="append", help="macro withdrawn by the release")
    parser.add_argument("--out", required=True, type=Path, help="run-time view folder, rebuilt from scratch")
    args = parser.parse_args()

    listed = installed_macros(args.kit)
    for name in args.withdraw:
        if name not in listed:
            sys.exit(f"release: {name} is not in the installed list, so the release does not apply")
    released = [name for name in listed if name not in args.withdraw]

    if args.out.exists():
        shutil.rmtree(args.out)
    for view in VIEWS:
        (args.out / view).mkdir(parents=True)

    manifest = []
    for name in released:
        views = views_of(args.kit, name)

        lef_text, pins = lef_with_antenna(views["lef"][0].read_text(), name)
        (args.out / "lef" / f"{name}.lef").write_text(lef_text)

        bounded = []
        for lib in views["lib"]:
            lib_text, pins_bounded = liberty_with_slew_bound(lib.read_text(), lib.name)
            (args.out / "lib" / lib.name).write_text(lib_text)
            bounded += pins_bounded

        shutil.copyfile(views["gds"][0], args.out / "gds" / f"{name}.gds")
        shutil.copyfile(views["verilog"][0], args.out / "verilog" / f"{name}.v")
        manifest.append(f"{name}\t{pins} input pins with antenna area\tinputs {' '.join(bounded)} held to {SLEW_BOUND} ns\t{len(views['lib'])} Liberty views")

    # the withdrawn shape must not be reachable by any tool that reads this folder
    for path in sorted(args.out.rglob("*")):
        if path.is_file():
            data = path.read_bytes()
            for name in args.withdraw:
                if name.encode() in data:
                    sys.exit(f"release: {path} still names the withdrawn {name}")

    lines = [f"withdrawn\t{name}" for name in args.withdraw] + [f"released\t{line}" for line in manifest]
    (args.out / "release.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
