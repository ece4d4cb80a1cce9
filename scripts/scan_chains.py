#!/usr/bin/env python3
import argparse
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def net_bits(expression):
    """The nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def parse(path):
    """Instances as {name: (master, {pin bit: net})} and the net driven by each output pin."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    driver = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        connections = {}
        for pin, expression in CONNECTION.findall(pins.strip()):
            bits = net_bits(expression)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or (master == "ldec_tile" and pin.startswith("scan_out[")):
                driver[net] = (name, pin)
    return instances, driver


def source(driver, instances, net):
    """The net behind buffers and inverters: (net, inversions)."""
    inversions = 0
    while net in driver:
        name, _ = driver[net]
        master, pins = instances[name]
        if master.startswith(("BUF", "HB")):
            net = pins["A"]
        elif master.startswith("INV"):
            inversions += 1
            net = pins["A"]
        else:
            break
    return net, inversions


def mux_scan_input(instances, driver, flop, pins, output_net):
    """The scan data net of a flop behind a scan mux (an AO22 whose one pair is selected by
    scan_en and the other by its inverse). Found by structure, not by name: placement repair
    may rebuild or rename the mux and swap its pins."""
    net, _ = source(driver, instances, pins.get("D", ""))
    if net not in driver:
        raise SystemExit(f"chain from {output_net} reaches {flop}, a flop without scan input or mux")
    name, _ = driver[net]
    master, mux = instances[name]
    if not master.startswith("AO22"):
        raise SystemExit(f"chain from {output_net} reaches {flop}, whose data comes from {name} ({master}), not a scan mux")
    scan = []
    functional = 0
    for pair in (("A1", "A2"), ("B1", "B2")):
        for select, data in (pair, pair[::-1]):
            root, inversions = source(driver, instances, mux.get(select, ""))
            if root == "scan_en":
                if inversions % 2:
                    functional += 1
                else:
                    scan.append(mux[data])
    if len(scan) != 1 or functional != 1:
        raise SystemExit(f"chain from {output_net} reaches {flop}: mux {name} is not selected by scan_en and its inverse")
    return scan[0]


def trace(instances, driver, output_net, tile_chains, chained):
    """Follow one chain back from a scan output to its scan input: (input net, flops, inversions).
    Each flop passed is added to chained."""
    net, flops, inversions = output_net, 0, 0
    seen = set()
    while net in driver:
        if net in seen:
            raise SystemExit(f"loop at net {net}")
        seen.add(net)
        name, pin = driver[net]
        master, pins = instances[name]
        if master == "ldec_tile":
            chain = int(pin[len("scan_out["):-1])
            flops += tile_chains[chain]["flops"]
            inversions += tile_chains[chain]["inversions"]
            net = pins[f"scan_in[{chain}]"]
        elif master.startswith(("BUF", "HB")):
            net = pins["A"]
        elif master.startswith("INV"):
            inversions += 1
            net = pins["A"]
        elif pin in ("Q", "QN"):
            flops += 1
            chained.add(name)
            inversions += pin == "QN"
            if "SI" in pins:
                net = pins["SI"]
            else:
                net = mux_scan_input(instances, driver, name, pins, output_net)
        else:
            raise SystemExit(f"chain from {output_net} passes {name} ({master}) pin {pin}")
    return net, flops, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tile-chains", help="JSON written by this script for the tile")
    parser.add_argument("--json", required=True, help="chains found, for the next level")
    parser.add_argument("--include", required=True, help="SystemVerilog parameters for the bench")
    parser.add_argument("--spare-prefix", default="spare_", help="instance prefix of the spare cells")
    args = parser.parse_args()

    tile_chains = json.load(open(args.tile_chains)) if args.tile_chains else None
    instances, driver = parse(args.netlist)
    chains = []
    chained = set()
    for chain in range(args.chains):
        net, flops, inversions = trace(instances, driver, f"scan_out[{chain}]", tile_chains, chained)
        found = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if not found:
            raise SystemExit(f"chain of scan_out[{chain}] starts at net {net}, not at a scan input")
        chains.append({"input": int(found.group(1)), "flops": flops, "inversions": inversions % 2})
        print(f"chain {chain}: scan_in[{found.group(1)}] to scan_out[{chain}], {flops} flops, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")
    if sorted(c["input"] for c in chains) != list(range(args.chains)):
        raise SystemExit("scan inputs are not each used by exactly one chain")

    # Spare flops stay out of the chains: their pins are tied low until a metal-only ECO takes one
    # into use, and a chain through them would have to be rewired by that ECO.
    flops = [name for name, (master, _) in instances.items() if master.startswith(("SDF", "DFF"))]
    spares = [name for name in flops if name not in chained and name.lstrip("\\").startswith(args.spare_prefix)]
    unchained = [name for name in flops if name not in chained and name not in spares]
    if unchained:
        raise SystemExit(f"{len(unchained)} flops on no chain, first {unchained[0]}")
    # A spare flop whose clock has left its group's tie-low serves the function since a metal-only ECO.
    used = [name for name in spares if not instances[name][1].get("CLK", "").lstrip("\\").startswith(args.spare_prefix)]
    print(f"excluded: {len(spares)} spare flops ({args.spare_prefix}*), not scanned, since their inputs are "
          f"tied low until a metal-only ECO uses them")
    if used:
        print(f"excluded: {len(used)} of them used by a metal-only ECO and holding function state without scan: "
              + ", ".join(name.lstrip("\\") for name in sorted(used)))

    json.dump(chains, open(args.json, "w"), indent=1)
    with open(args.include, "w") as out:
        listing = lambda key: ", ".join(str(c[key]) for c in chains)
        out.write(f"localparam int CHAINS = {args.chains};\n")
        out.write(f"localparam int CHAIN_INPUT [CHAINS] = '{{{listing('input')}}};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{listing('flops')}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{listing('inversions')}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
