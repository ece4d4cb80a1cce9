#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s]")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
# Spare cells are not on the chains and pass into the new netlist untouched.
SPARE_PREFIX = "spare_"


# NETLIST
class Netlist:
    def __init__(self):
        self.name = None
        self.port_order = []
        self.ports = {}          # name -> (direction, msb, lsb)
        self.wires = {}          # name -> (msb, lsb)
        self.instances = {}      # name -> [cell, {pin: [bits, msb first]}]
        self.order = []

    def width(self, name):
        if name in self.ports:
            _, msb, lsb = self.ports[name]
        elif name in self.wires:
            msb, lsb = self.wires[name]
        else:
            return None
        return None if msb is None else (msb, lsb)


def bit_name(base, index):
    if index is None:
        return base
    return f"{base} [{index}]" if base.startswith("\\") else f"{base}[{index}]"


def split_bit(bit):
    match = re.fullmatch(r"(\\\S+) \[(\d+)\]|([^\\].*?)\[(\d+)\]", bit)
    if not match:
        return bit, None
    if match.group(1):
        return match.group(1), int(match.group(2))
    return match.group(3), int(match.group(4))


def write_bit(bit):
    return bit + " " if bit.startswith("\\") and " [" not in bit else bit


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    # An escaped name that is a plain identifier is the same name.
    tokens = [token[1:] if re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", token) else token
              for token in TOKEN.findall(text)]
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            sys.exit(f"{path}: expected {expected}, found {token} at token {position}")
        return token

    def peek():
        return tokens[position]

    def reference():
        name = take()
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [bit_name(name, i) for i in range(msb, lsb + step, step)]
            take("]")
            return [bit_name(name, msb)]
        width = netlist.width(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [bit_name(name, i) for i in range(msb, lsb + step, step)]

    def expression():
        if peek() == ")":
            return []
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += reference()
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        return reference()

    def declaration(kind):
        msb = lsb = None
        if peek() == "[":
            take("[")
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
        while True:
            name = take()
            if kind == "wire":
                netlist.wires[name] = (msb, lsb)
            else:
                netlist.ports[name] = (kind, msb, lsb)
            if take() == ";":
                return

    take("module")
    netlist.name = take()
    take("(")
    while peek() != ")":
        token = take()
        if token != ",":
            netlist.port_order.append(token)
    take(")")
    take(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "wire", "inout"):
            declaration(token)
            continue
        if token == "assign":
            sys.exit(f"{path}: assign statements are not expected")
        cell = token
        name = take()
        take("(")
        pins = {}
        while peek() != ")":
            if peek() == ",":
                take(",")
                continue
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression()
            take(")")
        take(")")
        take(";")
        netlist.instances[name] = [cell, pins]
        netlist.order.append(name)
    return netlist


def write(netlist, path):
    lines = [f"module {netlist.name} ({', '.join(netlist.port_order)});"]
    for name in netlist.port_order:
        direction, msb, lsb = netlist.ports[name]
        lines.append(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{write_bit(name)};")
    used = {}
    for name in netlist.order:
        for bits in netlist.instances[name][1].values():
            for bit in bits:
                base, index = split_bit(bit)
                indices = used.setdefault(base, set())
                if index is not None:
                    indices.add(index)
    for base in sorted(used):
        if base in netlist.ports:
            continue
        if base in netlist.wires and netlist.wires[base][0] is not None:
            msb, lsb = netlist.wires[base]
            lines.append(f"  wire [{msb}:{lsb}] {write_bit(base)};")
        elif used[base]:
            lines.append(f"  wire [{max(used[base])}:{min(used[base])}] {write_bit(base)};")
        else:
            lines.append(f"  wire {write_bit(base)};")
    for name in netlist.order:
        cell, pins = netlist.instances[name]
        connections = []
        for pin, bits in pins.items():
            if len(bits) == 1:
                connections.append(f".{pin}({write_bit(bits[0])})")
            else:
                connections.append(f".{pin}({{{', '.join(write_bit(b) for b in bits)}}})")
        lines.append(f"  {cell} {write_bit(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


# MACRO PINS
def macro_outputs(lef_paths):
    outputs = set()
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs.add((macro, re.sub(r"\[\d+\]$", "", pin)))
    return outputs


def is_output(cell, pin, macros):
    if (cell, pin) in macros:
        return True
    return "_ASAP7_" in cell and pin in OUTPUT_PINS


def pin_bit(bits, index):
    return bits[len(bits) - 1 - index]


# SCAN SOURCES IN THE ROUTED NETLIST
def drivers(netlist, macros):
    driver = {}
    for name in netlist.order:
        cell, pins = netlist.instances[name]
        for pin, bits in pins.items():
            if not is_output(cell, pin, macros):
                continue
            width = len(bits)
            for position, bit in enumerate(bits):
                driver[bit] = (name, pin, width - 1 - position)
    for name, (direction, msb, lsb) in netlist.ports.items():
        if direction == "input":
            if msb is None:
                driver[name] = ("port", name, None)
            else:
                for i in range(min(msb, lsb), max(msb, lsb) + 1):
                    driver[bit_name(name, i)] = ("port", bit_name(name, i), None)
    return driver


def scan_source(routed, driver, bit):
    # Buffers, hold buffers among them, pass the chain unchanged.
    while True:
        if bit not in driver:
            sys.exit(f"scan net {bit} has no driver in the routed netlist")
        name, pin, index = driver[bit]
        if name == "port":
            return ("port", pin)
        cell, pins = routed.instances[name]
        if re.match(r"(BUF|HB)", cell) and "_ASAP7_" in cell:
            bit = pins["A"][0]
            continue
        if cell.startswith(("SDFH", "DFF")) and pin == "QN":
            return ("flop", name)
        if "_ASAP7_" not in cell:
            return ("pin", name, pin, index)
        sys.exit(f"scan net {bit} is driven by {cell} {name}.{pin}, which the chain trace does not pass")


def select_root(routed, driver, bit):
    inversions = 0
    while bit in driver:
        name, pin, _ = driver[bit]
        if name == "port":
            return pin, inversions
        cell, pins = routed.instances[name]
        if re.match(r"(BUF|HB)", cell):
            bit = pins["A"][0]
        elif cell.startswith("INV"):
            bit = pins["A"][0]
            inversions += 1
        else:
            return name, inversions
    return bit, inversions


# Repair may rebuild or rename a scan mux and swap its pins, so the mux is found by structure: an
# AO22 whose one pair is selected by scan_en.
def mux_scan_input(routed, driver, flop):
    bit = routed.instances[flop][1]["D"][0]
    while bit in driver and re.match(r"(BUF|HB)", routed.instances[driver[bit][0]][0]):
        bit = routed.instances[driver[bit][0]][1]["A"][0]
    name = driver.get(bit, ("port",))[0]
    if name == "port" or not routed.instances[name][0].startswith("AO22"):
        sys.exit(f"{flop} has no scan mux in the routed netlist")
    pins = routed.instances[name][1]
    scan = [pins[data][0] for pair in (("A1", "A2"), ("B1", "B2")) for select, data in (pair, pair[::-1])
            if select_root(routed, driver, pins[select][0]) == ("scan_en", 0)]
    if len(scan) != 1:
        sys.exit(f"{flop}: mux {name} is not selected by scan_en")
    return scan[0]


def scan_sinks(routed, driver, mux_suffix):
    sinks = []
    for name in routed.order:
        cell, pins = routed.instances[name]
        if name.lstrip("\\").startswith(SPARE_PREFIX):
            continue
        if cell.startswith("SDFH"):
            sinks.append((("si", name), scan_source(routed, driver, pins["SI"][0])))
        elif cell.startswith("DFFASRHQN"):
            sinks.append((("mux", name), scan_source(routed, driver, mux_scan_input(routed, driver, name))))
        elif "_ASAP7_" not in cell and "scan_in" in pins:
            for index in range(len(pins["scan_in"])):
                bit = pin_bit(pins["scan_in"], index)
                sinks.append((("pin", name, "scan_in", index), scan_source(routed, driver, bit)))
    for name, (direction, msb, lsb) in routed.ports.items():
        if direction == "output" and name == "scan_out":
            for i in range(min(msb, lsb), max(msb, lsb) + 1):
                port_bit = bit_name(name, i)
                buffer, pin, _ = driver[port_bit]
                if buffer == "port" or not routed.instances[buffer][0].startswith("BUF"):
                    sys.exit(f"{port_bit} is not driven by a buffer in the routed netlist")
                sinks.append((("out", port_bit, buffer), scan_source(routed, driver, port_bit)))
    return sinks


# SCAN-READY NETLIST
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--new-flops", required=True)
    parser.add_argument("--enable", default="scan_en")
    args = parser.parse_args()

    macros = macro_outputs(args.lef)
    synth = parse(args.synth)
    routed = parse(args.routed)
    driver = drivers(routed, macros)
    mux_suffix = "_scan_mux"

    # FLOPS
    # Flops of the release keep the routed master; new ones take the scan twin of their plain flop.
    new_flops = []
    muxed = []
    for name in synth.order:
        cell, pins = synth.instances[name]
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", cell)
        if match:
            if name in routed.instances and routed.instances[name][0].startswith("SDFH"):
                synth.instances[name][0] = routed.instances[name][0]
            else:
                synth.instances[name][0] = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
                new_flops.append(name)
            pins["SE"] = [args.enable]
        elif cell.startswith("DFFASRHQN"):
            muxed.append(name)

    # SCAN MUXES
    if muxed:
        inverter = routed.instances["scan_en_inverter"][0]
        synth.instances["scan_en_inverter"] = [inverter, {"A": [args.enable], "Y": ["scan_en_bar"]}]
        synth.order.append("scan_en_inverter")
    for name in muxed:
        mux = name + mux_suffix
        master = routed.instances[mux][0] if mux in routed.instances else "AO22x1_ASAP7_75t_R"
        functional = synth.instances[name][1]["D"]
        data = [name + "_scan_d"]
        synth.instances[name][1]["D"] = data
        synth.instances[mux] = [master,
                                {"A1": functional, "A2": ["scan_en_bar"], "B2": [args.enable], "Y": data}]
        synth.order.append(mux)

    # OUTPUTS OF TILE CHAINS
    # The tiles' last chains fed scan_out in the RTL; the layout puts the top's segments behind them.
    for name in synth.order:
        cell, pins = synth.instances[name]
        for pin, bits in pins.items():
            if not is_output(cell, pin, macros):
                continue
            for position, bit in enumerate(bits):
                if bit.startswith("scan_out["):
                    bits[position] = f"{name}_{pin}_{len(bits) - 1 - position}"

    def source_net(source):
        kind = source[0]
        if kind == "port":
            return source[1]
        if kind == "flop":
            if source[1] not in synth.instances:
                sys.exit(f"chain flop {source[1]} is not in the new netlist")
            pins = synth.instances[source[1]][1]
            if not pins.get("QN"):
                pins["QN"] = [source[1] + "_QN"]
            return pins["QN"][0]
        _, name, pin, index = source
        return pin_bit(synth.instances[name][1][pin], index)

    # STITCHING
    stitched = 0
    for sink, source in scan_sinks(routed, driver, mux_suffix):
        net = source_net(source)
        if sink[0] == "si":
            if sink[1] not in synth.instances:
                sys.exit(f"chain flop {sink[1]} is not in the new netlist")
            synth.instances[sink[1]][1]["SI"] = [net]
        elif sink[0] == "mux":
            synth.instances[sink[1] + mux_suffix][1]["B1"] = [net]
        elif sink[0] == "pin":
            _, name, pin, index = sink
            bits = synth.instances[name][1][pin]
            bits[len(bits) - 1 - index] = net
        else:
            _, port_bit, buffer = sink
            synth.instances[buffer] = [routed.instances[buffer][0], {"A": [net], "Y": [port_bit]}]
            synth.order.append(buffer)
        stitched += 1

    # SPARE CELLS
    # The release's spares, with their tie nets, pass into the new netlist as they are, so the netlist
    # update keeps them.
    spares = [name for name in routed.order if name.lstrip("\\").startswith(SPARE_PREFIX)]
    for name in spares:
        cell, pins = routed.instances[name]
        synth.instances[name] = [cell, {pin: list(bits) for pin, bits in pins.items()}]
        synth.order.append(name)

    write(synth, args.out)
    with open(args.new_flops, "w") as handle:
        handle.write("".join(name.lstrip("\\") + "\n" for name in new_flops))
    print(f"eco netlist: {len(synth.order)} cells, {stitched} scan pins stitched as routed, "
          f"{len(muxed)} scan muxes, {len(new_flops)} new flops, {len(spares)} spare cells kept")


if __name__ == "__main__":
    main()
