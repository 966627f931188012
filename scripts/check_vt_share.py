#!/usr/bin/env python3
# SLVT share check

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
from verilog_netlist import Netlist, NetlistError  # noqa: E402

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


# Return the masters of a DEF's components, checked against the section's count
def def_masters(path):
    masters = []
    declared = None
    with open(path) as handle:
        in_components = False
        statement = ""
        for number, line in enumerate(handle, 1):
            if not in_components:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    in_components = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise CheckError(f"{path}:{number}: unreadable component")
            masters.append(words[2])
    if declared is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        raise CheckError(f"{path} declares {declared} components and holds {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    parser.add_argument("--top", default="zrop")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("stages", nargs="+", help="STAGE=FILE, a DEF or a Verilog netlist")
    args = parser.parse_args()

    failures = 0
    worst = None
    print(f"{'stage':<10} {'cells':>8} {'SLVT':>7} {'share':>7}  file")
    for entry in args.stages:
        stage, equals, path = entry.partition("=")
        if not equals:
            raise CheckError(f"'{entry}' is not STAGE=FILE")
        if not os.path.exists(path):
            raise CheckError(f"no {stage} file at {path}")
        if path.endswith(".def"):
            masters = def_masters(path)
        else:
            masters = [master for master, _ in Netlist(path, args.top).instances.values()]

        # Count standard cells without the physical ones; every other master must be a known macro
        cells = 0
        slvt = 0
        for master in masters:
            match = CELL.match(master)
            if match is None:
                if master not in args.macro:
                    raise CheckError(f"{path}: master {master} is neither a kit cell nor a listed macro")
                continue
            if PHYSICAL.match(master):
                continue
            cells += 1
            if match.group(2) == "SL":
                slvt += 1
        if cells == 0:
            raise CheckError(f"{path} holds no standard cell")
        share = 100.0 * slvt / cells
        print(f"{stage:<10} {cells:>8} {slvt:>7} {share:>6.2f}%  {path}", flush=True)
        if share > args.limit:
            print(f"vt: FAIL: {stage} has {share:.2f}% SLVT cells, above {args.limit:g}%")
            failures += 1
        if worst is None or share > worst[1]:
            worst = (stage, share)
    return failures, worst


if __name__ == "__main__":
    try:
        failures, worst = main()
    except (CheckError, NetlistError, OSError) as error:
        print(f"vt: FAIL: {error}")
        print("check_vt_share: FAIL, the check could not run")
        sys.exit(1)
    verdict = "FAIL" if failures else "PASS"
    print(f"check_vt_share: {verdict}, highest SLVT share {worst[1]:.2f}% at {worst[0]} "
          f"(standard cells without taps, fill and decap)")
    sys.exit(1 if failures else 0)
