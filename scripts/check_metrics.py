"""Utilization, scan chain balance and clock figures of a placed or later database.

Run it in OpenROAD's Python: openroad -python -exit scripts/check_metrics.py --odb ...
"""

import argparse
import os
import re
import statistics
import sys
import traceback
from pathlib import Path

from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
CHAIN_BALANCE = 0.10
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(df|edf)\w+$")
ONE_INPUT_BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
PHYSICAL = re.compile(r"sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap)_\d+$")
FUNC_INPUTS = re.compile(r"(adc_sample[01]|rec_\w+|apb_(psel|penable|pwrite|paddr|pwdata))(\[\d+\])?$")
FUNC_OUTPUTS = re.compile(r"(pause_\w+|apb_(prdata|pready|pslverr))(\[\d+\])?$")
CLOCK_PERIODS = {"clk_ch": 12.5, "pclk": 25.0}

# bounds of the clock plan (specification, Floorplan and clocking), in ns at the slow corner
# in mode func, on the latest arrival at each clock pin
PLAN_INSERTION = 4.0
PLAN_SPREAD = 1.35
PLAN_WRITE_WINDOW = (-0.2, 0.6)
PLAN_READ_WINDOW = (-0.6, 0.2)
PLAN_PORT_WINDOW = {"clk_ch": 0.3, "pclk": 0.5}
PLAN_DELAY_CHAIN = 4
PLAN_SRAM_SLEW = 0.08
WRITE_PINS = re.compile(r"(din0|addr0|wmask0|csb0|web0)(\[\d+\])?$")
READ_PINS = re.compile(r"dout1(\[\d+\])?$")
DELAY_BUFFER = re.compile(r"delaybuf_\d+")
CELL_LIBS = "sky130A/libs.ref/sky130_fd_sc_hd/lib"
CORNER_LIBS = {"slow": "sky130_fd_sc_hd__ss_100C_1v60.lib", "fast": "sky130_fd_sc_hd__ff_n40C_1v95.lib"}
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def figure(name, detail):
    print(f"     {name}: {detail}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def utilization(block, max_util):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() != "BLOCK" and not PHYSICAL.match(inst.getMaster().getName())]
    physical = [inst for inst in block.getInsts() if PHYSICAL.match(inst.getMaster().getName())]
    cell_area = sum(area(block, inst) for inst in cells)
    macro_area = sum(area(block, inst) for inst in macros)
    ratio = (cell_area + macro_area) / core_area
    detail = (f"{100 * ratio:.2f}% of the core ({microns(block, core.dx()):.1f} x {microns(block, core.dy()):.1f} um): "
              f"{len(cells)} standard cells {cell_area / 1e6:.4f} mm2, {len(macros)} macros {macro_area / 1e6:.4f} mm2, "
              f"core {core_area / 1e6:.4f} mm2; {len(physical)} taps, fill and decap left out "
              f"({sum(area(block, inst) for inst in physical) / 1e6:.4f} mm2); floorplan start target 48%")
    if max_util is None:
        check("utilization", True, detail)
    else:
        check("utilization", ratio <= max_util, f"{detail}; at most {100 * max_util:.1f}%")


def successors(net):
    # scan inputs, lockup latches and ports that a net reaches through buffers
    found = []
    todo = [net]
    seen = set()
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
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SCD" and SCAN_FLOP.match(master):
                found.append(("flop", inst.getName(), inst))
            elif pin == "D" and "dlxtn" in master:
                found.append(("latch", inst.getName(), inst))
            elif pin == "A" and ONE_INPUT_BUFFER.match(master):
                todo.append(inst.findITerm("X").getNet())
    return found


def trace_chains(block):
    lengths = []
    problems = []
    visited = set()
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{index}] is missing or unconnected")
            lengths.append(0)
            continue
        net = bterm.getNet()
        flops = 0
        while True:
            found = successors(net)
            if len(found) != 1:
                problems.append(f"chain {index} reaches {len(found)} scan inputs after {flops} flip-flops")
                break
            kind, name, inst = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {name}")
                break
            if name in visited:
                problems.append(f"chain {index} meets {name} a second time")
                break
            visited.add(name)
            flops += kind == "flop"
            net = inst.findITerm("Q").getNet()
        lengths.append(flops)
    total = sum(1 for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
    if sum(lengths) != total:
        problems.append(f"the chains hold {sum(lengths)} of {total} scan flip-flops")
    return lengths, problems


def read_chain_report(path):
    lengths = {}
    for line in open(path):
        if line.startswith("  pclk block"):
            continue
        match = re.match(r"chain (\d+): (\d+) flip-flops, from \S+ to \S+$", line.rstrip())
        if not match:
            raise RuntimeError(f"{path}: line not understood: {line.rstrip()}")
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise RuntimeError(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[index] for index in range(CHAINS)]


def check_balance(lengths, source):
    # the spread is taken over the shortest chain, the strictest reading of "within 10%"
    spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) > 0 else float("inf")
    check(f"scan balance ({source})", len(lengths) == CHAINS and spread <= CHAIN_BALANCE,
          f"{len(lengths)} chains of {', '.join(map(str, lengths))} flip-flops, longest {100 * spread:.1f}% over "
          f"the shortest, at most {100 * CHAIN_BALANCE:.0f}%")


def chains(block, report):
    lengths, problems = trace_chains(block)
    check("scan chains traced", not problems,
          "; ".join(problems[:3]) if problems else f"{CHAINS} chains from scan_in to scan_out over {sum(lengths)} flip-flops")
    if not problems:
        check_balance(lengths, "database")
    if report:
        listed = read_chain_report(report)
        check_balance(listed, report)
        if not problems:
            check("chain report", listed == lengths, f"{report} {'agrees' if listed == lengths else 'disagrees'} "
                  f"with the database")


def plain(name):
    # odb keeps the backslashes of escaped brackets, OpenSTA's names drop or keep them
    return name.replace("\\", "")


def port_net_sinks(block, port):
    bterm = block.findBTerm(port)
    net = bterm.getNet() if bterm else None
    if net is None:
        return None
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() in ("CLK", "clk0", "clk1")
            and not iterm.isOutputSignal()]


def port_registers(block):
    # registers whose D is reached from a functional input or whose Q reaches a functional output
    def combinational(inst):
        master = inst.getMaster()
        return master.getType() != "BLOCK" and not master.isSequential() and "dlclkp" not in master.getName()

    found = set()
    todo = [bterm.getNet() for bterm in block.getBTerms() if bterm.getIoType() == "INPUT"
            and FUNC_INPUTS.match(bterm.getName()) and bterm.getNet() is not None]
    seen = set()
    while todo:
        net = todo.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if SCAN_FLOP.match(inst.getMaster().getName()) and iterm.getMTerm().getName() == "D":
                found.add(plain(inst.getName()))
            elif combinational(inst):
                todo += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]

    todo = [bterm.getNet() for bterm in block.getBTerms() if bterm.getIoType() == "OUTPUT"
            and FUNC_OUTPUTS.match(bterm.getName()) and bterm.getNet() is not None]
    seen = set()
    while todo:
        net = todo.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if SCAN_FLOP.match(inst.getMaster().getName()):
                found.add(plain(inst.getName()))
            elif combinational(inst):
                todo += [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
    return found


ARRIVALS_TCL = r"""
sta::worst_slack -max
set lines {}
foreach pin [get_pins {*/CLK */clk0 */clk1}] {
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        lappend lines "$corner $clock $side [$path arrival] [get_full_name $pin]"
      }
    }
    $paths finish
  }
}
return [join $lines "\n"]
"""


SRAM_SLEWS_TCL = r"""
set lines {}
foreach pin [get_pins {*.u_macro/*}] {
  if { [get_property $pin direction] eq "input" } {
    lappend lines "[get_property $pin slew_max] [get_full_name $pin]"
  }
}
return [join $lines "\n"]
"""


def tcl(design, command):
    # evalTclString hands a Tcl error back as its result, so each command runs under catch
    result = design.evalTclString(f"if {{[catch {{{command}}} message] == 1}} {{return \"TCL ERROR $message\"}} "
                                  f"else {{return $message}}")
    if result.startswith("TCL ERROR"):
        raise RuntimeError(f"{command.strip().splitlines()[0]}: {result}")
    return result


def cone(iterms, forward):
    # scan flip-flops reached from pins through combinational cells, forward or backward
    found = set()
    seen = set()
    todo = [iterm.getNet() for iterm in iterms if iterm.getNet() is not None]
    while todo:
        net = todo.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if (not iterm.isInputSignal()) if forward else (not iterm.isOutputSignal()):
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getType() == "BLOCK":
                continue
            if SCAN_FLOP.match(master.getName()):
                found.add(plain(inst.getName()))
                continue
            for other in inst.getITerms():
                if (other.isOutputSignal() if forward else other.isInputSignal()) and other.getNet() is not None \
                        and other.getNet().getSigType() == "SIGNAL":
                    todo.append(other.getNet())
    return found


def delay_chains(block):
    # the tree builder's delay buffers, and the longest run of them in series
    buffers = {inst.getName(): inst for inst in block.getInsts() if DELAY_BUFFER.match(inst.getName())}
    longest = 0
    for name, inst in buffers.items():
        length = 1
        current = inst
        while True:
            net = current.findITerm("A").getNet()
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None
            if driver is None or driver.getInst().getName() not in buffers:
                break
            current = driver.getInst()
            length += 1
        longest = max(longest, length)
    return len(buffers), longest


def clock_figures(design, block, spefs, broken):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RuntimeError("PDK_ROOT is not set")
    macro_libs = [ROOT / f"build/flow/macros/lib/{name}_TT_1p8V_25C.lib" for name in SRAMS]
    commands = ["define_corners slow fast"]
    for corner, lib in CORNER_LIBS.items():
        for path in [Path(pdk) / CELL_LIBS / lib, *macro_libs]:
            if not path.is_file():
                raise RuntimeError(f"{path} does not exist")
            commands.append(f"read_liberty -corner {corner} {path}")
    commands += [f"source {Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/sky130hd/setRC.tcl'}",
                 "set ::clock_tree_built 1", f"read_sdc {ROOT / 'constraints/wqm_func.sdc'}"]
    if spefs:
        commands += [f"read_spef -corner {corner} {path}" for corner, path in zip(CORNER_LIBS, spefs)]
    else:
        commands.append("estimate_parasitics -placement")
    for command in commands:
        tcl(design, command)
    text = tcl(design, ARRIVALS_TCL)

    # latency of each pin, midway between its early and late arrival
    arrivals = {}
    for line in text.splitlines():
        corner, clock, side, time, pin = line.split(" ", 4)
        key = (corner, clock, plain(pin))
        value = float(time) * 1e9
        early, late = arrivals.get(key, (float("inf"), float("-inf")))
        if side == "min":
            early = min(early, value)
        else:
            late = max(late, value)
        arrivals[key] = (early, late)
    macro_names = {plain(inst.getName()) for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"}
    flop_names = {plain(inst.getName()) for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    ports = port_registers(block)
    print(f"clock figures in mode func, {'extracted' if spefs else 'placement-estimated'} parasitics, "
          f"{len(ports)} registers on port paths")
    for corner in CORNER_LIBS:
        clocked = {pin.rsplit("/", 1)[0] for (at_corner, _, pin) in arrivals if at_corner == corner}
        if not flop_names <= clocked:
            raise RuntimeError(f"{len(flop_names - clocked)} flip-flops have no clock arrival at the {corner} corner, "
                               f"such as {sorted(flop_names - clocked)[0]}")

    for corner in CORNER_LIBS:
        for clock, period in CLOCK_PERIODS.items():
            registers = {}
            macros = {}
            for (at_corner, at_clock, pin), (early, late) in arrivals.items():
                if at_corner != corner or at_clock != clock or early == float("inf") or late == float("-inf"):
                    continue
                inst = pin.rsplit("/", 1)[0]
                if inst in macro_names:
                    macros[pin] = (early + late) / 2
                elif inst in flop_names:
                    registers[pin] = (early + late) / 2
            if not registers:
                raise RuntimeError(f"no register clocked by {clock} at the {corner} corner")
            mean = statistics.mean(registers.values())
            at_ports = [latency for pin, latency in registers.items() if pin.rsplit("/", 1)[0] in ports]
            figure(f"{corner} {clock}", f"{len(registers)} registers, insertion delay {mean:.3f} ns mean, "
                   f"{min(registers.values()):.3f} to {max(registers.values()):.3f} ns, skew "
                   f"{max(registers.values()) - min(registers.values()):.3f} ns")
            if at_ports:
                worst = max(abs(latency - mean) for latency in at_ports)
                if "tree" in broken and corner == "slow" and clock == "clk_ch":
                    worst += 0.5
                bar = max(0.03 * period, 0.5)
                check(f"port registers {corner} {clock}", worst <= PLAN_PORT_WINDOW[clock],
                      f"{len(at_ports)}, {min(at_ports):.3f} to {max(at_ports):.3f} ns, worst {1000 * worst:.0f} ps from "
                      f"the mean of {len(registers)} registers, at most {1000 * PLAN_PORT_WINDOW[clock]:.0f} ps "
                      f"({1000 * (bar - worst):.0f} ps inside sign-off's {1000 * bar:.0f} ps)")
            if macros:
                worst = max(abs(latency - mean) for latency in macros.values())
                bar = max(0.03 * period, 0.5)
                figure(f"{corner} {clock} macro clock pins", f"{len(macros)}, {min(macros.values()):.3f} to "
                       f"{max(macros.values()):.3f} ns, worst {1000 * worst:.0f} ps from the register mean "
                       f"({'within' if worst <= bar else 'beyond'} the sign-off bar of {1000 * bar:.0f} ps)")
    check("clock figures", True, f"measured at the {' and '.join(CORNER_LIBS)} corners")
    plan_bounds(block, arrivals, flop_names, ports, broken)
    sram_slews(design, block, broken)


def sram_slews(design, block, broken):
    # every signal and clock input of every SRAM, at the worst of the two corners
    slews = {}
    for line in tcl(design, SRAM_SLEWS_TCL).splitlines():
        value, pin = line.split(" ", 1)
        # get_property gives the slew in the library's unit, ns
        slews[plain(pin)] = float(value)
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    expected = sum(1 for inst in macros for iterm in inst.getITerms()
                   if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND"))
    if len(slews) != expected:
        raise RuntimeError(f"{len(slews)} SRAM input slews read, {expected} SRAM inputs in the database")
    if "tree" in broken:
        slews = {pin: value + 0.03 for pin, value in slews.items()}
    for kind, pins in (("signal", [pin for pin in slews if not re.search(r"/clk[01]$", pin)]),
                       ("clock", [pin for pin in slews if re.search(r"/clk[01]$", pin)])):
        worst = max(pins, key=slews.get)
        check(f"SRAM {kind} input slew", slews[worst] <= PLAN_SRAM_SLEW,
              f"{len(pins)} pins, worst {1000 * slews[worst]:.0f} ps at {worst}, at most "
              f"{1000 * PLAN_SRAM_SLEW:.0f} ps")


def plan_bounds(block, arrivals, flop_names, ports, broken):
    late = {pin: value[1] for (corner, clock, pin), value in arrivals.items()
            if corner == "slow" and clock == "clk_ch" and value[1] != float("-inf")}
    registers = {pin: value for pin, value in late.items() if pin.rsplit("/", 1)[0] in flop_names}
    if "tree" in broken:
        # bad input: every register later by the excess of release 1.0.2, one of them 2 ns more
        registers = {pin: value + 1.273 for pin, value in registers.items()}
        first = sorted(registers)[0]
        registers[first] += 2.0
    mean = statistics.mean(registers.values())
    spread = max(registers.values()) - min(registers.values())
    check("clock insertion", mean <= PLAN_INSERTION,
          f"clk_ch registers at {mean:.3f} ns mean at ss in mode func, at most {PLAN_INSERTION:.2f}")
    check("clock spread", spread <= PLAN_SPREAD,
          f"clk_ch registers from {min(registers.values()):.3f} to {max(registers.values()):.3f} ns, "
          f"{spread:.3f} ns, at most {PLAN_SPREAD:.2f}")

    misses = []
    lines = []
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if inst.getMaster().getType() != "BLOCK":
            continue
        name = plain(inst.getName())
        for pin, pattern, forward, window in (("clk0", WRITE_PINS, False, PLAN_WRITE_WINDOW),
                                              ("clk1", READ_PINS, True, PLAN_READ_WINDOW)):
            talkers = cone([iterm for iterm in inst.getITerms() if pattern.match(iterm.getMTerm().getName())], forward)
            values = [late[f"{flop}/CLK"] for flop in talkers if f"{flop}/CLK" in late]
            if not values or f"{name}/{pin}" not in late:
                misses.append(f"{name}/{pin} has no registers or no arrival")
                continue
            offset = late[f"{name}/{pin}"] - statistics.mean(values)
            if "tree" in broken and not misses and not lines:
                offset -= 1.0
            lines.append(f"{name}/{pin} {offset:+.3f}")
            if not window[0] <= offset <= window[1]:
                misses.append(f"{name}/{pin} {offset:+.3f} ns from its {len(values)} registers")
    check("SRAM clock windows", not misses,
          "; ".join(misses[:4]) if misses else f"{len(lines)} pins inside their windows (clk0 {PLAN_WRITE_WINDOW[0]:+.1f} "
          f"to {PLAN_WRITE_WINDOW[1]:+.1f} ns of the registers that write, clk1 {PLAN_READ_WINDOW[0]:+.1f} to "
          f"{PLAN_READ_WINDOW[1]:+.1f} ns of those that capture)")
    for line in lines:
        figure("SRAM clock pin", line)

    count, longest = delay_chains(block)
    if "tree" in broken:
        longest += PLAN_DELAY_CHAIN + 3
    check("delay buffers", longest <= PLAN_DELAY_CHAIN,
          f"{count} delay buffers of the tree builder's balancing, {longest} in series at the longest, "
          f"at most {PLAN_DELAY_CHAIN}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed, clock tree or routed database")
    parser.add_argument("--chains", help="scan_chains.txt of the scan stitching, checked beside the database")
    parser.add_argument("--max-util", type=float, help="highest utilization allowed, as a fraction")
    parser.add_argument("--spef", nargs=2, metavar=("SLOW", "FAST"), help="parasitics of a routed database")
    parser.add_argument("--break", dest="break_", nargs="*", choices=["tree"],
                        help="bad input: clock figures moved past each bound of the clock plan")
    parser.add_argument("--require-tree", action="store_true",
                        help="fail without a clock tree; implied by a database from 4_cts on")
    args = parser.parse_args()

    try:
        if not Path(args.odb).is_file():
            raise RuntimeError(f"{args.odb} does not exist")
        tech = Tech()
        design = Design(tech)
        design.readDb(args.odb)
        block = design.getBlock()
        if block is None:
            raise RuntimeError(f"{args.odb} holds no design")
        print(f"database {args.odb}: {len(block.getInsts())} instances")

        utilization(block, args.max_util)
        chains(block, args.chains)

        stage = re.match(r"(\d)_", Path(args.odb).name)
        expected = args.require_tree or (stage is not None and int(stage.group(1)) >= 4)
        direct = port_net_sinks(block, "clk_ch")
        if direct is None:
            raise RuntimeError("clk_ch has no net")
        if not direct:
            clock_figures(design, block, args.spef, args.break_ or [])
        elif expected:
            check("clock tree", False, f"{len(direct)} clock pins hang on the clk_ch port without a tree")
        else:
            print(f"     clock figures: not measured, {len(direct)} clock pins hang on the clk_ch port "
                  f"before the clock tree")
    except Exception:
        traceback.print_exc()
        check("check_metrics", False, "stopped before every check ran")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
