#!/usr/bin/env python3
# Scan shift check

import argparse
import glob
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
from verilog_netlist import Netlist, NetlistError  # noqa: E402

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_CELLS = re.compile(r"^(BUF|HB)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


# Read each cell pin's direction from the Verilog models
def read_pin_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", match.group(2)):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins[name] = direction
            directions[match.group(1)] = pins
    return directions


# Write the kit's cells as Verilog modules from their Liberty functions
def make_cell_models(liberty_files, build_dir):
    models = os.path.join(build_dir, "cells.v")
    commands = "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path}; " for path in liberty_files)
    say(f"cell models from {len(liberty_files)} Liberty files")
    result = subprocess.run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {models}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(models):
        raise CheckError(f"yosys could not write the cell models:\n{result.stderr[-2000:]}")
    return models


# Give each physical cell (tap, fill, decap) an empty module
def write_physical_stubs(netlist, directions, build_dir):
    stubs = []
    for master in sorted({master for master, _ in netlist.instances.values()}):
        if master in directions:
            continue
        if not PHYSICAL_CELLS.match(master):
            raise CheckError(f"no model for cell {master}")
        stubs.append(f"module {master};\nendmodule\n")
    path = os.path.join(build_dir, "physical_cells.v")
    with open(path, "w") as handle:
        handle.writelines(stubs)
    return path


# Follow each chain from its input port through buffers, inverters and flops to its output port
def trace_chains(netlist, directions, chains, scan_in, scan_out):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if directions.get(master, {}).get(pin) == "input":
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
    scan_flops = {name for name, (master, pins) in netlist.instances.items()
                  if "SI" in directions.get(master, {}) and "SE" in directions.get(master, {})}
    out_ports = {f"{scan_out}[{chain}]": chain for chain in range(chains)}

    # Return the SI pins and scan output ports that a net reaches through
    # buffers and inverters, with the inversions on the way
    def targets(net, inversions, seen):
        found = []
        if net in out_ports:
            found.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            master, pins = netlist.instances[name]
            if name in scan_flops and pin == "SI":
                found.append(("flop", name, inversions))
            elif (BUFFER_CELLS.match(master) or INVERTER_CELLS.match(master)) and name not in seen:
                seen.add(name)
                flip = 1 if INVERTER_CELLS.match(master) else 0
                for out_pin, direction in directions[master].items():
                    if direction == "output":
                        for out_net in pins.get(out_pin, []):
                            found.extend(targets(out_net, inversions + flip, seen))
        return found

    traced = []
    chained = {}
    problems = []
    for chain in range(chains):
        net = f"{scan_in}[{chain}]"
        length = 0
        inversions = 0
        while True:
            found = targets(net, 0, set())
            if len(found) != 1:
                shown = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4]) or "nothing"
                problems.append(f"chain {chain}: after {length} flops the chain reaches {shown}")
                traced.append(None)
                break
            kind, name, flips = found[0]
            inversions += flips
            if kind == "port":
                if out_ports[name] != chain:
                    problems.append(f"chain {chain}: ends at {name}")
                    traced.append(None)
                else:
                    traced.append((length, inversions % 2))
                break
            if name in chained:
                problems.append(f"chain {chain}: reaches {name} of chain {chained[name]} again")
                traced.append(None)
                break
            chained[name] = chain
            length += 1
            # the scan flops have only QN, so every flop inverts
            inversions += 1
            qn = netlist.instances[name][1].get("QN", [])
            if len(qn) != 1:
                problems.append(f"chain {chain}: {name} has no QN net")
                traced.append(None)
                break
            net = qn[0]
    unchained = sorted(scan_flops - set(chained))
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    return traced, len(scan_flops), problems


def write_expectation(path, lengths, inverted):
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(lengths)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};\n")


def run_logged(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("scan") or line.startswith("%Error"):
                print(line, end="", flush=True)
        process.wait()
    return process.returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="zrop")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.build, exist_ok=True)

    liberty_files = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not liberty_files:
        raise CheckError(f"no Liberty file matches {args.liberty}")
    if not os.path.exists(args.netlist):
        raise CheckError(f"no netlist at {args.netlist}")

    # Read the netlist and the cells' pin directions
    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, args.top)
    say(f"{len(netlist.instances)} instances, {len(netlist.ports)} ports")
    cell_models = make_cell_models(liberty_files, args.build)
    directions = read_pin_directions([cell_models] + args.models)
    stubs = write_physical_stubs(netlist, directions, args.build)

    # Trace the chains in the netlist
    traced, flop_count, problems = trace_chains(netlist, directions, args.chains, args.scan_in, args.scan_out)
    for problem in problems:
        say(f"FAIL: {problem}")

    # Expect the lengths of the stitching rule, balanced to within one flop,
    # and the inversions that the traced links give
    expected = [flop_count // args.chains + (1 if chain < flop_count % args.chains else 0)
                for chain in range(args.chains)]
    inverted = []
    for chain in range(args.chains):
        if traced[chain] is None:
            inverted.append(expected[chain] % 2)
            continue
        length, parity = traced[chain]
        if length != expected[chain]:
            problems.append(f"chain {chain}: {length} flops traced, {expected[chain]} expected")
            say(f"FAIL: chain {chain} has {length} flops, {expected[chain]} expected "
                f"from {flop_count} scan flops in {args.chains} chains")
        inverted.append(parity)
        say(f"chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")
    say(f"{flop_count} scan flops, chains of {min(expected)} to {max(expected)} expected")
    write_expectation(os.path.join(args.build, "scan_expect.svh"), expected, inverted)

    # Build the shift bench on the netlist
    binary_dir = os.path.join(args.build, "obj")
    build_command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
                     "--top-module", "zrop_scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                     "--x-assign", "unique", "--x-initial", "unique", "-I" + os.path.abspath(args.build),
                     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", binary_dir, "-o", "zrop_scan_tb",
                     cell_models, stubs, *args.models, args.netlist, args.bench]
    say("building the shift bench on the netlist")
    code, _ = run_logged(build_command, os.path.join(args.build, "build.log"))
    if code != 0:
        raise CheckError(f"the bench did not build, see {args.build}/build.log")
    say(f"built in {time.time() - start:.0f} s")

    # Shift from a random state
    binary = os.path.join(binary_dir, "zrop_scan_tb")
    code, lines = run_logged([binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", f"+seed={args.seed}"],
                             os.path.join(args.build, "run.log"))
    verdicts = [line for line in lines if line.startswith("scan: SHIFT")]
    last = verdicts[-1] if verdicts else (lines[-1] if lines else "no output")
    if code != 0 or not last.startswith("scan: SHIFT PASS"):
        problems.append(f"the shift simulation failed (exit {code}): {last}")
    return problems, flop_count, expected, time.time() - start


if __name__ == "__main__":
    try:
        problems, flop_count, expected, seconds = main()
    except (CheckError, NetlistError) as error:
        print(f"scan: FAIL: {error}")
        print("check_scan: FAIL, the check could not run")
        sys.exit(1)
    if problems:
        print(f"check_scan: FAIL, {len(problems)} problems in {flop_count} scan flops ({seconds:.0f} s)")
        sys.exit(1)
    print(f"check_scan: PASS, {flop_count} scan flops in {len(expected)} chains of {min(expected)} to "
          f"{max(expected)}, every bit out after its chain's length with its inversion ({seconds:.0f} s)")
