#!/usr/bin/env python3
# Clock gate activity

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
from verilog_netlist import Netlist, NetlistError  # noqa: E402

GATE_CELL = re.compile(r"^ICG")
FLOP_CELL = re.compile(r"^(DFF|SDF)")
INDEX = re.compile(r"\[\d+\]")


class ActivityError(Exception):
    pass


def say(message):
    print(f"gate_activity: {message}", file=sys.stderr, flush=True)


# Return each clock gate's path and the flops on its gated clock
def gate_flops(path, top):
    try:
        netlist = Netlist(path, top)
    except (OSError, NetlistError) as error:
        raise ActivityError(f"cannot read the netlist {path}: {error}")

    gates = {}
    for name, (master, pins) in netlist.instances.items():
        if GATE_CELL.match(master):
            if not name.endswith(".u_icg") or len(pins.get("GCLK", [])) != 1:
                raise ActivityError(f"clock gate {name} ({master}) is not an u_icg with one GCLK net")
            gates[pins["GCLK"][0]] = name[: -len(".u_icg")]
    if not gates:
        raise ActivityError(f"no clock gate cells in {path}")

    flops = dict.fromkeys(gates.values(), 0)
    for name, (master, pins) in netlist.instances.items():
        if FLOP_CELL.match(master):
            clock = pins.get("CLK", [])
            if len(clock) == 1 and clock[0] in gates:
                flops[gates[clock[0]]] += 1
    say(f"{len(flops)} clock gates and {sum(flops.values())} gated flops in {path}")
    return flops


# Read a dump and count, for each gate, its clock's rising edges and the
# edges at which its enable was high just before the edge
def gate_edges(path, prefix):
    try:
        handle = open(path)
    except OSError as error:
        raise ActivityError(f"cannot read the dump {path}: {error}")

    # read the scopes and their clk and enable codes
    scope = []
    signals = {}
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[4] in ("clk", "enable"):
                signals.setdefault(".".join(scope), {})[words[4]] = words[3]
            elif words[0] == "$enddefinitions":
                break
        body = handle.read()

    gates = {}
    for name, codes in signals.items():
        if name.startswith(prefix + ".") and "clk" in codes and "enable" in codes:
            gates[name[len(prefix) + 1:]] = codes
    if not gates:
        raise ActivityError(f"{path} has no clock gate scope under {prefix}")

    clocks = {}
    for name, codes in gates.items():
        clocks.setdefault(codes["clk"], []).append(name)
    watched = set(clocks) | {codes["enable"] for codes in gates.values()}

    # step through the value changes, one time step at a time
    values = {}
    before = {}
    edges = dict.fromkeys(gates, 0)
    high = dict.fromkeys(gates, 0)
    changes = 0
    last_time = None

    def close_step():
        for code, old in before.items():
            if code in clocks and old == "0" and values.get(code) == "1":
                for name in clocks[code]:
                    enable = gates[name]["enable"]
                    edges[name] += 1
                    if before.get(enable, values.get(enable)) == "1":
                        high[name] += 1
        before.clear()

    for word in body.split():
        head = word[0]
        if head == "#":
            close_step()
            last_time = int(word[1:])
            continue
        if head == "$":
            continue
        if head in "01xXzZ":
            value, code = head.lower(), word[1:]
        elif head in "bBrR":
            raise ActivityError(f"{path} has a vector value {word}, but every gate pin is one bit")
        else:
            continue
        if code in watched:
            changes += 1
            if code not in before:
                before[code] = values.get(code, "x")
            values[code] = value
    close_step()

    if changes == 0 or last_time is None:
        raise ActivityError(f"{path} is empty: no value change of a gate's clock or enable")
    say(f"{path}: {len(gates)} gates, {changes} changes up to {last_time} time units")
    return {name: (edges[name], high[name]) for name in gates}


# Split a gate path into its unit and its register group
def unit_and_group(path):
    parts = path.split(".")
    unit_end = 0
    for position, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            unit_end = position + 1
            break
    unit = ".".join(parts[:unit_end]) or parts[0]
    group = parts[unit_end:] if unit_end else parts[1:]
    group[-1] = group[-1].removeprefix("u_cg_").removeprefix("u_")
    return unit, ".".join(group)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Share of clock edges at which each clock gate is enabled")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the flops on each gate")
    parser.add_argument("--top", default="zrop")
    parser.add_argument("--scope", default="zrop_activity_tb.bench.dut", help="scope of the design in the dumps")
    parser.add_argument("runs", nargs="+", metavar="NAME=VCD")
    args = parser.parse_args()

    try:
        flops = gate_flops(args.netlist, args.top)

        # count each run's edges, and match its gates to the netlist's
        runs = []
        shares = {}
        for run in args.runs:
            name, separator, path = run.partition("=")
            if not separator or not name or not path:
                raise ActivityError(f"run {run} is not NAME=VCD")
            counts = gate_edges(path, args.scope)
            missing = sorted(set(flops) - set(counts))
            if missing:
                raise ActivityError(f"{path} lacks {len(missing)} of the netlist's gates: {', '.join(missing[:5])}")
            extra = sorted(set(counts) - set(flops))
            if extra:
                raise ActivityError(f"{path} has {len(extra)} gates beyond the netlist's: {', '.join(extra[:5])}")
            idle = sorted(gate for gate, (edges, _) in counts.items() if edges == 0)
            if idle:
                raise ActivityError(f"{path}: no rising clock edge at {len(idle)} of its gates: {', '.join(idle[:5])}")
            runs.append(name)
            for gate, (edges, high) in counts.items():
                shares.setdefault(gate, {})[name] = high / edges
            say(f"{name}: {max(edges for edges, _ in counts.values())} edges of the busiest clock")
    except ActivityError as error:
        print(f"gate_activity: FAIL, {error}", flush=True)
        return 1

    # list the gates
    rows = []
    units = {}
    for gate in sorted(flops, key=lambda path: [int(part) if part.isdigit() else part
                                                for part in re.split(r"(\d+)", path)]):
        unit, group = unit_and_group(gate)
        rows.append([unit, group, flops[gate]] + [f"{100 * shares[gate][run]:.1f}" for run in runs])
        units.setdefault(INDEX.sub("[*]", unit), []).append(gate)
    print(table(["unit", "group", "flops"] + [f"{run} %" for run in runs], rows))
    print()

    # weight each unit's shares by the flops on its gates
    rows = []
    every_gate = [gate for gates in units.values() for gate in gates]
    for unit, gates in list(units.items()) + [("all gates", every_gate)]:
        total = sum(flops[gate] for gate in gates)
        row = [unit, len(gates), total]
        for run in runs:
            weighted = sum(flops[gate] * shares[gate][run] for gate in gates)
            row.append(f"{100 * weighted / total:.1f}" if total else "-")
        rows.append(row)
    print(table(["unit", "gates", "flops"] + [f"{run} %" for run in runs], rows))
    print(f"gate_activity: PASS, {len(flops)} gates, runs {', '.join(runs)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
