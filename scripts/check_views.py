"""Hand-off views of wqm against the block that they stand for.

Usage: python3 scripts/check_views.py --views build/views --doc doc/integration.rst ... [--break drop|scale|pin]
"""

import argparse
import concurrent.futures
import fnmatch
import re
import shutil
import subprocess
import sys
import tomllib
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
TOLERANCE_NS = 0.02
OCV_RESERVE_NS = {"ss_100C_1v60": {"input": 0.7, "output": 0.15}, "ff_n40C_1v95": {"input": 0.25, "output": 0.05}}
OBSTRUCTED = ["met1", "met2", "met3", "met4"]
STA_TIMEOUT_S = 1200

# faults of --break: the arc dropped from the slow model, the arc scaled in it, the pin moved
DROPPED = ("rec_valid", "setup_rising")
SCALED = ("pause_req", "rising_edge", 1.2)
MOVED = "adc_sample0[0]"

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def figure(name, detail):
    print(f"     {name}: {detail}")


def read_config(path):
    data = tomllib.loads(path.read_text())
    includes = data.get("include", [])
    clocks, ports = [], []
    for part in [tomllib.loads((ROOT / name).read_text()) for name in
                 ([includes] if isinstance(includes, str) else includes)] + [data]:
        clocks += part.get("timing", {}).get("clock", [])
        ports += part.get("timing", {}).get("port", [])
    return clocks, ports, data.get("power", {}).get("sources", {})


# Flat timing of the views' netlist with sign-off's SPEF of the corner, under the block's own SDC.
# The port slacks are taken with the SDC's derates and again without them, since
# write_timing_model sets derates aside and the models are nominal.
FLAT = """
read_liberty {cell_lib}
foreach lib {{{sram_libs}}} {{ read_liberty $lib }}
read_verilog {views}/wqm.v
link_design wqm
read_spef {views}/wqm_{corner}.spef
set ::clock_tree_built 1
read_sdc {sdc}
{slacks}
slacks OCV
unset_timing_derate
foreach clock {{clk_ch pclk}} {{
  puts "ARRIVAL $clock [mean_clock_arrival $clock]"
}}
foreach key [array names ::clock_arrival::chosen] {{
  lassign [split $key ,] clock pin
  set times [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  puts "REFERENCE $clock $pin [sta::time_sta_ui [lindex [dict get $times $clock] 1]]"
}}
slacks NOMINAL
puts "SESSION DONE"
"""

# the timing model in a test top, with the budgets counted from the reference register's arrival
MODEL = """
read_liberty {cell_lib}
read_liberty {model}
read_verilog {top}
link_design views_top
{constraints}
{slacks}
slacks MODEL
puts "SESSION DONE"
"""

SLACKS = """
proc slacks {{label}} {{
  foreach port [get_ports {{{patterns}}}] {{
    set direction [get_property $port direction]
    foreach side {{max min}} {{
      if {{$direction eq "input"}} {{
        set ends [find_timing_paths -from $port -path_delay $side]
      }} else {{
        set ends [find_timing_paths -to $port -path_delay $side]
      }}
      if {{[llength $ends] == 0}} {{
        puts "$label [get_full_name $port] $side $direction none"
      }} else {{
        set end [lindex $ends 0]
        puts "$label [get_full_name $port] $side $direction [get_property $end slack] [get_name [$end target_clk]]"
      }}
    }}
  }}
}}
"""


def run_sta(script, work, name):
    path = work / f"{name}.tcl"
    path.write_text(script)
    log = work / f"{name}.log"
    try:
        completed = subprocess.run(["sta", "-no_splash", "-exit", str(path)], capture_output=True, text=True,
                                   timeout=STA_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {STA_TIMEOUT_S} s\n")
        return None, f"sta timed out after {STA_TIMEOUT_S} s ({log})"
    output = completed.stdout + completed.stderr
    log.write_text(output)
    if completed.returncode != 0 or "SESSION DONE" not in output or re.search(r"^Error", output, re.M):
        return None, f"sta stopped with status {completed.returncode} ({log})"
    return output, None


def parse_slacks(text, label):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == label:
            name, side, direction, slack = words[1:5]
            found[(name, side)] = {"direction": direction, "slack": None if slack == "none" else float(slack),
                                   "clock": words[5] if len(words) > 5 else None}
    return found


def netlist_ports(netlist):
    body = re.search(r"^module wqm\s*\(.*?\);(.*?)^\s*wire\b", netlist, re.S | re.M)
    if body is None:
        raise ValueError("the netlist has no module wqm with declared ports")
    return re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body.group(1), re.M)


def test_top(ports):
    lines = ["module views_top (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {direction} {width} {name};" if width else f"  {direction} {name};" for direction, width, name in ports]
    lines.append("  wqm u_block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def constraints(clocks, ports, flat, arrivals, driver):
    lines = []
    for clock in clocks:
        if clock["name"] == "*" or "func" not in clock.get("modes", ["func"]):
            continue
        hold, setup = clock["uncertainty_ns"]
        lines.append(f"create_clock -name {clock['name']} -period {clock['period_ns']} [get_ports {clock['name']}]")
        lines.append(f"set_clock_uncertainty -setup {setup} [get_clocks {clock['name']}]")
        lines.append(f"set_clock_uncertainty -hold {hold} [get_clocks {clock['name']}]")
    # With an ideal clock OpenSTA takes the pin as the internal registers' clock and subtracts the
    # model's clock tree path from every check, so the model is timed with propagated clocks.
    lines.append("set_propagated_clock [all_clocks]")
    # The models start at the pins, so the test top drives the data inputs with the budgets' driver,
    # as the controller drives them with its own, and loads the outputs here.
    lines.append(driver)
    for port in ports:
        if "modes" not in port and "load_ff" in port:
            lines.append(f"set_load {port['load_ff'] / 1000} [all_outputs]")

    # each port on the clock of its flat path, from that clock's mean arrival at the port registers
    for (name, side), entry in sorted(flat.items()):
        if side != "max" or entry["clock"] is None:
            continue
        budget = next(port for port in ports if port.get("modes") == ["func"] and fnmatch.fnmatchcase(name, port["name"]))
        arrival = arrivals[entry["clock"]]
        if entry["direction"] == "input":
            low, high = budget["input_ns"]
            lines.append(f"set_input_delay -clock {entry['clock']} -max {high + arrival:.6f} [get_ports {{{name}}}]")
            lines.append(f"set_input_delay -clock {entry['clock']} -min {low + arrival:.6f} [get_ports {{{name}}}]")
        else:
            low, high = budget["output_ns"]
            lines.append(f"set_output_delay -clock {entry['clock']} -max {high - arrival:.6f} [get_ports {{{name}}}]")
            lines.append(f"set_output_delay -clock {entry['clock']} -min {low - arrival:.6f} [get_ports {{{name}}}]")
    return "\n".join(lines)


def break_model(path, fault):
    text = path.read_text()
    pin, kind = (DROPPED if fault == "drop" else SCALED)[:2]
    body = re.search(rf'^(\s*)pin\("{re.escape(pin)}"\) {{\n.*?^\1}}\n', text, re.S | re.M)
    arc = re.search(rf'^(\s*)timing\(\) {{\n(?:(?!^\1}}\n).)*?timing_type : {kind};.*?^\1}}\n', body.group(0),
                    re.S | re.M)
    if fault == "drop":
        changed = body.group(0).replace(arc.group(0), "")
    else:
        values = re.compile(r'(cell_(?:rise|fall)\(\w+\) {\n\s*index_1\([^)]*\);\n\s*values\(")([^"]*)')
        scaled = values.sub(lambda match: match.group(1) + ",".join(
            f"{float(value) * SCALED[2]:.5f}" for value in match.group(2).split(",")), arc.group(0))
        changed = body.group(0).replace(arc.group(0), scaled)
    path.write_text(text.replace(body.group(0), changed))


def corner_timing(args, corner, clocks, ports):
    work = args.work / corner
    work.mkdir(parents=True, exist_ok=True)
    cell_lib = args.libs / f"sky130_fd_sc_hd__{corner}.lib"
    patterns = " ".join(port["name"] for port in ports if port.get("modes") == ["func"])
    slacks = SLACKS.format(patterns=patterns)

    # The models are written with an ideal edge on the clock ports, whose driver belongs to the
    # controller's tree, so the flat session takes the same SDC without that driver.
    sdc = work / "wqm_func.sdc"
    text, drivers = re.subn(r"^(set_driving_cell .*)\[all_inputs\]$", r"\1[all_inputs -no_clocks]",
                            (args.views / "wqm_func.sdc").read_text(), flags=re.M)
    if drivers != 1:
        return [(f"flat timing at {corner}", False, f"{drivers} set_driving_cell lines on all_inputs, expected one")], []
    sdc.write_text(text)
    driver = re.search(r"^set_driving_cell .*$", text, re.M).group(0)
    text, error = run_sta(FLAT.format(cell_lib=cell_lib, sram_libs=" ".join(args.sram_libs.split()),
                                      views=args.views, corner=corner, sdc=sdc, slacks=slacks), work, "flat")
    if error:
        return [(f"flat timing at {corner}", False, error)], []
    ocv = parse_slacks(text, "OCV")
    flat = parse_slacks(text, "NOMINAL")
    means = {clock: float(value) for clock, value in re.findall(r"^ARRIVAL (\S+) (\S+)$", text, re.M)}
    references = {clock: (pin, float(value)) for clock, pin, value in
                  re.findall(r"^REFERENCE (\S+) (\S+) (\S+)$", text, re.M)}
    if set(references) != set(means):
        return [(f"flat timing at {corner}", False, f"reference registers {sorted(references)} for the clocks "
                                                    f"{sorted(means)}")], []
    arrivals = {clock: value for clock, (pin, value) in references.items()}
    notes = [(f"clock arrival at {corner}, {clock}",
              f"mean over the port registers {means[clock]:.3f} ns, {arrivals[clock]:.3f} ns at the budgets' "
              f"reference register {pin}") for clock, (pin, value) in sorted(references.items())]

    model = args.views / f"wqm_{corner}.lib"
    if args.fault in ("drop", "scale") and corner == CORNERS[0]:
        model = work / model.name
        shutil.copy(args.views / model.name, model)
        break_model(model, args.fault)
    top = work / "views_top.v"
    top.write_text(test_top(netlist_ports((args.views / "wqm.v").read_text())))
    text, error = run_sta(MODEL.format(cell_lib=cell_lib, model=model, top=top, slacks=slacks,
                                       constraints=constraints(clocks, ports, flat, arrivals, driver)), work, "model")
    if error:
        return [(f"model timing at {corner}", False, error)], notes
    modelled = parse_slacks(text, "MODEL")

    findings = []
    groups = {}
    for (name, side), entry in sorted(flat.items()):
        model_slack = modelled.get((name, side), {}).get("slack")
        flat_slack = entry["slack"]
        label = f"{name} {'setup' if side == 'max' else 'hold'} at {corner}"
        if flat_slack is None and model_slack is None:
            continue
        if flat_slack is None or model_slack is None:
            side_with_path = "flat timing" if model_slack is None else "the model"
            findings.append((label, False, f"only {side_with_path} has a path"))
            continue
        difference = model_slack - flat_slack
        if abs(difference) > TOLERANCE_NS:
            findings.append((label, False, f"model {model_slack:.4f} ns, flat {flat_slack:.4f} ns, "
                                           f"{1000 * difference:+.1f} ps beyond {1000 * TOLERANCE_NS:.0f} ps"))
        ocv_slack = ocv[(name, side)]["slack"]
        reserve = OCV_RESERVE_NS[corner][entry["direction"]]
        if model_slack - reserve > ocv_slack + TOLERANCE_NS:
            findings.append((f"{label} with OCV", False, f"model {model_slack:.4f} ns less the reserve of {reserve} ns "
                                                         f"is above the flat slack with OCV, {ocv_slack:.4f} ns"))
        key = (name.split("_")[0] + "_*", entry["direction"], "setup" if side == "max" else "hold")
        group = groups.setdefault(key, {"flat": [], "model": [], "ocv": [], "difference": [], "cost": []})
        group["cost"].append(flat_slack - ocv_slack)
        group["flat"].append(flat_slack)
        group["model"].append(model_slack)
        group["ocv"].append(ocv[(name, side)]["slack"])
        group["difference"].append(difference)
    for (prefix, direction, check_name), group in sorted(groups.items()):
        spread = max(group["difference"], key=abs)
        findings.append((f"{prefix} {direction}s, {check_name} at {corner}", abs(spread) <= TOLERANCE_NS,
                         f"worst slack {min(group['model']):.3f} ns from the model, {min(group['flat']):.3f} ns flat, "
                         f"{len(group['flat'])} ports differ from flat by up to {1000 * abs(spread):.1f} ps; flat with OCV "
                         f"{min(group['ocv']):.3f} ns, OCV costs a port up to {max(group['cost']):.3f} ns "
                         f"(reserve {OCV_RESERVE_NS[corner][direction]} ns)"))
    return findings, notes


def lef_macro(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        shapes = [(layer, tuple(float(value) for value in rect.split()))
                  for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body)
                  for rect in re.findall(r"RECT\s+([^;]*);", rects)]
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.S | re.M)
    blocked = {}
    if obstruction:
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", obstruction.group(1)):
            blocked.setdefault(layer, []).extend(tuple(float(value) for value in rect.split())
                                                 for rect in re.findall(r"RECT\s+([^;]*);", rects))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, blocked


def doc_pins(text):
    block = re.search(r"^\.\. pin tables begin\n(.*?)^\.\. pin tables end$", text, re.S | re.M)
    if block is None:
        raise ValueError("no pin tables between their marker lines")
    die = re.search(r"The die is ([\d,.]+) um wide and ([\d,.]+) um high", block.group(1))
    pins = {}
    for edge, table in re.findall(r"^(\w+) edge\n~+\n(.*?)(?=^\w+ edge\n|^Supplies\n)", block.group(1), re.S | re.M):
        for label, direction, layer, positions in re.findall(
                r"^   \* - ``([^`]+)``\n     - (\w+)\n     - (\w+)\n     - ([\d., ]+)$", table, re.M):
            values = [float(value) for value in positions.split(",")]
            bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", label)
            names = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(3)), int(bus.group(2)) + 1)] \
                if bus else [label]
            if len(names) != len(values):
                raise ValueError(f"{label} lists {len(values)} positions for {len(names)} bits")
            for name, value in zip(names, values):
                pins[name] = (edge.lower(), layer, value)
    if die is None or not pins:
        raise ValueError("the pin tables give no die size or no pin")
    return tuple(float(value.replace(",", "")) for value in die.groups()), pins


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [side for side, on in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                   ("north", y1 == height)) if on]
    return sides[0] if len(sides) == 1 else None


def abstract(args, feed_points):
    lef = args.views / "wqm.lef"
    if args.fault == "pin":
        broken = args.work / "wqm.lef"
        text = lef.read_text()
        body = re.search(rf"^\s*PIN {re.escape(MOVED)}\s*\n.*?^\s*END {re.escape(MOVED)}\s*$", text, re.S | re.M)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        moved = re.sub(r"RECT\s+[^;]*;", f"RECT 100 {float(size.group(2)) - 0.8:.3f} 100.3 {size.group(2)} ;",
                       body.group(0))
        broken.write_text(text.replace(body.group(0), moved))
        lef = broken
    size, pins, blocked = lef_macro(lef.read_text())
    die, table = doc_pins(args.doc.read_text())

    check("abstract size", size == die, f"{size} um against the die of {die} um in the pin tables")
    width, height = die
    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    missing = sorted(set(table) - set(signals))
    extra = sorted(set(signals) - set(table))
    check("abstract pins", not missing and not extra,
          f"{len(signals)} signal pins, {len(table)} in the pin tables; missing {missing[:5]}, not in the tables {extra[:5]}")
    wrong = 0
    for name in sorted(set(table) & set(signals)):
        edge, layer, position = table[name]
        shapes = signals[name]["shapes"]
        if len(shapes) != 1:
            check(f"abstract pin {name}", False, f"{len(shapes)} shapes, expected one")
            wrong += 1
            continue
        shape_layer, rect = shapes[0]
        found = edge_of(rect, width, height)
        centre = (rect[1] + rect[3]) / 2 if found in ("west", "east") else (rect[0] + rect[2]) / 2
        if found != edge or shape_layer != layer or abs(centre - position) > 0.0025:
            check(f"abstract pin {name}", False, f"{shape_layer} at {rect} ({found} edge, {centre:.3f} um), "
                                                 f"the pin tables give {layer} on the {edge} edge at {position} um")
            wrong += 1
    check("abstract pin positions", wrong == 0, f"{len(table) - wrong} of {len(table)} pins on the edge, layer and "
                                                f"position that the pin tables give")

    for layer in OBSTRUCTED:
        covered = any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height
                      for rect in blocked.get(layer, []))
        check(f"abstract obstruction {layer}", covered, "the whole die" if covered else "does not cover the die")

    for net, points in sorted(feed_points.items()):
        shapes = pins.get(net, {}).get("shapes", [])
        outside = [point for point in points if not any(
            layer == point[0] and rect[0] <= point[1] <= rect[2] and rect[1] <= point[2] <= rect[3]
            for layer, rect in shapes)]
        check(f"abstract feed points {net}", bool(points) and not outside,
              f"{len(points) - len(outside)} of {len(points)} feed points of the sign-off configuration on a {net} pin"
              + (f"; first outside {outside[0]}" if outside else ""))


def model_pins(args):
    _, pins, _ = lef_macro((args.views / "wqm.lef").read_text())
    for corner in CORNERS:
        text = (args.views / f"wqm_{corner}.lib").read_text()
        names = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
        check(f"model pins at {corner}", names == set(pins),
              f"{len(names)} pins, {len(pins)} in the abstract; differ in {sorted(names ^ set(pins))[:5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="build/views of make views")
    parser.add_argument("--doc", type=Path, required=True, help="integration notes with the pin tables")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the block")
    parser.add_argument("--libs", type=Path, required=True, help="folder of the kit's standard-cell Liberty")
    parser.add_argument("--sram-libs", required=True, help="the SRAMs' Liberty views, separated by spaces")
    parser.add_argument("--threads", type=int, default=2, help="corners timed at once")
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions and their logs")
    parser.add_argument("--break", dest="fault", choices=["drop", "scale", "pin"],
                        help="drop an arc from the slow model, scale one, or move a pin of the abstract")
    args = parser.parse_args()
    args.views = args.views.resolve()
    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)

    clocks, ports, feed_points = read_config(args.config)
    abstract(args, feed_points)
    model_pins(args)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(CORNERS)))) as pool:
        outcomes = list(pool.map(lambda corner: corner_timing(args, corner, clocks, ports), CORNERS))
    for findings, notes in outcomes:
        for name, detail in notes:
            figure(name, detail)
        for finding in findings:
            check(*finding)


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        print("FAIL check_views: the check could not run")
        sys.exit(1)
    if not results or not all(results):
        print(f"FAIL check_views: {results.count(False)} of {len(results)} checks failed")
        sys.exit(1)
    print(f"PASS check_views: {len(results)} checks")
