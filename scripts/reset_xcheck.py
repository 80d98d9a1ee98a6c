"""Four-state reset simulation of the RTL in Icarus Verilog: no output may be unknown once the resets assert.

After both resets are released, the bench enables the block in its reset configuration, drives one
recorded session through the acquisition and reads the registers that it set, so a flip-flop that
the data path reads without a reset shows as an unknown read value.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUTS = ["pause_req", "pause_sector", "apb_pready", "apb_pslverr", "apb_prdata", "scan_out"]
# the accesses of tests/scan/reset_xcheck_tb.sv: CTRL written; STATUS, ERROR, ACQ_MIN, MISMATCHES,
# COMPLETED_SECTOR, COMPLETIONS, UNEVALUATED, ID and two words of each table read
WRITES = 1
READS = 12

# the reset of pause_sector taken out of a copy of the decision unit
BREAK_FILE = "rtl/wqm_decision.sv"
BREAK_LINE = "      pause_sector <= '0;\n"


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    if status != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise CannotRun(f"{command[0]} stopped with status {status}, see {log}\n{tail}")


def break_reset(files, work):
    source = ROOT / BREAK_FILE
    text = source.read_text()
    if text.count(BREAK_LINE) != 1:
        raise CannotRun(f"{BREAK_FILE} no longer holds the reset line that --break removes")
    copy = work / source.name
    copy.write_text(text.replace(BREAK_LINE, ""))
    print(f"broken copy: {BREAK_FILE} without the reset of pause_sector")
    return [str(copy) if name == BREAK_FILE else name for name in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build/checks/reset_xcheck"), help="scratch folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="simulate a copy of the decision unit with one reset removed, which must fail")
    args = parser.parse_args()

    try:
        work = Path(args.work).resolve()
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        design = json.load(open(ROOT / "design.json"))
        files = list(design["files"])
        models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.v"))
        for name in files + models:
            if not (ROOT / name).is_file():
                raise CannotRun(f"{name} does not exist")
        if args.broken:
            files = break_reset(files, work)

        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
        print(f"simulator: {version[0] if version else 'iverilog without a version line'}")

        # Icarus has no concurrent assertions, so it keeps only those that it supports.
        binary = work / "reset_xcheck.vvp"
        run(["iverilog", "-g2012", "-gsupported-assertions", "-o", str(binary), "-s", "reset_xcheck_tb",
             "tests/scan/reset_xcheck_tb.sv", *files, *models], work / "compile.log", args.timeout)
        log = work / "simulate.log"
        run(["vvp", "-n", str(binary)], log, args.timeout)
    except CannotRun as error:
        print(f"FAIL reset simulation could not run: {error}")
        return 2
    except Exception as error:
        print(f"FAIL reset simulation stopped: {type(error).__name__}: {error}")
        return 2

    text = log.read_text()
    reads = re.findall(r"^XCHECK apb read .*$", text, re.M)
    writes = re.findall(r"^XCHECK apb write .*$", text, re.M)
    samples = re.search(r"^XCHECK samples (\d+)$", text, re.M)
    found = {match.group(1): (int(match.group(2)), float(match.group(3)))
             for match in re.finditer(r"^XCHECK output (\w+) unknown (\d+) first (\S+)$", text, re.M)}
    if "XCHECK DONE" not in text or not samples or sorted(found) != sorted(OUTPUTS) or \
            len(reads) != READS or len(writes) != WRITES:
        print(f"FAIL reset simulation could not run: incomplete report in {log}")
        return 2

    for line in writes + reads:
        print(line[len("XCHECK "):])
    failed = 0
    for name in OUTPUTS:
        count, first = found[name]
        failed += count > 0
        detail = f"unknown in {count} of {samples.group(1)} samples, first at {first:.1f} ns" if count else \
            f"known in all {samples.group(1)} samples"
        print(f"{'FAIL' if count else 'PASS'} {name}: {detail}")
    hung = [line for line in writes + reads if "no apb_pready" in line]
    if hung:
        failed += 1
        print(f"FAIL apb accesses: {len(hung)} of {len(writes) + len(reads)} did not complete")
    print(f"{'PASS' if not failed else 'FAIL'} reset simulation: {len(OUTPUTS) - failed} of {len(OUTPUTS)} outputs "
          f"known from 1 ns after both resets assert")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
