"""Shift two patterns through every scan chain of a netlist written from a placed or routed database."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(df|edf)\w+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    if status != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise CannotRun(f"{command[0]} stopped with status {status}, see {log}\n{tail}")


def write_netlist(odb, work, threads):
    script = work / "write_netlist.tcl"
    netlist = work / "netlist.v"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(script)], work / "write_netlist.log", 600)
    if not netlist.exists():
        raise CannotRun(f"openroad wrote no netlist from {odb}")
    return netlist


def read_chains(path):
    # lines such as "chain 3: 793 flip-flops, from NAME to NAME"
    chains = {}
    for line in open(path):
        if not line.startswith("chain "):
            if line.startswith("  pclk block"):
                continue
            raise CannotRun(f"{path}: line not understood: {line.rstrip()}")
        match = re.match(r"chain (\d+): (\d+) flip-flops, from (\S+) to (\S+)$", line.rstrip())
        if not match:
            raise CannotRun(f"{path}: line not understood: {line.rstrip()}")
        first = match.group(3).replace("\\[", "[").replace("\\]", "]")
        chains[int(match.group(1))] = (int(match.group(2)), first)
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return [chains[index] for index in range(CHAINS)]


def instance_block(text, name):
    # the text of one instance, from its master to the closing ");"
    escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        raise CannotRun(f"instance {name} is not in the netlist")
    end = text.index(");", start) + 2
    return start, end


def break_chains(netlist, first_flops, work):
    # swap the scan inputs of the first flip-flops of chains 0 and 1
    text = netlist.read_text()
    blocks = []
    for name in first_flops[:2]:
        start, end = instance_block(text, name)
        match = re.search(r"\.SCD\(([^()]*(?:\([^()]*\))?[^()]*)\)", text[start:end])
        if not match:
            raise CannotRun(f"{name} has no SCD connection")
        blocks.append((start + match.start(1), start + match.end(1), match.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(blocks)
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    broken = work / "netlist_broken.v"
    broken.write_text(text)
    print(f"broken copy: SCD of {first_flops[0]} and {first_flops[1]} swapped ({a_net.strip()}, {b_net.strip()})")
    return broken


def cell_models(masters, netlist_text, liberty, work):
    models = work / "cells_liberty.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; write_verilog -noattr {models}"],
        work / "cells_liberty.log", 300)
    own = ROOT / "tests/scan/clock_gate_cells.v"
    srams = sorted((ROOT / "tb/models").glob("sky130_sram_*.v"))
    defined = set()
    for path in [models, own, *srams]:
        defined |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))

    # cells with only supply pins (taps, fill, decap) appear without connections
    portless = []
    missing = []
    for master in sorted(masters - defined):
        if re.search(rf"^\s*{master}\s+\S+\s*\(\s*\);", netlist_text, re.M) and \
                not re.search(rf"^\s*{master}\s+\S+\s*\(\s*\.", netlist_text, re.M):
            portless.append(master)
        else:
            missing.append(master)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing)}")
    empty = work / "cells_portless.v"
    empty.write_text("".join(f"module {master} ();\nendmodule\n" for master in portless))
    return [models, own, empty, *srams]


def patterns(chains, seed):
    # 0011 in a phase of its own per chain, then random bits, each at least one chain long
    longest = max(length for length, _ in chains)
    cycles = 3 * longest + 4
    generator = random.Random(seed)
    stimulus = [[0] * CHAINS for _ in range(cycles)]
    for index in range(CHAINS):
        for cycle in range(cycles):
            if cycle < longest:
                stimulus[cycle][index] = ((cycle + index) >> 1) & 1
            else:
                stimulus[cycle][index] = generator.getrandbits(1)
    expected = [[0] * CHAINS for _ in range(cycles)]
    checked = [[0] * CHAINS for _ in range(cycles)]
    for index, (length, _) in enumerate(chains):
        for cycle in range(length, cycles):
            expected[cycle][index] = stimulus[cycle - length][index]
            checked[cycle][index] = 1
    return cycles, stimulus, expected, checked


def write_hex(path, rows):
    with open(path, "w") as out:
        for row in rows:
            out.write(f"{sum(bit << index for index, bit in enumerate(row)):02x}\n")


def simulate(netlist, models, chains, seed, work, timeout):
    cycles, stimulus, expected, checked = patterns(chains, seed)
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        write_hex(work / f"{name}.hex", rows)
    binary = work / "scan_shift.vvp"
    run(["iverilog", "-g2005", "-o", str(binary), "-s", "scan_shift_tb", f"-Pscan_shift_tb.CYCLES={cycles}",
         str(ROOT / "tests/scan/scan_shift_tb.v"), str(netlist), *map(str, models)], work / "compile.log", timeout)
    log = work / "simulate.log"
    run(["vvp", "-n", str(binary), f"+stimulus={work / 'stimulus.hex'}", f"+expected={work / 'expected.hex'}",
         f"+checked={work / 'checked.hex'}"], log, timeout)

    text = log.read_text()
    if "SCAN DONE" not in text:
        raise CannotRun(f"the simulation ended early, see {log}")
    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) compared (\d+) wrong (\d+) first (-?\d+)$", text, re.M):
        results[int(match.group(1))] = tuple(int(match.group(k)) for k in (2, 3, 4))
    if sorted(results) != list(range(CHAINS)):
        raise CannotRun(f"the simulation reported chains {sorted(results)}, see {log}")
    failed = 0
    for index, (length, _) in enumerate(chains):
        compared, wrong, first = results[index]
        ok = wrong == 0 and compared == cycles - length
        failed += not ok
        detail = f"{length} flip-flops, {compared} bits compared, {wrong} wrong"
        if wrong:
            detail += f", first in cycle {first}"
        print(f"{'PASS' if ok else 'FAIL'} chain {index}: {detail}")
    return failed, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="exit status: 0 pass, 1 a chain shifts wrongly, 2 the check could not run")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or routed database, written out as Verilog")
    source.add_argument("--netlist", help="netlist written from such a database")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the scan stitching")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan_sim"), help="scratch folder")
    parser.add_argument("--liberty", help="Liberty of the cells, by default the kit's slow corner")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random pattern")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="simulate a copy with the scan inputs of two chains swapped, which must fail")
    args = parser.parse_args()

    try:
        work = Path(args.work).resolve()
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        for tool in ("iverilog", "vvp", "yosys"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not installed")
        liberty = Path(args.liberty or Path(os.environ.get("PDK_ROOT", "/nonexistent")) / LIBERTY)
        for path in [liberty, args.chains, args.odb or args.netlist]:
            if not Path(path).is_file():
                raise CannotRun(f"{path} does not exist")

        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
        print(f"simulator: {version[0] if version else 'iverilog without a version line'}")

        chains = read_chains(args.chains)
        if args.odb:
            netlist = write_netlist(Path(args.odb).resolve(), work, args.threads)
        else:
            netlist = Path(args.netlist).resolve()
        text = netlist.read_text()
        instances = INSTANCE.findall(text)
        masters = {master for master, _ in instances}
        flops = sum(1 for master, _ in instances if SCAN_FLOP.match(master))
        listed = sum(length for length, _ in chains)
        print(f"netlist {netlist}: {len(instances)} cells, {flops} scan flip-flops, {listed} in the listed chains")
        if flops != listed:
            print(f"FAIL scan flip-flops: {flops} in the netlist, {listed} in {args.chains}")
            return 1

        models = cell_models(masters, text, liberty, work)
        if args.broken:
            netlist = break_chains(netlist, [first for _, first in chains], work)
        failed, cycles = simulate(netlist, models, chains, args.seed, work, args.timeout)
    except CannotRun as error:
        print(f"FAIL scan shift simulation could not run: {error}")
        return 2
    except Exception as error:
        print(f"FAIL scan shift simulation stopped: {type(error).__name__}: {error}")
        return 2

    print(f"{'PASS' if not failed else 'FAIL'} scan shift: {CHAINS - failed} of {CHAINS} chains shift 0011 and "
          f"random bits (seed {args.seed}) in {cycles} cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
