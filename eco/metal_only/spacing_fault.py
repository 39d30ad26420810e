#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice_def import Design, SpliceError, Technology, parse_net, read_lines, read_net_list  # noqa: E402


# LAYER WIDTHS AND SPACINGS
def lef_layer_rules(path):
    rules = {}
    block = None
    for line in read_lines(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block = (words[0], words[1])
                if words[0] == "LAYER":
                    rules[words[1]] = {}
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                block = (words[0], words[0])
        elif words == ["END", block[1]]:
            block = None
        elif block[0] == "LAYER" and words[0] in ("WIDTH", "SPACING") and len(words) == 3:
            rules[block[1]].setdefault(words[0], float(words[1]))
    return rules


def clock_rules(design):
    """Width and spacing of each non-default rule on each layer, in database units."""
    rules = {}
    name = None
    in_section = False
    for line in design.lines:
        words = line.split()
        if words[:1] == ["NONDEFAULTRULES"]:
            in_section = True
        elif words[:2] == ["END", "NONDEFAULTRULES"]:
            break
        elif in_section and words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif in_section and name and words[:2] == ["+", "LAYER"]:
            values = dict(zip(words[3::2], words[4::2]))
            rules[name][words[2]] = (int(values["WIDTH"]), int(values["SPACING"]))
    return rules


def net_rule(entry):
    tokens = entry.tokens
    for index in range(len(tokens) - 2):
        if tokens[index:index + 2] == ["+", "NONDEFAULTRULE"]:
            return tokens[index + 2]
    return None


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one changed net's wire inside a clock rule's spacing.")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--lef", required=True, help="the technology LEF")
    parser.add_argument("--layer", required=True, help="layer of the laid wire, such as M4")
    parser.add_argument("--out", required=True, help="the DEF with the fault")
    args = parser.parse_args()

    try:
        technology = Technology(args.lef)
        layer_rules = lef_layer_rules(args.lef)
        design = Design(args.def_path)
        rules = clock_rules(design)
        via_layers = design.via_layers(technology)
        nets = design.entries("NETS")
        units = design.units

        # The longest clock wire on the layer, and the changed net with wiring nearest to it
        longest = None
        for name, entry in nets.items():
            rule = net_rule(entry)
            if rule is None or rule not in rules or args.layer not in rules[rule]:
                continue
            for layer, start, end in parse_net(entry, design.path, technology, via_layers).wires:
                length = abs(end[0] - start[0]) + abs(end[1] - start[1])
                if layer == args.layer and (longest is None or length > longest[0]):
                    longest = (length, name, start, end, rules[rule][layer])
        if longest is None:
            raise SpliceError("no clock wire with a rule on %s" % args.layer)
        length, clock, start, end, (clock_width, clock_spacing) = longest

        changed = [name for name in read_net_list(args.changed)
                   if parse_net(nets[name], design.path, technology, via_layers).wires]
        if not changed:
            raise SpliceError("no changed net has wiring")
        victim = changed[0]

        # A wire of the layer's own width, one deck spacing beside the clock wire and along its middle micron
        width = round(layer_rules[args.layer]["WIDTH"] * units)
        spacing = round(layer_rules[args.layer]["SPACING"] * units)
        offset = clock_width // 2 + spacing + width // 2
        run = min(length // 2, units) // 2
        if start[1] == end[1]:
            middle = (start[0] + end[0]) // 2
            points = ((middle - run, start[1] + offset), (middle + run, start[1] + offset))
        else:
            middle = (start[1] + end[1]) // 2
            points = ((start[0] + offset, middle - run), (start[0] + offset, middle + run))
        added = "NEW %s ( %d %d ) ( %d %d )" % (args.layer, points[0][0], points[0][1], points[1][0], points[1][1])

        entry = nets[victim]
        lines = list(design.lines)
        last = lines[entry.last]
        if not re.search(r";\s*$", last):
            raise SpliceError("net %s does not end on its last line" % victim)
        lines[entry.last] = re.sub(r"\s*;\s*$", "", last) + "\n      " + added + " ;"
    except (SpliceError, KeyError, ValueError) as error:
        print("spacing_fault: FAIL %s" % error, file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("spacing_fault: net %s gains %s, %.3f um beside clock net %s (rule spacing %.3f um)"
          % (victim, added, spacing / units, clock, clock_spacing / units))
    return 0


if __name__ == "__main__":
    sys.exit(main())
