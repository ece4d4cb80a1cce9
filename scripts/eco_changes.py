#!/usr/bin/env python3
"""Lists what a metal-only ECO changed between two DEF files of one design."""
import argparse
import re
import sys
from collections import Counter

LAYER = re.compile(r"\b(M\d|V\d)\b|\b(M\d)_(M\d)\w*")


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"{path}: no {name} section")
        found[name] = match.group(1)
    return found


def entries(text):
    """Entry name to its text, one per DEF statement."""
    result = {}
    for entry in text.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            result[match.group(1)] = entry.strip()
    return result


def split_net(entry):
    """Pins and routing of a net entry."""
    head, _, routing = entry.partition("+ ROUTED")
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+ USE")[0]))
    return pins, routing


def layers(routing):
    """Routing layers and cut layers that a net's wiring touches."""
    used = Counter()
    for line in routing.splitlines():
        words = line.replace("NEW", " ").split()
        if words and re.fullmatch(r"M\d", words[0]):
            used[words[0]] += 1
        for via in re.findall(r"\bVIA(\d)\d\w*|\bM(\d)_M\d\w*", line):
            used[f"V{via[0] or via[1]}"] += 1
        for layer in re.findall(r"\bRECT\s+(M\d)|\bVIRTUAL", line):
            if layer:
                used[layer] += 1
    return used


def shapes_by_layer(routing):
    """Lines of wiring grouped by the layer they start on, for a change count per layer."""
    grouped = Counter()
    for line in routing.splitlines():
        words = line.replace("NEW", " ").split()
        if words and re.fullmatch(r"M\d", words[0]):
            grouped[(words[0], " ".join(words))] += 1
    return grouped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF before the change")
    parser.add_argument("--eco", required=True, help="DEF after the change")
    parser.add_argument("--nets", help="write the changed nets here, one a line")
    args = parser.parse_args()

    base = sections(args.base)
    eco = sections(args.eco)

    base_cells = entries(base["COMPONENTS"])
    eco_cells = entries(eco["COMPONENTS"])
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    changed = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name] != eco_cells[name])
    print(f"cells: {len(base_cells)} in the base, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} changed in master, place or status")

    special_changed = sorted(name for name in set(entries(base["SPECIALNETS"])) | set(entries(eco["SPECIALNETS"]))
                             if entries(base["SPECIALNETS"]).get(name) != entries(eco["SPECIALNETS"]).get(name))
    print(f"special nets changed: {len(special_changed)}")

    base_nets = entries(base["NETS"])
    eco_nets = entries(eco["NETS"])
    new = sorted(set(eco_nets) - set(base_nets))
    gone = sorted(set(base_nets) - set(eco_nets))
    rerouted = []
    repinned = []
    layer_changes = Counter()
    for name in sorted(set(base_nets) | set(eco_nets)):
        old_pins, old_routing = split_net(base_nets.get(name, ""))
        new_pins, new_routing = split_net(eco_nets.get(name, ""))
        if old_pins != new_pins:
            repinned.append(name)
        if old_routing != new_routing:
            rerouted.append(name)
            difference = (shapes_by_layer(old_routing) - shapes_by_layer(new_routing)) + \
                         (shapes_by_layer(new_routing) - shapes_by_layer(old_routing))
            for (layer, _shape), count in difference.items():
                layer_changes[layer] += count
            old_layers = layers(old_routing)
            new_layers = layers(new_routing)
            for layer in set(old_layers) | set(new_layers):
                if layer.startswith("V") and old_layers[layer] != new_layers[layer]:
                    layer_changes[layer] += abs(old_layers[layer] - new_layers[layer])
    print(f"nets: {len(new)} made, {len(gone)} gone, {len(repinned)} with other pins, {len(rerouted)} rerouted")
    unlisted = sorted(set(rerouted) - set(repinned))
    print(f"rerouted without a pin change: {len(unlisted)}" + (f" ({', '.join(unlisted[:10])})" if unlisted else ""))
    order = sorted(layer_changes, key=lambda layer: (int(layer[1:]), layer[0] == "M"))
    print("layers changed: " + (", ".join(f"{layer} ({layer_changes[layer]})" for layer in order) or "none"))
    for name in rerouted:
        print(f"  {name}: {', '.join(sorted(layers(split_net(eco_nets.get(name, ''))[1])))}")
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("".join(f"{name}\n" for name in rerouted))
    return 0


if __name__ == "__main__":
    sys.exit(main())
