"""Hold the placed design and the flow's settings to the floorplan and scan targets.

Run it in OpenROAD's Python: openroad -python -exit scripts/check_placed.py --odb ...
"""

import argparse
import fnmatch
import json
import re
import sys
import traceback

import odb

CHAINS = 8
CHAIN_BALANCE = 0.10
MACRO_HALO = 4.0
ROW_INSET_TOLERANCE = 7.0
CHANNEL_TOLERANCE = 1.0
UTILIZATION_TOLERANCE = 0.005
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"can't read {path}")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def is_tap(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP") or "tapvpwrvgnd" in inst.getMaster().getName()


def config_value(path, name):
    for line in open(path):
        match = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S*)", line)
        if match:
            return match.group(1)
    return None


def check_utilization(floorplan, plan):
    core = box_um(floorplan, floorplan.getCoreArea())
    area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in floorplan.getInsts():
        if is_tap(inst):
            continue
        master = inst.getMaster()
        used += microns(floorplan, master.getWidth()) * microns(floorplan, master.getHeight())
    ratio = used / area
    check("start utilization", abs(ratio - plan["utilization"]) <= UTILIZATION_TOLERANCE,
          f"{100 * ratio:.2f}% of the core after scan replacement, plan {100 * plan['utilization']:.0f}%")


def check_core(block, plan):
    core = box_um(block, block.getCoreArea())
    matches = all(abs(a - b) < 0.01 for a, b in zip(core, plan["core"]))
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check("core outline", matches and abs(aspect - 1.5) < 0.01,
          f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.3f}")
    return core


def check_macros(block, plan, core):
    insts = [inst for inst in block.getInsts() if is_macro(inst)]
    boxes = {}
    for row, spec in plan["rows"].items():
        placed = []
        for pattern, master in dict.fromkeys((slot["pattern"], slot["master"]) for slot in spec["slots"]):
            found = sorted((inst for inst in insts if inst.getMaster().getName() == master
                            and fnmatch.fnmatchcase(inst.getName(), pattern)), key=lambda inst: inst.getName())
            expected = sum(1 for slot in spec["slots"] if slot["pattern"] == pattern)
            if len(found) != expected:
                check(f"{row} row", False, f"{pattern} matches {len(found)} instances of {master}, expected {expected}")
                return
            placed += found
        orients = {inst.getOrient() for inst in placed}
        fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in placed)
        check(f"{row} row orientation", orients == {spec["orient"]} and fixed,
              f"{', '.join(sorted(orients))}, {'fixed' if fixed else 'not fixed'}, plan {spec['orient']}")
        row_boxes = [box_um(block, inst.getBBox()) for inst in placed]
        west_to_east = all(row_boxes[i][2] < row_boxes[i + 1][0] for i in range(len(row_boxes) - 1))
        if row == "north":
            insets = [core[3] - box[3] for box in row_boxes]
        else:
            insets = [box[1] - core[1] for box in row_boxes]
        in_row = all(abs(inset - plan["row_inset"]) <= ROW_INSET_TOLERANCE for inset in insets)
        check(f"{row} row position", west_to_east and in_row,
              f"{'west to east in plan order' if west_to_east else 'out of plan order'}, "
              f"{min(insets):.2f} to {max(insets):.2f} um from the {row} core edge")
        gaps = [row_boxes[0][0] - core[0], core[2] - row_boxes[-1][2]]
        check(f"{row} row end gaps", min(gaps) >= plan["min_end_gap"],
              f"{gaps[0]:.2f} and {gaps[1]:.2f} um, at least {plan['min_end_gap']} um")
        channels = [row_boxes[i + 1][0] - row_boxes[i][2] for i in range(len(row_boxes) - 1)]
        check(f"{row} row channels", all(abs(c - plan["channel"]) <= CHANNEL_TOLERANCE for c in channels),
              f"{', '.join(f'{c:.2f}' for c in channels)} um, plan {plan['channel']} um")
        for inst, box in zip(placed, row_boxes):
            boxes[inst.getName()] = box
    inside = all(core[0] <= b[0] and b[2] <= core[2] and core[1] <= b[1] and b[3] <= core[3] for b in boxes.values())
    check("macros in the core", inside and len(boxes) == len(insts), f"{len(boxes)} of {len(insts)} macros in rows")
    return boxes


def check_keepouts(block, plan, macro_boxes):
    soft = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    covered = all(any(all(abs(a - b) < 0.01 for a, b in zip(channel, box)) for box in soft) for channel in plan["channels"])
    check("channel blockages", covered, f"{len(soft)} soft blockages for {len(plan['channels'])} channels")
    near = []
    for inst in block.getInsts():
        if is_macro(inst):
            continue
        x1, y1, x2, y2 = box_um(block, inst.getBBox())
        for name, (mx1, my1, mx2, my2) in macro_boxes.items():
            if x1 < mx2 + MACRO_HALO - 0.01 and x2 > mx1 - MACRO_HALO + 0.01 and y1 < my2 + MACRO_HALO - 0.01 and y2 > my1 - MACRO_HALO + 0.01:
                near.append(inst.getName())
                break
    check("macro keep-outs", not near, f"{len(near)} cells within {MACRO_HALO} um of a macro"
          + (f", such as {near[0]}" if near else ""))


def check_pins(block, plan):
    die = box_um(block, block.getDieArea())
    wrong = []
    unplaced = []
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = next((g for g in plan["pins"] if any(fnmatch.fnmatchcase(name, p) for p in g["patterns"])), None)
        if group is None:
            wrong.append(f"{name} (no group)")
            continue
        boxes = [box_um(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        x1, y1, x2, y2 = boxes[0]
        low, high = group["range"]
        on_edge = {
            "left": abs(x1 - die[0]) < 0.01 and low <= y1 and y2 <= high,
            "right": abs(x2 - die[2]) < 0.01 and low <= y1 and y2 <= high,
            "bottom": abs(y1 - die[1]) < 0.01 and low <= x1 and x2 <= high,
            "top": abs(y2 - die[3]) < 0.01 and low <= x1 and x2 <= high,
        }[group["edge"]]
        if not on_edge:
            wrong.append(f"{name} at {x1:.2f} {y1:.2f}, not on the {group['edge']} edge from {low:.2f} to {high:.2f}")
        counted += 1
    check("pins on their edges", not wrong and not unplaced,
          f"{counted} pins placed, {len(unplaced)} unplaced, {len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))


def check_layers(block, config):
    low = config_value(config, "MIN_ROUTING_LAYER")
    high = config_value(config, "MAX_ROUTING_LAYER")
    check("routing layer settings", (low, high) == ("met1", "met4"), f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}")
    above = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    above.append(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                if decoder.getLayer().getName() not in SIGNAL_LAYERS:
                    above.append(net.getName())
                    break
            operation = decoder.next()
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        supply_layers.add(shape.getTechLayer().getName())
    check("signal layers", not above, f"{len(above)} signal pins or wires above met4")
    check("supply layers", {"met1", "met4", "met5"} <= supply_layers, f"grid on {', '.join(sorted(supply_layers))}")


def clock_domain(iterm):
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if fnmatch.fnmatchcase(inst.getName(), "u_pclk_mux.*"):
            return "pclk"
        if "dlclkp" in master:
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sky130_fd_sc_hd__(clk)?buf_", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def next_in_chain(net):
    # the scan inputs and ports that a net reaches through buffers
    found = []
    seen = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), None))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SCD":
                found.append(("flop", inst.getName(), inst))
            elif "dlxtn" in master and pin == "D":
                found.append(("latch", inst.getName(), inst))
            elif re.match(r"sky130_fd_sc_hd__(clk)?buf_", master) and pin == "A":
                todo.append(inst.findITerm("X").getNet())
    return found


def check_chains(block):
    flops = {inst.getName(): inst for inst in block.getInsts()
             if re.match(r"sky130_fd_sc_hd__s(df|edf)", inst.getMaster().getName())}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__e?df", inst.getMaster().getName())]
    check("scan replacement", not plain and flops, f"{len(flops)} scan flip-flops, {len(plain)} without scan")
    chains = []
    problems = []
    visited = set()
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            problems.append(f"no port scan_in[{index}]")
            continue
        net = bterm.getNet()
        chain = []
        while True:
            found = next_in_chain(net)
            if len(found) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} cells: {[f[1] for f in found][:3]}")
                break
            kind, name, inst = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {name}")
                break
            if name in visited:
                problems.append(f"chain {index} meets {name} twice")
                break
            visited.add(name)
            chain.append((kind, name, inst))
            net = inst.findITerm("Q").getNet()
        chains.append(chain)
    if problems:
        check("scan chains", False, "; ".join(problems[:4]))
        return
    lengths = [sum(1 for kind, _, _ in chain if kind == "flop") for chain in chains]
    missing = len(flops) - sum(lengths)
    spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
    check("scan chains", len(chains) == CHAINS and missing == 0,
          f"{len(chains)} chains over {sum(lengths)} of {len(flops)} scan flip-flops")
    check("scan chain balance", spread <= CHAIN_BALANCE,
          f"{min(lengths)} to {max(lengths)} flip-flops, spread {100 * spread:.1f}% of the mean")
    ends = [chain[-1][1] for chain in chains if ".stage1" in chain[-1][1]]
    check("scan chain ends", not ends, f"{len(ends)} chains end on a synchronizer's first stage")
    pclk_problems = []
    pclk_total = 0
    for index, chain in enumerate(chains):
        domains = [clock_domain(inst.findITerm("CLK")) if kind == "flop" else "latch" for kind, _, inst in chain]
        unknown = [chain[i][1] for i, d in enumerate(domains) if d is None]
        if unknown:
            pclk_problems.append(f"chain {index}: no clock found for {unknown[0]}")
            continue
        positions = [i for i, d in enumerate(domains) if d == "pclk"]
        pclk_total += len(positions)
        if not positions:
            continue
        first, last = positions[0], positions[-1]
        if last - first + 1 != len(positions):
            pclk_problems.append(f"chain {index}: pclk flip-flops not contiguous")
        if first < 2 or domains[first - 1] != "latch":
            pclk_problems.append(f"chain {index}: pclk flip-flops not behind a lockup latch")
        if last == len(chain) - 1:
            pclk_problems.append(f"chain {index}: ends on a pclk flip-flop")
    check("pclk flip-flops mid-chain", not pclk_problems,
          f"{pclk_total} pclk flip-flops" + (f"; {pclk_problems[0]}" if pclk_problems else " behind lockup latches"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan-odb", required=True, help="floorplan database after scan replacement")
    parser.add_argument("--plan", required=True, help="plan.json of scripts/floorplan.py")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--no-chains", action="store_true", help="the database is from before stitching")
    args = parser.parse_args()

    try:
        plan = json.load(open(args.plan))
        block = load(args.odb)
        check_utilization(load(args.floorplan_odb), plan)
        core = check_core(block, plan)
        macro_boxes = check_macros(block, plan, core)
        check_keepouts(block, plan, macro_boxes or {})
        check_pins(block, plan)
        check_layers(block, args.config)
        if not args.no_chains:
            check_chains(block)
    except Exception:
        traceback.print_exc()
        check("check_placed", False, "stopped before every check ran")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
