#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"swap_outputs: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Copy a netlist with the drivers of two output port bits exchanged.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("ports", nargs=2, metavar="PORT[BIT]")
    return parser.parse_args()


def main():
    args = parse_arguments()
    bits = []
    for port in args.ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if not match:
            fail(f"{port} is not a port bit such as scan_out[67]")
        bits.append((match.group(1), int(match.group(2))))
    if bits[0] == bits[1]:
        fail("the two port bits are the same")
    with open(args.netlist) as netlist:
        text = netlist.read()
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        fail(f"{args.netlist} does not hold exactly one module")

    # Each bit must be declared as part of an output bus and appear once in the body, as the output pin
    # connection or the assignment that drives it.
    body_start = None
    for name, index in bits:
        declaration = re.search(rf"^\s*output\s+\[(\d+):(\d+)\]\s+{name}\s*;", text, re.M)
        if not declaration:
            fail(f"{name} is not declared as an output bus")
        high, low = int(declaration.group(1)), int(declaration.group(2))
        if not low <= index <= high:
            fail(f"{name}[{index}] is outside {name}[{high}:{low}]")
        body_start = max(body_start or 0, declaration.end())
    head, body = text[:body_start], text[body_start:]
    token = {bit: re.compile(rf"(?<![\w\\]){bit[0]}\[{bit[1]}\](?![\w\[])") for bit in bits}
    for name, index in bits:
        if re.search(rf"(?<![\w\\.]){name}(?!\s*\[\d+\])(?!\w)", body):
            fail(f"the body uses {name} other than bit by bit")
        if re.search(rf"\\{name}\[", body):
            fail(f"the body names {name} as an escaped identifier")
        uses = token[(name, index)].findall(body)
        if len(uses) != 1:
            fail(f"{name}[{index}] appears {len(uses)} times in the body, not once")
        driver = re.search(rf"(\.\w+\(\s*|assign\s+){re.escape(name)}\[{index}\]", body)
        if not driver:
            fail(f"{name}[{index}] is neither an output pin connection nor assigned")

    # EXCHANGE
    first, second = bits
    placeholder = "__swap_outputs_placeholder__"
    if placeholder in body:
        fail("the netlist holds the placeholder name")
    body = token[first].sub(placeholder, body)
    body = token[second].sub(f"{first[0]}[{first[1]}]", body)
    body = body.replace(placeholder, f"{second[0]}[{second[1]}]")
    with open(args.out, "w") as copy:
        copy.write(head + body)
    print(f"swap_outputs: {args.out}: the drivers of {args.ports[0]} and {args.ports[1]} exchanged")


if __name__ == "__main__":
    main()
