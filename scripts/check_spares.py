#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import glob
import os
import re
import sys
from collections import Counter, defaultdict

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def read_group(path):
    """Roles, masters and the tie's role from the spare group's settings."""
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name in ("spare_prefix", "spare_tie_role"):
        match = re.search(rf"^set {name}\s+(\S+)", text, re.M)
        if not match:
            raise SystemExit(f"{path}: no {name}")
        values[name] = match.group(1)
    block = re.search(r"^set spare_cells \{(.*?)^\}", text, re.M | re.S)
    flops = re.search(r"^set spare_flop_masters\s+\{(.*?)\}", text, re.M)
    if not block or not flops:
        raise SystemExit(f"{path}: no spare_cells or spare_flop_masters")
    words = block.group(1).split()
    if not words or len(words) % 3:
        raise SystemExit(f"{path}: spare_cells is not a list of role, master and row")
    roles = {words[i]: words[i + 1] for i in range(0, len(words), 3)}
    return values["spare_prefix"], values["spare_tie_role"], roles, flops.group(1).split()


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section or not nets:
        raise SystemExit(f"{path}: no UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))
    components = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            if entry.strip():
                raise SystemExit(f"{path}: unread component entry {entry.strip()[:80]}")
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        status, x, y, orient = (place.group(1), int(place.group(2)) / scale,
                                int(place.group(3)) / scale, place.group(4)) if place else (None, 0, 0, None)
        components[match.group(1).replace("\\", "")] = (match.group(2), status, x, y, orient)
    pins = defaultdict(list)
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            pins[inst.replace("\\", "")].append((pin, net))
    return components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout to check")
    parser.add_argument("--group", required=True, help="settings file of the spare group")
    parser.add_argument("--placed", help="spare list to hold the layout to, as the spare stage wrote it")
    parser.add_argument("--write-list", help="write the layout's spare list here, and check nothing")
    parser.add_argument("--netlist", help="netlist that must hold exactly the listed spares")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--reach", type=float, default=30.0, help="largest flop-to-group distance in um")
    parser.add_argument("--name", default="level", help="level named in the report")
    parser.add_argument("--used", help="patch table of a metal-only ECO: the spares it names are in use")
    args = parser.parse_args()

    prefix, tie_role, roles, flop_patterns = read_group(args.group)
    sizes = read_sizes(args.lef)
    components, pins = read_def(args.def_file)
    results = []

    used = set()
    if args.used:
        with open(args.used) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if len(words) == 3 and words[0].startswith(prefix):
                    used.add(words[0])
                elif words and len(words) != 3:
                    raise SystemExit(f"{args.used}: unread row {line.strip()}")
        if not used:
            raise SystemExit(f"{args.used} names no spare")

    if args.write_list:
        orients = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
        with open(args.write_list, "w") as out:
            out.write("instance,cell,x_um,y_um,orientation,use\n")
            for name, (master, status, x, y, orient) in sorted(components.items()):
                if name.startswith(prefix):
                    use = "used" if name in used else "free"
                    out.write(f"{name},{master},{x:.3f},{y:.3f},{orients.get(orient, orient)},{use}\n")
        return 0
    if not args.placed:
        raise SystemExit("--placed is needed unless --write-list is given")

    def verdict(ok, check, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {check}: {text}")

    # GROUPS
    groups = defaultdict(dict)
    strays = []
    for name, (master, status, x, y, orient) in components.items():
        if not name.startswith(prefix):
            continue
        match = re.fullmatch(re.escape(prefix) + r"(g\d+)_(\w+)", name)
        if not match:
            strays.append(name)
            continue
        groups[match.group(1)][match.group(2)] = name
    faults = [f"{name} is not a group member" for name in strays]
    for group, members in sorted(groups.items()):
        for role, master in roles.items():
            name = members.get(role)
            if name is None:
                faults.append(f"{group} has no {role}")
            elif components[name][0] != master:
                faults.append(f"{name} is {components[name][0]}, not {master}")
        for role in members:
            if role not in roles:
                faults.append(f"{group} has an extra member {role}")
    if not groups:
        faults.append(f"no instance named {prefix}*")
    verdict(not faults, "groups", f"{len(groups)} groups of {len(roles)} cells"
            if not faults else "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else ""))

    # PLACEMENT
    # Every spare stays where the spare stage put it, fixed.
    with open(args.placed) as handle:
        placed = {row["instance"]: row for row in csv.DictReader(handle)}
    faults = []
    for name, row in placed.items():
        if name not in components:
            faults.append(f"{name} is gone")
            continue
        master, status, x, y, orient = components[name]
        if master != row["cell"]:
            faults.append(f"{name} became {master}")
        if status != "FIXED":
            faults.append(f"{name} is {status}")
        if abs(x - float(row["x_um"])) > 1e-3 or abs(y - float(row["y_um"])) > 1e-3:
            faults.append(f"{name} moved to ({x}, {y})")
        want = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}.get(row["orientation"], row["orientation"])
        if orient != want:
            faults.append(f"{name} turned to {orient}")
        if row.get("use") and row["use"] != ("used" if name in used else "free"):
            faults.append(f"{name} is listed {row['use']}")
    for group, members in groups.items():
        for name in members.values():
            if name not in placed:
                faults.append(f"{name} was not placed by the spare stage")
    verdict(not faults, "placement", f"{len(placed)} spares fixed where the spare stage placed them"
            if not faults else "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else ""))

    # NETLIST
    if args.netlist:
        with open(args.netlist) as handle:
            text = handle.read()
        found = {name.lstrip("\\"): master for master, name in
                 re.findall(r"^\s*(\w+)\s+(\\?" + re.escape(prefix) + r"\S*)\s*\(", text, re.M)}
        faults = [f"{name} missing" for name in placed if name not in found]
        faults += [f"{name} is {found[name]}, not {row['cell']}" for name, row in placed.items()
                   if name in found and found[name] != row["cell"]]
        faults += [f"{name} is not listed" for name in found if name not in placed]
        verdict(not faults, "netlist", f"{len(found)} spares in {args.netlist}, as listed"
                if not faults else "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else ""))

    # TIES
    # Each member's inputs sit on its group's tie-low net, which reaches nothing else, and no other
    # output of a spare drives a net.
    net_users = defaultdict(list)
    for inst, connections in pins.items():
        for pin, net in connections:
            net_users[net].append(inst)
    faults = []
    for group, members in sorted(groups.items()):
        tie = members.get(tie_role)
        tie_nets = {net for pin, net in pins.get(tie, [])}
        if len(tie_nets) != 1:
            faults.append(f"{group}: tie drives {len(tie_nets)} nets")
            continue
        tie_net = tie_nets.pop()
        outside = [inst for inst in net_users[tie_net] if inst not in members.values()]
        if outside:
            faults.append(f"{group}: tie net {tie_net} reaches {outside[0]}")
        for role, name in members.items():
            if role == tie_role:
                continue
            off_tie = [(pin, net) for pin, net in pins.get(name, []) if net != tie_net]
            if name in used and not off_tie:
                faults.append(f"{name} is in the patch table but still tied")
            elif name not in used:
                faults += [f"{name}/{pin} is on {net}" for pin, net in off_tie]
    missing = sorted(name for name in used if name not in components)
    faults += [f"{name} in the patch table is no spare of this layout" for name in missing]
    tied_text = "every spare input on its group's tie-low, every output open"
    if used:
        tied_text = f"every spare but the {len(used)} of the patch table on its group's tie-low, outputs open"
    verdict(not faults, "ties", tied_text
            if not faults else "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else ""))
    if used:
        spent = defaultdict(list)
        for name in sorted(used):
            match = re.fullmatch(re.escape(prefix) + r"(g\d+)_(\w+)", name)
            if match:
                spent[match.group(1)].append(match.group(2))
        print("used: " + "; ".join(f"{group}: {', '.join(roles_used)}" for group, roles_used in sorted(spent.items()))
              + f" ({len(used)} cells in {len(spent)} groups)")

    # DISTANCE
    # Manhattan distance from a flop's centre to the farthest member of a group, at the nearest group.
    def centre(name):
        master, status, x, y, orient = components[name]
        if master not in sizes:
            raise SystemExit(f"no size for {master}")
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    # Only complete groups count, and a group with a cell in use is no longer complete.
    group_points = {group: [centre(name) for name in members.values()] for group, members in groups.items()
                    if set(members) == set(roles) and not used & set(members.values())}
    flops = [name for name, (master, *_rest) in components.items()
             if not name.startswith(prefix) and any(fnmatch.fnmatch(master, p) for p in flop_patterns)]
    worst = (0.0, None, None)
    worst_spent = (0.0, None, None)
    sole = set()
    for flop in flops if group_points else []:
        fx, fy = centre(flop)
        distances = sorted((max(abs(px - fx) + abs(py - fy) for px, py in points), group)
                           for group, points in group_points.items())
        if distances[0][0] > worst[0]:
            worst = (distances[0][0], flop, distances[0][1])
        # With the nearest group spent by a fix, the flop falls back on the next one.
        second = distances[1][0] if len(distances) > 1 else float("inf")
        if second > worst_spent[0]:
            worst_spent = (second, flop, distances[0][1])
        if second > args.reach:
            sole.add(distances[0][1])
    if not flops or not group_points:
        verdict(False, "distance", f"{len(flops)} function flops, {len(group_points)} complete groups")
    else:
        verdict(worst[0] <= args.reach, "distance",
                f"largest flop-to-group distance {worst[0]:.2f} um (limit {args.reach:.0f}) over {len(flops)} "
                f"function flops, at {worst[1]} to group {worst[2]}, {len(group_points)} complete groups")

        print(f"one group spent: largest distance to the next complete group {worst_spent[0]:.2f} um, at "
              f"{worst_spent[1]} with {worst_spent[2]} spent; {len(sole)} of {len(group_points)} groups are the "
              f"only one within {args.reach:.0f} um of some flop")

    # COUNTS
    cells = Counter()
    spares = Counter()
    for name, (master, *_rest) in components.items():
        if master.startswith(PHYSICAL) or master not in sizes or "ASAP7" not in master:
            continue
        cells[master] += 1
        if name.startswith(prefix):
            spares[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
    total = sum(cells.values())
    spare_total = sum(spares.values())
    print(f"cells: {total} standard cells, {spare_total} spares ({100.0 * spare_total / max(total, 1):.2f}%), "
          f"{total - spare_total} without spares")
    print("spares by cell: " + ", ".join(f"{master} {count}" for master, count in sorted(spares.items())))

    passed = sum(results)
    print(f"{args.name}: spares")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
