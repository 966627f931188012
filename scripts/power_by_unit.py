#!/usr/bin/env python3
# Power by kind and by unit

import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
FLOP_PREFIXES = ("DFF", "SDF", "ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}

# Cells that synthesis or the layout placed at the top, by name
TOP_CLASSES = [
    (re.compile(r"clkbuf_|clkload|cts_"), "clock tree buffers"),
    (re.compile(r"hold\d+$"), "hold buffers"),
    (re.compile(r"rebuffer\d+$"), "repair buffers"),
    (re.compile(r"load_slew\d+$"), "slew buffers"),
    (re.compile(r"input\d+$"), "input buffers"),
    (re.compile(r"output\d+$"), "output buffers"),
    (re.compile(r"FILLER_|TAP_|PHY_EDGE_"), "fillers, taps and end caps"),
    (re.compile(r"_\d+_$"), "synthesis logic"),
]
RESET_UNITS = {"u_core_reset_sync", "u_axi_reset_sync", "u_cmpl_reset_handshake", "u_l2_reset_handshake"}


def fail(message):
    sys.exit(f"power_by_unit: error: {message}")


def read_own_kinds(folder, limits):
    # Give an own run's kinds the sign-off's figure names, with the fixed
    # register file power added to the macros and the total as the check does
    path = folder / "kinds.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    kinds = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["kind", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 5:
                    raise ValueError(f"{len(fields)} fields")
                values = [float(field) * 1000 for field in fields[1:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("a value is not finite")
            except ValueError as error:
                fail(f"{path} line {number} not parsed ({error}): {line.strip()!r}")
            kinds[fields[0]] = values
    missing = [kind for kind in ("total", "sequential", "combinational", "clock", "macro", "pad") if kind not in kinds]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    fixed_mw = fixed_macro_mw(limits, read_instances(folder, own=True))[0]
    internal, switching, leakage, total = kinds["total"]
    return {"power_mw": total + fixed_mw, "internal_power_mw": internal, "switching_power_mw": switching,
            "leakage_power_mw": leakage, "clock_power_mw": kinds["clock"][3],
            "sequential_power_mw": kinds["sequential"][3], "combinational_power_mw": kinds["combinational"][3],
            "macro_power_mw": kinds["macro"][3] + fixed_mw, "pad_power_mw": kinds["pad"][3]}


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    figures = json.loads(path.read_text())["figures"]
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def read_instances(folder, own=False):
    path = folder / "instances.tsv" if own else folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("a value is not finite")
            except ValueError as error:
                fail(f"{path} line {number} not parsed ({error}): {line.strip()!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def fixed_macro_mw(limits_path, rows):
    if not limits_path.is_file():
        fail(f"{limits_path} is missing")
    per_cell = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw", {})
    counts = collections.Counter(row[1] for row in rows)
    return sum(milliwatts * counts[cell] for cell, milliwatts in per_cell.items()), per_cell, counts


def unit_of(name, cell):
    if cell.startswith("fakeregfile"):
        return "register files"
    if "." in name:
        first = name.split(".", 1)[0]
        if first in RESET_UNITS:
            return "reset units"
        return first
    for pattern, label in TOP_CLASSES:
        if pattern.match(name):
            return label
    return "other top-level cells"


def read_netlist(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    statement = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    cells = {}
    for chunk in text.split(";"):
        chunk = chunk.strip()
        if not chunk or chunk.split(None, 1)[0] in ("module", "input", "output", "inout", "wire", "assign",
                                                    "endmodule", "supply0", "supply1"):
            continue
        if chunk.startswith("endmodule"):
            continue
        match = statement.match(chunk)
        if not match:
            continue
        name = match.group(2).lstrip("\\")
        cells[name] = [(pin_name, net.lstrip("\\").strip()) for pin_name, net in pin.findall(match.group(3)) if net]
    if not cells:
        fail(f"{path}: no instances read")
    return cells


def attribute_synthesis_logic(netlist, labels):
    # Give each cell without a unit the most common unit among its loads,
    # then, for cells that only reach ports, among its drivers
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, pins in netlist.items():
        for pin_name, net in pins:
            (drivers if pin_name in OUTPUT_PINS else loads)[net].append(name)
    outputs = {name: [net for pin_name, net in pins if pin_name in OUTPUT_PINS] for name, pins in netlist.items()}
    inputs = {name: [net for pin_name, net in pins if pin_name not in OUTPUT_PINS] for name, pins in netlist.items()}
    open_cells = [name for name in netlist if name not in labels]
    for neighbours, nets in ((loads, outputs), (drivers, inputs)):
        for _ in range(200):
            changed = 0
            for name in open_cells:
                if name in labels:
                    continue
                votes = collections.Counter(labels[other] for net in nets[name] for other in neighbours[net]
                                            if other in labels)
                if votes:
                    labels[name] = votes.most_common(1)[0][0]
                    changed += 1
            if not changed:
                break
    return labels


def table(title, header, lines):
    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                    for i, cell in enumerate(header)))
    print(rule)
    for row in lines:
        print("  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                        for i, cell in enumerate(row)))
    print(rule)
    print()


def measure(folder, limits, netlist, own):
    figures = read_own_kinds(folder, limits) if own else read_report(folder)
    rows = read_instances(folder, own)
    fixed_mw, per_cell, counts = fixed_macro_mw(limits, rows)
    print(f"power_by_unit: {folder}: {len(rows)} instances", file=sys.stderr)

    labels = {name: unit_of(name, cell) for name, cell, *_ in rows}
    netlist_path = netlist or folder / "layout" / "final.v"
    if netlist_path.is_file():
        anonymous = {name for name, label in labels.items() if label == "synthesis logic"}
        print(f"power_by_unit: attributing synthesis logic through {netlist_path}", file=sys.stderr)
        cells = read_netlist(netlist_path)
        missing = anonymous - cells.keys()
        if missing:
            fail(f"{len(missing)} synthesis cells are not in {netlist_path}, e.g. {sorted(missing)[0]}")

        # Seed with the units of named cells, register files under their owner
        seeds = {name: unit_of(name, "") for name, *_ in rows if "." in name and name in cells}
        propagated = attribute_synthesis_logic(cells, seeds)
        for name in anonymous:
            labels[name] = propagated.get(name, "synthesis logic, unattributed")
    else:
        print(f"power_by_unit: no netlist at {netlist_path}, synthesis logic stays unattributed", file=sys.stderr)

    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total_w in rows:
        unit = units[labels[name]]
        unit[0] += 1
        unit[1] += total_w * 1000
        unit[2] += leakage * 1000
        if cell.startswith(FLOP_PREFIXES):
            unit[3] += total_w * 1000
    units["register files, fixed (power.macro_mw)"] = [sum(counts[cell] for cell in per_cell), fixed_mw, 0.0, 0.0]

    # Reconcile with report.json
    instances_mw = sum(row[5] for row in rows) * 1000
    macro_liberty = sum(row[5] for row in rows if row[1] in per_cell) * 1000
    fixed_text = ", ".join(f"{counts[cell]} x {mw} mW" for cell, mw in per_cell.items())
    print(f"{folder}: instances.tsv {instances_mw:.3f} mW + fixed register file power {fixed_mw:.3f} mW "
          f"({fixed_text}) = {instances_mw + fixed_mw:.3f} mW; power_mw {figures['power_mw']:.3f} mW, "
          f"difference {figures['power_mw'] - instances_mw - fixed_mw:.3f} mW; macro_power_mw less its "
          f"Liberty and fixed parts {figures['macro_power_mw'] - macro_liberty - fixed_mw:.3f} mW")
    return figures, units, len(rows)


def main():
    parser = argparse.ArgumentParser(description="Power by kind and by unit from sign-off output folders")
    parser.add_argument("folders", type=Path, nargs="+",
                        help="sign-off output folders, such as build/signoff/zrop; several give a column each")
    parser.add_argument("--own", action="store_true",
                        help="the folders are own power runs (make power-idle), with kinds.tsv and instances.tsv")
    parser.add_argument("--limits", type=Path, default=Path("signoff/zrop.limits.toml"),
                        help="limits file with power.macro_mw")
    parser.add_argument("--netlist", type=Path,
                        help="final netlist, by default each folder's layout/final.v; attributes the flattened "
                             "synthesis cells to units by their loads")
    args = parser.parse_args()
    if args.netlist and len(args.folders) > 1:
        fail("--netlist takes a single folder")

    runs = [measure(folder, args.limits, args.netlist, args.own) for folder in args.folders]
    print()
    names = [folder.name for folder in args.folders]
    single = len(runs) == 1

    # Power by kind, from report.json
    kinds = [
        ("clock tree", lambda f: f["clock_power_mw"]),
        ("flip-flops (sequential)", lambda f: f["sequential_power_mw"]),
        ("combinational", lambda f: f["combinational_power_mw"]),
        ("register files (macro)", lambda f: f["macro_power_mw"]),
        ("total", lambda f: f["power_mw"]),
        ("logic (total less macro)", lambda f: f["power_mw"] - f["macro_power_mw"]),
        ("leakage, all kinds", lambda f: f["leakage_power_mw"]),
    ]
    lines = []
    for label, value in kinds:
        line = [label]
        for figures, _, _ in runs:
            line.append(f"{value(figures):.2f}")
            if single:
                line.append(f"{100 * value(figures) / figures['power_mw']:.1f}")
        lines.append(line)
    header = ["kind", "mW", "%"] if single else ["kind (mW)"] + names
    table("Power by kind", header, lines)

    # Power by unit, from instances.tsv
    order = sorted({label for _, units, _ in runs for label in units}, key=lambda label: (
        label.startswith("register files, fixed"), label.startswith("fillers"), -runs[0][1].get(label, [0, 0])[1]))
    lines = []
    for label in order:
        if single:
            count, milliwatts, leakage_mw, flop_mw = runs[0][1][label]
            total = runs[0][0]["power_mw"]
            share = f"{100 * flop_mw / milliwatts:.0f}" if milliwatts > 0 and not label.endswith(")") else "-"
            lines.append([label, count, f"{milliwatts:.3f}", f"{100 * milliwatts / total:.1f}",
                          f"{leakage_mw:.3f}", share])
            continue
        line = [label]
        for _, units, _ in runs:
            count, milliwatts, leakage_mw, flop_mw = units.get(label, [0, 0.0, 0.0, 0.0])
            share = f" ({100 * flop_mw / milliwatts:.0f})" if milliwatts > 0 and flop_mw > 0 else ""
            line.append(f"{milliwatts:.3f}{share}")
        lines.append(line)
    totals = [sum(unit[1] for unit in units.values()) for _, units, _ in runs]
    if single:
        lines.append(["total", runs[0][2], f"{totals[0]:.3f}", "100.0", "-", "-"])
        header = ["unit", "cells", "mW", "%", "leakage mW", "flip-flops %"]
    else:
        lines.append(["total"] + [f"{value:.3f}" for value in totals])
        header = ["unit, mW (flip-flops %)"] + names
    table("Power by unit; flip-flops are cells DFF*, SDF* and ICG*", header, lines)


if __name__ == "__main__":
    main()
