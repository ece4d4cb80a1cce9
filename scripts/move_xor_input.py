#!/usr/bin/env python3
import argparse
import re
import sys

WORD = re.compile(r"\\u_lane_deskew\.word\[(\d+)\]\S*\s+\([^;]*?\.QN\(([^)\s]+)\)")
XOR = re.compile(r"\b((?:XOR2|XNOR2|FA)x\w+)\s+(\S+)\s+\(([^;]*?)\);")
PIN = re.compile(r"\.(A|B|CI)\(([^)\s]+)\)")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with one word bit at an XOR cell of the CRC trees moved to the next bit.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    bit_of = {net: int(bit) for bit, net in WORD.findall(text)}
    net_of = {bit: net for net, bit in bit_of.items()}
    if len(net_of) != 32:
        sys.exit(f"{args.netlist}: found {len(net_of)} of the 32 word registers")

    # The first XOR cell that reads a word bit, and one of its pins whose next bit it does not read already.
    for cell in XOR.finditer(text):
        body = cell.group(3)
        for pin in PIN.finditer(body):
            if pin.group(2) not in bit_of:
                continue
            bit = bit_of[pin.group(2)]
            moved = net_of[(bit + 1) % 32]
            if f"({moved})" in body:
                continue
            start = cell.start(3) + pin.start(2)
            text = text[:start] + moved + text[start + len(pin.group(2)):]
            with open(args.output, "w") as handle:
                handle.write(text)
            print(f"moved {cell.group(2)}/{pin.group(1)} from word[{bit}] to word[{(bit + 1) % 32}]")
            return
    sys.exit(f"{args.netlist}: no XOR cell reads a word bit")


if __name__ == "__main__":
    main()
