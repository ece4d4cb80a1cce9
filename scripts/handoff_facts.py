#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_phy_views as phy  # noqa: E402

# DEF orientations in the usual placement names
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
           "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

PIN_GAP_UM = 10.0
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# DEF READING
def statements(lines, section):
    """Statements of one DEF section, each joined into one string."""
    inside = False
    text = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            inside = stripped.startswith(section + " ")
            continue
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, masters):
    with open(path) as handle:
        lines = handle.readlines()
    facts = {"pins": {}, "components": []}
    for line in lines[:200]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            facts["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            corners = [tuple(map(int, point)) for point in POINT.findall(line)]
            facts["die"] = [min(x for x, _ in corners), min(y for _, y in corners),
                            max(x for x, _ in corners), max(y for _, y in corners)]
        elif line.startswith("DESIGN "):
            facts["design"] = line.split()[1]
    if "die" not in facts or "dbu" not in facts:
        sys.exit(f"{path}: no DIEAREA or UNITS line")
    dbu = facts["dbu"]

    for text in statements(lines, "COMPONENTS"):
        fields = text.split()
        if len(fields) < 3 or fields[2] not in masters:
            continue
        match = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if not match:
            sys.exit(f"{path}: {fields[1]} is not placed")
        facts["components"].append({"name": fields[1], "master": fields[2],
                                     "x": int(match[1]) / dbu, "y": int(match[2]) / dbu,
                                     "orient": match[3]})

    for text in statements(lines, "PINS"):
        name = text.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        place = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        pin = facts["pins"].setdefault(name, {
            "direction": direction[1].lower() if direction else "input",
            "use": use[1].lower() if use else "signal",
            "layers": [], "points": []})
        for layer in re.findall(r"\+ LAYER (\S+)", text):
            if layer not in pin["layers"]:
                pin["layers"].append(layer)
            pin.setdefault("shapes", {}).setdefault(layer, 0)
            pin["shapes"][layer] += 1
        if place:
            pin["points"].append([int(place[1]) / dbu, int(place[2]) / dbu])
    if not facts["pins"]:
        sys.exit(f"{path}: no PINS section")
    facts["die"] = [value / dbu for value in facts["die"]]
    return facts


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = [float(fields[1]), float(fields[3])]
    return sizes


def placed_box(component, size):
    width, height = size
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [round(value, 4) for value in (component["x"], component["y"], component["x"] + width, component["y"] + height)]


# EXPECTATIONS
def block_facts(args):
    def_facts = read_def(args.def_file, set(args.place))
    sizes = lef_sizes(args.lef)
    x0, y0, x1, y1 = def_facts["die"]
    placements = []
    for component in def_facts["components"]:
        if component["master"] not in sizes:
            sys.exit(f"no LEF size for {component['master']}")
        placements.append({"name": component["name"], "master": component["master"],
                           "box": placed_box(component, sizes[component["master"]])})
    return {
        "cell": args.cell, "source": args.def_file,
        "width": round(x1 - x0, 4), "height": round(y1 - y0, 4),
        "pins": {name: {key: pin[key] for key in ("direction", "use", "layers")}
                 for name, pin in def_facts["pins"].items()},
        "clocks": args.clocks, "tree_clocks": args.clocks,
        "obs_layers": args.obs_layers,
        "placements": placements,
        "masters": {name: sizes[name] for name in args.place if name in sizes},
        "black_boxes": args.black_box,
    }


def phy_facts():
    pins = {phy.pin_name(name, bit): {"direction": direction, "use": "clock" if name == "clk" else "signal",
                                      "layers": ["M4"]}
            for name, bit, direction in phy.PIN_ORDER}
    pins["VDD"] = {"direction": "inout", "use": "power", "layers": ["M7"]}
    pins["VSS"] = {"direction": "inout", "use": "ground", "layers": ["M7"]}
    return {"cell": phy.MACRO, "source": phy.SCRIPT, "width": phy.WIDTH_UM, "height": phy.HEIGHT_UM,
            "pins": pins, "clocks": ["clk"], "tree_clocks": [], "obs_layers": phy.OBS_LAYERS,
            "placements": [], "masters": {}, "black_boxes": []}


def phy_note():
    lines = [
        f"{phy.MACRO} views as used by the top, written by {phy.SCRIPT}.",
        "They stand for the SerDes team's own views, which replace them with the same cell and pin names.",
        "",
        f"Outline {phy.WIDTH_UM:.3f} x {phy.HEIGHT_UM:.3f} um, obstruction on {', '.join(phy.OBS_LAYERS)}.",
        f"Signal pins on M4 along the east edge, {phy.PIN_STEP_TRACKS * phy.M4_PITCH:.3f} um apart, "
        f"{phy.PIN_DEPTH:.3f} um deep, south to north:",
        "  " + " ".join(phy.pin_name(name, bit) for name, bit, _ in phy.PIN_ORDER),
        f"Supply on M7 stripes {phy.M7_STRIPE:.3f} um wide, {phy.M7_STRIPE_PITCH:.3f} um pitch for each net, "
        f"VSS {phy.M7_PAIR_OFFSET:.3f} um east of VDD.",
        f"Power {phy.POWER_MW:.0f} mW from the core supply, given as leakage.",
        "",
        "Timing at the clk pin. The internal clock insertion is folded into every arc and no",
        "clock tree path is written, so the top hangs the pin on its tree that much early.",
        f"Control inputs: setup {phy.SETUP_PS:.0f} ps and hold {phy.HOLD_PS:.0f} ps at the internal register, "
        "moved by the insertion.",
        f"rx_data valid time at {phy.VALID_LOAD_FF:.0f} fF, slope in ps/fF. lock and lane_ok have no arcs.",
        "",
        f"{'corner':8}{'volts':>7}{'deg C':>7}{'insertion':>11}{'valid':>8}{'slope':>7}{'setup':>7}{'hold':>7}  source",
    ]
    for name, corner in phy.CORNERS.items():
        lines.append(f"{name:8}{corner['volts']:>7.2f}{corner['celsius']:>7}{corner['insertion']:>8.0f} ps"
                     f"{corner['valid']:>5.0f} ps{corner['drive']:>7.1f}"
                     f"{phy.SETUP_PS - corner['insertion']:>7.0f}{phy.HOLD_PS + corner['insertion']:>7.0f}"
                     f"  {corner['note']}")
    return "\n".join(lines) + "\n"


# LAYOUT FIGURES
def edge_of(point, die):
    x, y = point
    x0, y0, x1, y1 = die
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(gaps, key=gaps.get)


def figures(args):
    def_facts = read_def(args.def_file, set(args.place))
    sizes = lef_sizes(args.lef)
    x0, y0, x1, y1 = die = def_facts["die"]
    width, height = x1 - x0, y1 - y0
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(args.def_file)))
    out = [f"layout {args.def_file} of {stamp}",
           f"die {width:.3f} x {height:.3f} um, aspect {width / height:.2f}"]

    # BLOCKS
    south, north = [], []
    for component in def_facts["components"]:
        box = placed_box(component, sizes[component["master"]])
        out.append(f"{component['name']} {component['master']} at x {component['x']:.3f} y {component['y']:.3f} "
                   f"{ORIENTS.get(component['orient'], component['orient'])}, "
                   f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um")
        if component["master"] == args.row_master:
            (south if box[1] < (y0 + y1) / 2 else north).append(box)
    if south and north:
        low, high = max(box[3] for box in south), min(box[1] for box in north)
        out.append(f"spine y {low:.3f} to {high:.3f} um, {high - low:.3f} um, centre {(low + high) / 2:.3f} um")
        for component in def_facts["components"]:
            if component["master"] != args.row_master:
                box = placed_box(component, sizes[component["master"]])
                out.append(f"{component['name']} centre y {(box[1] + box[3]) / 2:.3f} um")

    # PINS
    # Pins of one edge are grouped into runs without a gap of more than PIN_GAP_UM.
    edges = {}
    for name, pin in def_facts["pins"].items():
        if pin["use"] in ("power", "ground"):
            continue
        for point in pin["points"]:
            edge = edge_of(point, die)
            along = point[1] if edge in ("west", "east") else point[0]
            edges.setdefault(edge, []).append((along, name.split("[")[0], tuple(pin["layers"])))
    for edge, pins in sorted(edges.items()):
        pins.sort()
        runs = [[pins[0]]]
        for pin in pins[1:]:
            if pin[0] - runs[-1][-1][0] > PIN_GAP_UM:
                runs.append([])
            runs[-1].append(pin)
        axis = "y" if edge in ("west", "east") else "x"
        for run in runs:
            names = " ".join(sorted({pin[1] for pin in run}))
            layers = " ".join(sorted({layer for pin in run for layer in pin[2]}))
            out.append(f"pins {edge} {axis} {run[0][0]:.3f} to {run[-1][0]:.3f} um on {layers}: "
                       f"{len(run)} pins of {names}")
    for name, pin in def_facts["pins"].items():
        if pin["use"] in ("power", "ground"):
            shapes = ", ".join(f"{count} on {layer}" for layer, count in pin["shapes"].items())
            out.append(f"supply {name}: pin shapes {shapes}")

    # REPORTS
    # A report counts only when it was written after this layout.
    layout_time = os.path.getmtime(args.def_file)
    for label, path, pattern in (entry.split(":", 2) for entry in args.report):
        if not os.path.exists(path):
            out.append(f"{label}: no report {path}")
        elif os.path.getmtime(path) < layout_time:
            out.append(f"{label}: {path} is older than the layout, not used")
        else:
            picked = [line.rstrip() for line in open(path) if re.search(pattern, line)]
            out += [f"{label}: {line}" for line in picked] or [f"{label}: nothing matched in {path}"]
    # A stage log counts only when it is older than the layout, and is quoted with its date.
    for label, path, pattern in (entry.split(":", 2) for entry in args.log):
        if not os.path.exists(path):
            out.append(f"{label}: no log {path}")
            continue
        if os.path.getmtime(path) > layout_time:
            out.append(f"{label}: {path} is newer than the layout, from a later run, not used")
            continue
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        picked = [line.rstrip() for line in open(path) if re.search(pattern, line)]
        out += [f"{label} ({stamp}): {line}" for line in picked] or [f"{label}: nothing matched in {path}"]
    return "\n".join(out) + "\n"


# CLOCK SHARES
# The published shares are the limit column of the first list-table after this label.
SHARES_LABEL = "clock-shares"
PLACED = re.compile(r"^(\S+) (\S+) at x ")
PIN_LATENCY = re.compile(r"^top report: clock pin (\S+)/(\S+): early (-?[\d.]+), late (-?[\d.]+) ps latency")
MODEL_TREE = re.compile(r"^model (\S+) (\S+) (\S+): clock tree path (-?[\d.]+) to (-?[\d.]+) ps at (\d+) ps slew")


def list_table(path, label):
    lines = Path(path).read_text().splitlines()
    if f".. _{label}:" not in lines:
        return []
    rows = []
    inside = False
    for line in lines[lines.index(f".. _{label}:") + 1:]:
        stripped = line.strip()
        if not inside:
            inside = stripped.startswith(".. list-table::")
            continue
        if rows and line and not line[0].isspace():
            break
        row = re.match(r"\*\s+-(?:\s+(.*))?$", stripped)
        cell = re.match(r"-(?:\s+(.*))?$", stripped)
        if row:
            rows.append([row[1] or ""])
        elif cell and rows:
            rows[-1].append(cell[1] or "")
        elif stripped and rows:
            rows[-1][-1] += " " + stripped
    return rows


def published_shares(path):
    rows = list_table(path, SHARES_LABEL)
    if not rows or "limit" not in rows[0]:
        return {}
    column = rows[0].index("limit")
    limits = {}
    for row in rows[1:]:
        name = re.match(r"``(\w+)``", row[0])
        limit = re.fullmatch(r"([\d.]+) ps", row[column]) if len(row) > column else None
        if name and limit:
            limits[name[1]] = float(limit[1])
    return limits


def measured_shares(path, top, tile):
    """Worst figure of each level as (ps, where), or (None, why)."""
    lines = Path(path).read_text().splitlines()
    tiles = [match[1] for match in map(PLACED.match, lines) if match and match[2] == tile]
    latencies = {match[1]: (float(match[4]), f"{match[1]}/{match[2]}")
                 for match in map(PIN_LATENCY.match, lines) if match}
    trees = [(float(match[5]), f"{match[6]} ps slew")
             for match in map(MODEL_TREE.match, lines) if match and match[1] == tile]

    missing = [name for name in tiles if name not in latencies]
    if not tiles:
        top_figure = (None, f"no {tile} placed in {path}")
    elif missing:
        top_figure = (None, f"no latency at the clock pin of {', '.join(missing)} in {path}")
    else:
        value, pin = max(latencies[name] for name in tiles)
        top_figure = (value, f"at {pin}")
    if trees:
        value, slew = max(trees)
        tile_figure = (value, f"at {slew}")
    else:
        tile_figure = (None, f"no clock tree path of the {tile} model in {path}")
    return {top: top_figure, tile: tile_figure}


def shares(args):
    limits = published_shares(args.budgets)
    measured = measured_shares(args.figures, args.top, args.tile)
    failed = 0
    for name, (value, where) in measured.items():
        limit = limits.get(name)
        if limit is None:
            print(f"FAIL clock share {name}: no limit for it under .. _{SHARES_LABEL}: in {args.budgets}")
        elif value is None:
            print(f"FAIL clock share {name}: {where}")
        elif value > limit:
            print(f"FAIL clock share {name}: {value:.1f} ps {where}, over its {limit:g} ps")
        else:
            print(f"PASS clock share {name}: {value:.1f} ps {where}, within its {limit:g} ps")
            continue
        failed += 1
    print(f"{len(measured) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Facts of the hand-off views, from the final DEF or the PHY's generator.")
    sub = parser.add_subparsers(dest="command", required=True)
    block = sub.add_parser("block", help="expectations of a hardened block")
    block.add_argument("--def", dest="def_file", required=True)
    block.add_argument("--cell", required=True)
    block.add_argument("--lef", nargs="*", default=[], help="LEF files of the placed masters")
    block.add_argument("--place", nargs="*", default=[], help="masters whose placements the GDS must repeat")
    block.add_argument("--black-box", nargs="*", default=[], help="cells that may stay empty in the GDS")
    block.add_argument("--clocks", nargs="*", default=[], help="clock pins with a clock tree path")
    block.add_argument("--obs-layers", nargs="*", default=[], help="layers the abstract must block")
    block.add_argument("--json", required=True)
    macro = sub.add_parser("phy", help="expectations and note of the PHY's views")
    macro.add_argument("--json", required=True)
    macro.add_argument("--note", required=True)
    layout = sub.add_parser("figures", help="layout figures of the top for the integration notes")
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--lef", nargs="*", default=[])
    layout.add_argument("--place", nargs="*", default=[])
    layout.add_argument("--row-master", required=True)
    layout.add_argument("--report", nargs="*", default=[],
                        help="LABEL:PATH:REGEX of lines to quote from a report written after the layout")
    layout.add_argument("--log", nargs="*", default=[], help="LABEL:PATH:REGEX of lines to quote from a stage log")
    share = sub.add_parser("shares", help="measured clock insertion shares against the published ones")
    share.add_argument("--figures", required=True, help="figures written by the figures command")
    share.add_argument("--budgets", required=True, help="document with the shares table")
    share.add_argument("--top", required=True)
    share.add_argument("--tile", required=True)
    args = parser.parse_args()

    if args.command == "block":
        Path(args.json).write_text(json.dumps(block_facts(args), indent=1))
    elif args.command == "phy":
        Path(args.json).write_text(json.dumps(phy_facts(), indent=1))
        Path(args.note).write_text(phy_note())
    elif args.command == "shares":
        sys.exit(0 if shares(args) else 1)
    else:
        sys.stdout.write(figures(args))


if __name__ == "__main__":
    main()
