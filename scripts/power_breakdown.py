#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

# UNITS BY LEVEL
# Each unit lists the instance name prefixes of its flops, macros and named cells.
UNITS = {
    "tile": [
        ("tile_ingest", ("u_ingest.",)),
        ("node banks", ("g_bank[",)),
        ("bank_xbar", ("u_xbar.",)),
        ("growth lanes", ("g_lane[", "carry_")),
        ("root table", ("u_table.",)),
        ("edge log", ("u_log.",)),
        ("peel", ("u_peel.",)),
        ("sequencer", ("u_seq.",)),
        ("registers", ("u_regs.",)),
        ("reset", ("u_reset.",)),
    ],
    "top": [
        ("rx_capture", ("u_rx_capture.",)),
        ("lane_align", ("u_lane_align_",)),
        ("lane_deskew", ("u_lane_deskew.",)),
        ("frame_check", ("u_frame_check.",)),
        ("tile_router", ("u_tile_router.",)),
        ("spine_stage", ("u_spine_",)),
        ("result_collect", ("u_result_collect.",)),
        ("link counters and flags", ("count", "core_status", "hold_phase", "clear_", "align_lost",
                                     "result_flags", "flag_gather", "taken_", "flags_clear_")),
        ("axi_regs", ("u_axi_regs.",)),
        ("tile_reg_bridge", ("u_tile_reg_bridge.",)),
        ("resets and synchronizers", ("u_reset_sync_", "core_in_reset")),
        ("tiles", ("u_tile_",)),
        ("PHY", ("u_phy",)),
    ],
}

MODULES = {"tile": "ldec_tile", "top": "ldec_top"}

# Logic that reaches only the node banks' SRAM inputs is the crossbar in front of them.
MACRO_INPUTS = {"tile": {"node banks": "bank_xbar"}, "top": {}}

CLOCK_TREE = "clock tree"
SPARES = "spares"
PORTS = "ports"
FILL = "fill and taps"
UNATTRIBUTED = "unattributed"
CLASSES = ("sequential", "clock", "combinational", "macro")

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
FLOPS = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Failure(Exception):
    pass


# INSTANCES TABLE
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: not an instances table (header {header})")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                watts = [float(field) for field in fields[2:]]
                # Liberty's internal power tables may hold small negative values.
                if not all(math.isfinite(value) for value in watts) or min(watts[1:3]) < 0:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            if not agrees(sum(watts[:3]), watts[3]):
                raise Failure(f"{path}:{number}: total {watts[3]:.6g} W of {fields[0]} is not the sum "
                              f"{sum(watts[:3]):.6g} W of its parts")
            rows[fields[0]] = (fields[1], *watts)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def agrees(one, other, floor=1e-12):
    return abs(one - other) <= max(1e-3 * max(abs(one), abs(other)), floor)


# NETLIST
def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


def read_netlist(path, top):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", "", handle.read()), flags=re.S)
    start = re.search(rf"^\s*module\s+\\?{re.escape(top)}\b", text, re.M)
    if not start:
        raise Failure(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    stream = list(tokens(text[start.end():end if end >= 0 else None]))

    ports = {}
    cells = {}
    connections = defaultdict(list)
    index = stream.index(("mark", ";")) + 1

    def net_list(position):
        found = []
        kind, value = stream[position]
        if value == "{":
            position += 1
            while stream[position][1] != "}":
                more, position = net_list(position)
                found += more
                if stream[position][1] == ",":
                    position += 1
            return found, position + 1
        if kind == "name":
            if stream[position + 1][1] == "[" and stream[position + 3][1] == "]":
                return [f"{value}[{stream[position + 2][1]}]"], position + 4
            return [value], position + 1
        if kind == "number":
            return [], position + 1
        return [], position

    while index < len(stream):
        kind, word = stream[index]
        if word in ("input", "output", "inout"):
            index += 1
            width = None
            if stream[index][1] == "[":
                width = (int(stream[index + 1][1]), int(stream[index + 3][1]))
                index += 5
            while stream[index][1] != ";":
                if stream[index][0] == "name":
                    name = stream[index][1]
                    if width:
                        low, high = sorted(width)
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = word
                    else:
                        ports[name] = word
                index += 1
        elif word == "assign":
            raise Failure(f"{path}: assign statements are not handled")
        elif word in ("wire", "supply0", "supply1"):
            pass
        elif kind == "name" and stream[index + 1][0] == "name":
            cell, name = word, stream[index + 1][1]
            index += 2
            if stream[index][1] != "(":
                raise Failure(f"{path}: cannot read the instance {name}")
            index += 1
            pins = []
            while stream[index][1] != ")":
                if stream[index][1] == ".":
                    pin = stream[index + 1][1]
                    nets, index = net_list(index + 3)
                    if stream[index][1] != ")":
                        raise Failure(f"{path}: cannot read pin {pin} of {name}")
                    index += 1
                    for bit, net in enumerate(nets if len(nets) < 2 else reversed(nets)):
                        pins.append((pin if len(nets) < 2 else f"{pin}[{bit}]", net))
                else:
                    index += 1
            cells[name] = (cell, pins)
            for pin, net in pins:
                connections[net].append((name, pin))
            index += 1
        while stream[index][1] != ";":
            index += 1
        index += 1
    return ports, cells, connections


# CLASSES
def kind_of(cell):
    if cell.startswith(PHYSICAL):
        return "fill"
    if not STANDARD.search(cell):
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(FLOPS):
        return "flop"
    return "logic"


# Buffers, inverters and gates met going back from every clock pin
def clock_cells(cells, connections):
    driver = {}
    for net, pins in connections.items():
        for name, pin in pins:
            if pin in CELL_OUTPUTS and kind_of(cells[name][0]) != "macro":
                driver[net] = name
    found = {name for name, (cell, _) in cells.items() if name.startswith("clkload")}
    waiting = [net for name, (cell, pins) in cells.items() if kind_of(cell) in ("flop", "gate", "macro")
               for pin, net in pins if pin in CLOCK_PINS]
    while waiting:
        name = driver.get(waiting.pop())
        if name is None or name in found:
            continue
        cell, pins = cells[name]
        inputs = [net for pin, net in pins if pin not in CELL_OUTPUTS]
        if kind_of(cell) == "gate":
            inputs = [net for pin, net in pins if pin == "CLK"]
        elif not (kind_of(cell) == "logic" and cell.startswith(("BUF", "INV", "CKINV", "HB")) and len(inputs) == 1):
            continue
        found.add(name)
        waiting += inputs
    return found


# UNIT ATTRIBUTION
def unit_by_name(name, level):
    if name.startswith("spare_"):
        return SPARES
    for unit, prefixes in UNITS[level]:
        if name.startswith(prefixes):
            return unit
    return None


def attribute(level, ports, cells, connections, clocked):
    order = [unit for unit, _ in UNITS[level]] + [CLOCK_TREE, SPARES, PORTS]
    units = {}
    endpoint_unit = []
    endpoint_of = {}

    def endpoint(key, unit):
        if key not in endpoint_of:
            endpoint_of[key] = len(endpoint_unit)
            endpoint_unit.append(unit)
        return 1 << endpoint_of[key]

    for name, (cell, _) in cells.items():
        kind = kind_of(cell)
        if kind == "fill":
            units[name] = FILL
        elif name in clocked or kind == "gate":
            units[name] = CLOCK_TREE
        else:
            units[name] = unit_by_name(name, level)

    # Forward from each logic cell to the first flops, gates, macro pins or ports.
    reached = {}
    for first in cells:
        if first in reached or kind_of(cells[first][0]) != "logic" or first in clocked:
            continue
        stack = [(first, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached and not expanded:
                continue
            outputs = [net for pin, net in cells[name][1] if pin in CELL_OUTPUTS]
            sinks = [(other, pin) for net in outputs for other, pin in connections[net] if other != name]
            sinks += [(None, net) for net in outputs if ports.get(net) == "output"]
            if not expanded:
                reached[name] = None
                stack.append((name, True))
                for other, _ in sinks:
                    if other is not None and kind_of(cells[other][0]) == "logic" and other not in clocked \
                            and other not in reached:
                        stack.append((other, False))
                continue
            bits = 0
            for other, pin in sinks:
                if other is None:
                    bits |= endpoint(("port", pin), PORTS)
                    continue
                kind = kind_of(cells[other][0])
                if kind == "flop":
                    bits |= endpoint(other, units[other] or UNATTRIBUTED)
                elif kind == "gate" or other in clocked:
                    bits |= endpoint(other, CLOCK_TREE)
                elif kind == "macro":
                    unit = units[other] or UNATTRIBUTED
                    bits |= endpoint((other, pin), MACRO_INPUTS[level].get(unit, unit))
                elif kind == "logic":
                    bits |= reached[other] or 0
            reached[name] = bits

    rank = {unit: position for position, unit in enumerate(order)}
    masks = defaultdict(int)
    for position, unit in enumerate(endpoint_unit):
        masks[unit] |= 1 << position
    for name, bits in reached.items():
        if units[name] is not None:
            continue
        votes = Counter({unit: (bits & mask).bit_count() for unit, mask in masks.items()})
        votes = {unit: count for unit, count in votes.items() if count}
        if votes:
            units[name] = min(votes, key=lambda unit: (-votes[unit], rank.get(unit, len(rank))))
    return {name: unit or UNATTRIBUTED for name, unit in units.items()}


# TABLES
def parse_pairs(pairs, option):
    found = {}
    for pair in pairs or []:
        name, _, value = pair.partition("=")
        if not name or not value:
            raise Failure(f"{option} {pair}: give CELL=VALUE")
        found[name] = value
    return found


def milliwatts(value):
    return f"{value:.3f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def build(args):
    rows = read_instances(args.instances)
    ports, cells, connections = read_netlist(args.netlist, MODULES[args.level])
    if missing := [name for name in rows if name not in cells]:
        raise Failure(f"{len(missing)} of the instances in {args.instances} are not in {args.netlist}, "
                      f"for example {missing[0]}")
    adders = {cell: float(value) for cell, value in parse_pairs(args.adder, "--adder").items()}
    blocks = {}
    for cell, path in parse_pairs(args.block, "--block").items():
        with open(path) as handle:
            blocks[cell] = json.load(handle)["figures"]["power_mw"]
    report = None
    if args.report:
        with open(args.report) as handle:
            report = json.load(handle)

    clocked = clock_cells(cells, connections)
    units = attribute(args.level, ports, cells, connections, clocked)

    # Sums in mW by unit and class
    order = [unit for unit, _ in UNITS[args.level]] + [CLOCK_TREE, SPARES, PORTS, FILL, UNATTRIBUTED]
    table = {unit: dict.fromkeys(CLASSES + ("adders", "blocks"), 0.0) for unit in order}
    count = Counter()
    parts = dict.fromkeys(("internal", "switching", "leakage"), 0.0)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        kind = kind_of(cell)
        unit = units[name]
        if kind == "macro":
            group = "macro"
        elif name in clocked or kind == "gate":
            group = "clock"
        elif kind == "flop":
            group = "sequential"
        else:
            group = "combinational"
        table[unit][group] += total * 1e3
        count[unit] += 1
        parts["internal"] += internal * 1e3
        parts["switching"] += switching * 1e3
        parts["leakage"] += leakage * 1e3
        if cell in adders:
            table[unit]["macro"] += adders[cell]
            table[unit]["adders"] += adders[cell]
        if cell in blocks:
            table[unit]["macro"] += blocks[cell]
            table[unit]["blocks"] += blocks[cell]
    for cell in list(adders) + list(blocks):
        if not any(cells[name][0] == cell for name in rows):
            raise Failure(f"{cell} is not a cell of {args.instances}")

    listed = sum(row[4] for row in rows.values()) * 1e3
    added = sum(row["adders"] for row in table.values())
    held = sum(row["blocks"] for row in table.values())
    totals = {group: sum(row[group] for row in table.values()) for group in CLASSES}
    grand = sum(sum(row[group] for group in CLASSES) for row in table.values())
    if not agrees(grand, sum(totals.values())) or not agrees(grand, listed + added + held):
        raise Failure(f"the table's total {grand:.4f} mW is not the sum of its rows "
                      f"({sum(totals.values()):.4f} mW, {listed + added + held:.4f} mW from the instances)")

    # Blocks count in a run only where its report says so.
    counted = held if report and any(re.match(r"each \S+ counts with", note)
                                     for note in report["checks"]["power"].get("notes", [])) else 0.0
    run_total = listed + added + counted
    figures = report["figures"] if report else {}
    if report:
        for key, value in (("power_mw", run_total), ("internal_power_mw", parts["internal"]),
                           ("switching_power_mw", parts["switching"]), ("leakage_power_mw", parts["leakage"])):
            if key not in figures or not agrees(figures[key], value):
                raise Failure(f"{args.report}: {key} is {figures.get(key)}, but the instances and adders sum to "
                              f"{value:.4f} mW")

    # By class
    class_rows = [
        ["internal", milliwatts(parts["internal"]), "internal_power_mw"],
        ["switching", milliwatts(parts["switching"]), "switching_power_mw"],
        ["leakage", milliwatts(parts["leakage"]), "leakage_power_mw"],
        ["clock", milliwatts(totals["clock"]), "clock_power_mw"],
        ["sequential", milliwatts(totals["sequential"]), "sequential_power_mw"],
        ["combinational", milliwatts(totals["combinational"]), "combinational_power_mw"],
        ["macro", milliwatts(totals["macro"] - held + counted), "macro_power_mw"],
        ["of which fixed adders", milliwatts(added), None],
        ["total of the run", milliwatts(run_total), "power_mw"],
    ]
    if held and not counted:
        class_rows.append(["hardened blocks at their own runs' power", milliwatts(held), None])
        class_rows.append(["total with the blocks", milliwatts(grand), None])
    header = ["class", "mW"]
    if report:
        header.append("report, mW")
        for row in class_rows:
            row[2] = milliwatts(figures[row[2]]) if row[2] in figures else ""
    class_rows = [row[:len(header)] for row in class_rows]

    # By unit
    unit_rows = []
    for unit in order:
        row = table[unit]
        total = sum(row[group] for group in CLASSES)
        if not count[unit] and not total:
            continue
        unit_rows.append([unit, str(count[unit])] + [milliwatts(row[group]) for group in CLASSES]
                         + [milliwatts(total), f"{100 * total / grand:.1f}" if grand else "0.0"])
    unit_rows.append(["total", str(sum(count.values()))] + [milliwatts(totals[group]) for group in CLASSES]
                     + [milliwatts(grand), "100.0"])

    name = report["name"] if report else args.level
    return (list_table(f"{name} power by class", header, class_rows) + "\n"
            + list_table(f"{name} power by unit, mW", ["unit", "cells"] + list(CLASSES) + ["total", "%"], unit_rows))


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and by class.")
    parser.add_argument("instances", help="power/instances.tsv of the run")
    parser.add_argument("netlist", help="the level's flat gate-level Verilog")
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("--report", help="report.json of the run, whose figures are printed beside")
    parser.add_argument("--adder", action="append", metavar="CELL=MW",
                        help="fixed power that sign-off adds to each copy of a macro")
    parser.add_argument("--block", action="append", metavar="CELL=REPORT",
                        help="hardened block counted at the power_mw of its own run's report.json")
    parser.add_argument("--out", help="write the tables here instead of to stdout")
    args = parser.parse_args()
    try:
        text = build(args)
    except (Failure, OSError, KeyError, json.JSONDecodeError) as error:
        sys.exit(f"power_breakdown: {error}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
