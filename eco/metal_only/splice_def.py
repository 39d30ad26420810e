#!/usr/bin/env python3
import argparse
import re
import sys

SECTION_START = re.compile(r"^(VIAS|COMPONENTS|SPECIALNETS|NETS) (\d+) ;$")
WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NET_PROPERTIES = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1, "ORIGINAL": 1,
                  "XTALK": 1, "FREQUENCY": 1, "SHIELDNET": 1, "FIXEDBUMP": 0, "PROPERTY": 2}


class SpliceError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise SpliceError("%s can't be read: %s" % (path, error))


# TECHNOLOGY LEF
class Technology:
    def __init__(self, path):
        self.layer_order = {}
        self.layer_types = {}
        self.via_layers = {}
        block = None
        for line in read_lines(path):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is not None:
                if words == ["END", block[1]]:
                    block = None
                elif block[0] == "LAYER" and words[0] == "TYPE":
                    self.layer_types[block[1]] = words[1]
                elif block[0] == "VIA" and words[0] == "LAYER":
                    self.via_layers[block[1]].add(words[1])
                continue
            if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block = (words[0], words[1])
                if words[0] == "LAYER":
                    self.layer_order[words[1]] = len(self.layer_order)
                elif words[0] == "VIA":
                    self.via_layers[words[1]] = set()
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                block = (words[0], words[0])
        if block is not None:
            raise SpliceError("%s ends inside %s %s" % (path, block[0], block[1]))
        if not self.layer_order or not self.via_layers:
            raise SpliceError("%s defines no layers or no vias" % path)

    def metal(self, name):
        return self.layer_types.get(name) == "ROUTING"

    def level(self, name):
        if name not in self.layer_order:
            raise SpliceError("layer %s is not in the technology LEF" % name)
        return self.layer_order[name]

    def via_stack(self, layers):
        """Bottom metal, cut and top metal of a via's layers."""
        metals = sorted((name for name in layers if self.metal(name)), key=self.level)
        cuts = [name for name in layers if self.layer_types.get(name) == "CUT"]
        if len(metals) != 2 or len(cuts) != 1:
            raise SpliceError("a via on layers %s is not one cut between two metals" % " ".join(sorted(layers)))
        return metals[0], cuts[0], metals[1]


# DEF SECTIONS
class Entry:
    def __init__(self, name, first, last, tokens):
        self.name = name
        self.first = first
        self.last = last
        self.tokens = tokens

    def text(self):
        return " ".join(self.tokens)


class Section:
    def __init__(self, name, start, end, declared, entries):
        self.name = name
        self.start = start
        self.end = end
        self.declared = declared
        self.entries = entries


class Design:
    def __init__(self, path, lines=None):
        self.path = path
        self.lines = read_lines(path) if lines is None else lines
        self.units = None
        self.sections = {}
        index = 0
        while index < len(self.lines):
            line = self.lines[index].strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                words = line.split()
                if len(words) < 4 or not words[3].isdigit():
                    raise SpliceError("%s line %d: unparsed units: %s" % (path, index + 1, line))
                self.units = int(words[3])
            match = SECTION_START.match(line)
            if match:
                section = self.read_section(match.group(1), index, int(match.group(2)))
                if section.name in self.sections:
                    raise SpliceError("%s has two %s sections" % (path, section.name))
                self.sections[section.name] = section
                index = section.end
            index += 1
        if self.units is None:
            raise SpliceError("%s has no UNITS DISTANCE MICRONS" % path)
        for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
            if name not in self.sections:
                raise SpliceError("%s has no %s section" % (self.path, name))

    def read_section(self, name, start, declared):
        entries = {}
        entry = None
        index = start + 1
        while index < len(self.lines):
            line = self.lines[index]
            words = line.split()
            if entry is None and words == ["END", name]:
                break
            if not words:
                index += 1
                continue
            if entry is None:
                if words[0] != "-" or len(words) < 2:
                    raise SpliceError("%s line %d: unparsed line in %s: %s" % (self.path, index + 1, name, line.strip()))
                entry = Entry(words[1], index, None, [])
            elif words[0] == "-":
                raise SpliceError("%s line %d: %s begins before %s ends" % (self.path, index + 1, words[1], entry.name))
            entry.tokens.extend(words)
            if words[-1] == ";":
                entry.last = index
                if entry.name in entries:
                    raise SpliceError("%s line %d: %s %s is given twice" % (self.path, index + 1, name, entry.name))
                entries[entry.name] = entry
                entry = None
            index += 1
        if index >= len(self.lines) or entry is not None:
            raise SpliceError("%s: the %s section has no end" % (self.path, name))
        if len(entries) != declared:
            raise SpliceError("%s declares %d %s and lists %d" % (self.path, declared, name, len(entries)))
        return Section(name, start, index, declared, entries)

    def entries(self, name):
        return self.sections[name].entries if name in self.sections else {}

    def via_layers(self, technology):
        """Layers of every via that this DEF defines, and of the technology's own."""
        layers = {name: set(shapes) for name, shapes in technology.via_layers.items()}
        for name, entry in self.entries("VIAS").items():
            tokens = entry.tokens
            found = set()
            for index, token in enumerate(tokens):
                if token == "LAYERS" and tokens[index - 1] == "+":
                    found.update(tokens[index + 1:index + 4])
                elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                    found.add(tokens[index + 1])
            if not found:
                raise SpliceError("%s: via %s names no layers" % (self.path, name))
            layers[name] = found
        return layers


# NET WIRING
class Wiring:
    def __init__(self):
        self.connections = ()
        self.wires = []
        self.rects = []
        self.vias = []
        self.length = 0


def parse_net(entry, path, technology, via_layers):
    try:
        return parse_net_tokens(entry, path, technology, via_layers)
    except (IndexError, ValueError):
        raise SpliceError("%s: net %s: unparsed wiring" % (path, entry.name))


def parse_net_tokens(entry, path, technology, via_layers):
    tokens = entry.tokens
    wiring = Wiring()
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    wiring.connections = tuple(sorted(connections))
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise SpliceError("%s: net %s: unparsed token %s" % (path, entry.name, tokens[index]))
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ";"
        if keyword in WIRING_KEYWORDS:
            index = parse_statements(tokens, index + 2, wiring, entry.name, path, technology, via_layers)
        elif keyword in NET_PROPERTIES:
            index += 2 + NET_PROPERTIES[keyword]
        else:
            raise SpliceError("%s: net %s: unparsed property %s" % (path, entry.name, keyword))
    if index >= len(tokens):
        raise SpliceError("%s: net %s: a property runs past the end" % (path, entry.name))
    return wiring


def parse_statements(tokens, index, wiring, name, path, technology, via_layers):
    """Reads routing statements up to the next property and returns the index after them."""
    def fault(text):
        raise SpliceError("%s: net %s: %s" % (path, name, text))

    def number(token, last):
        if token == "*":
            if last is None:
                fault("a * with no point before it")
            return last
        try:
            return int(token)
        except ValueError:
            fault("%s is not a coordinate" % token)

    while True:
        layer = tokens[index]
        if not technology.metal(layer):
            fault("%s is not a routing layer" % layer)
        index += 1
        point = None
        while tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    fault("a point of %d values" % len(values))
                new_point = (number(values[0], point and point[0]), number(values[1], point and point[1]))
                if point is not None and new_point != point:
                    wiring.wires.append((layer, point, new_point))
                    wiring.length += abs(new_point[0] - point[0]) + abs(new_point[1] - point[1])
                point = new_point
                index = end + 1
            elif token == "RECT":
                if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fault("a RECT that is not ( dx1 dy1 dx2 dy2 ) after a point")
                wiring.rects.append((layer, point, tuple(int(value) for value in tokens[index + 2:index + 6])))
                index += 7
            elif token == "VIRTUAL":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    fault("a VIRTUAL without its point")
                point = (number(tokens[index + 2], point and point[0]), number(tokens[index + 3], point and point[1]))
                index += 5
            elif token in via_layers:
                if point is None:
                    fault("via %s has no point" % token)
                bottom, cut, top = technology.via_stack(via_layers[token])
                if layer not in (bottom, top):
                    fault("via %s is on %s" % (token, layer))
                wiring.vias.append((token, point, bottom, cut, top))
                layer = top if layer == bottom else bottom
                index += 1
                if tokens[index] in ORIENTATIONS:
                    index += 1
            else:
                fault("unparsed token %s" % token)
        if tokens[index] != "NEW":
            return index
        index += 1


def layers_used(wiring, technology):
    layers = {layer for layer, _, _ in wiring.wires} | {layer for layer, _, _ in wiring.rects}
    for _, _, bottom, cut, top in wiring.vias:
        layers.update((bottom, cut, top))
    return sorted(layers, key=technology.level)


# SPLICE
def read_net_list(path):
    names = []
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) > 1:
            raise SpliceError("%s line %d holds more than one name: %s" % (path, number, line.strip()))
        names.append(words[0])
    if not names:
        raise SpliceError("%s names no net" % path)
    if len(set(names)) != len(names):
        raise SpliceError("%s names a net twice" % path)
    return names


def splice(patched, routed, names, technology):
    patched_nets = patched.entries("NETS")
    routed_nets = routed.entries("NETS")
    missing = [name for name in names if name not in patched_nets or name not in routed_nets]
    if missing:
        raise SpliceError("listed nets missing from the patched or the routed DEF: %s" % ", ".join(missing))

    # Changed nets keep their pins, and bring the VIAS definitions that their new wiring uses.
    routed_vias = routed.via_layers(technology)
    patched_via_entries = patched.entries("VIAS")
    added_vias = {}
    for name in names:
        wiring = parse_net(routed_nets[name], routed.path, technology, routed_vias)
        if wiring.connections != parse_net(patched_nets[name], patched.path, technology, routed_vias).connections:
            raise SpliceError("net %s has other pins in %s than in %s" % (name, routed.path, patched.path))
        for via in {via for via, _, _, _, _ in wiring.vias} - set(technology.via_layers):
            definition = routed.entries("VIAS")[via]
            if via in patched_via_entries:
                if patched_via_entries[via].text() != definition.text():
                    raise SpliceError("via %s is defined otherwise in %s than in %s" % (via, routed.path, patched.path))
            else:
                added_vias[via] = definition

    replaced = {}
    for name in names:
        entry = patched_nets[name]
        routed_entry = routed_nets[name]
        replaced[entry.first] = (entry.last, routed.lines[routed_entry.first:routed_entry.last + 1])
    vias = patched.sections.get("VIAS")
    if added_vias and vias is None:
        raise SpliceError("%s has no VIAS section for %s" % (patched.path, ", ".join(sorted(added_vias))))
    new_via_lines = []
    for via in sorted(added_vias):
        entry = added_vias[via]
        new_via_lines.extend(routed.lines[entry.first:entry.last + 1])

    lines = []
    index = 0
    while index < len(patched.lines):
        if index in replaced:
            last, new_lines = replaced[index]
            lines.extend(new_lines)
            index = last + 1
            continue
        line = patched.lines[index]
        if new_via_lines and index == vias.start:
            line = "VIAS %d ;" % (vias.declared + len(added_vias))
        elif new_via_lines and index == vias.end:
            lines.extend(new_via_lines)
        lines.append(line)
        index += 1
    return lines, sorted(added_vias)


# CHECKS
def section_changes(final, start, section):
    final_entries = final.entries(section)
    start_entries = start.entries(section)
    names = set(final_entries) | set(start_entries)
    return sorted(name for name in names if name not in final_entries or name not in start_entries
                  or final_entries[name].text() != start_entries[name].text())


def is_clock(entry):
    tokens = entry.tokens
    return any(tokens[index:index + 3] == ["+", "USE", "CLOCK"] for index in range(len(tokens)))


def check(final, start, names, technology, layer_range):
    faults = []
    listed = set(names)

    # nets outside the list, clock nets first
    changed = [name for name in section_changes(final, start, "NETS") if name not in listed]
    if changed:
        final_nets = final.entries("NETS")
        start_nets = start.entries("NETS")

        def clock(name):
            return any(is_clock(nets[name]) for nets in (final_nets, start_nets) if name in nets)
        clocks = [name for name in changed if clock(name)]
        others = [name for name in changed if not clock(name)]
        faults.append("%d nets outside the list differ from the start (%d clock nets): %s"
                      % (len(changed), len(clocks), ", ".join(clocks + others)))

    for section in ("SPECIALNETS", "COMPONENTS"):
        differing = section_changes(final, start, section)
        if differing or final.sections[section].declared != start.sections[section].declared:
            shown = ", ".join(differing[:20]) + (" and %d more" % (len(differing) - 20) if len(differing) > 20 else "")
            faults.append("%s differs from the start in %d entries: %s" % (section, len(differing), shown))

    # layers of the changed nets' wiring
    lowest, highest = (technology.level(layer) for layer in layer_range)
    via_layers = final.via_layers(technology)
    final_nets = final.entries("NETS")
    wirings = {}
    for name in names:
        wiring = parse_net(final_nets[name], final.path, technology, via_layers)
        wirings[name] = wiring
        outside = {layer for layer, _, _ in wiring.wires + wiring.rects
                   if not lowest <= technology.level(layer) <= highest}
        # A via from the metal below the range is the landing on a cell's pin.
        for _, _, _, cut, top in wiring.vias:
            if not lowest <= technology.level(top) <= highest:
                outside.update((cut, top))
        if outside:
            faults.append("net %s has wiring on %s, outside %s-%s"
                          % (name, " ".join(sorted(outside, key=technology.level)), *layer_range))
    return faults, wirings


# Lengths are the sums of the routing segments' centre lines, without vias and patches.
def write_report(path, names, wirings, start, technology, units):
    start_nets = start.entries("NETS")
    via_layers = start.via_layers(technology)
    rows = []
    total = 0
    total_start = 0
    for name in names:
        wiring = wirings[name]
        if name in start_nets:
            start_length = parse_net(start_nets[name], start.path, technology, via_layers).length
            total_start += start_length
            start_text = "%.3f" % (start_length / units)
        else:
            start_text = "-"
        total += wiring.length
        rows.append((name, str(len(wiring.connections)), " ".join(layers_used(wiring, technology)) or "-",
                     "%.3f" % (wiring.length / units), start_text))
    rows.append(("total", "", "", "%.3f" % (total / units), "%.3f" % (total_start / units)))
    heading = ("net", "pins", "layers", "length_um", "start_um")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    with open(path, "w") as handle:
        for row in [heading] + rows:
            handle.write("  ".join(cell.ljust(width) if column in (0, 2) else cell.rjust(width)
                                   for column, (cell, width) in enumerate(zip(row, widths))).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Splice the changed nets' new wiring into a patched DEF.")
    parser.add_argument("--patched", required=True, help="the patched DEF, changed nets without wires")
    parser.add_argument("--routed", required=True, help="the DEF in which the changed nets were routed")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--start", required=True, help="the released final DEF that the change starts from")
    parser.add_argument("--lef", required=True, help="the technology LEF")
    parser.add_argument("--layers", required=True, help="routing layers of the changed nets, such as M2-M7")
    parser.add_argument("--out", required=True, help="the final DEF")
    parser.add_argument("--report", required=True, help="layers and length of each changed net")
    args = parser.parse_args()

    try:
        layer_range = args.layers.split("-")
        if len(layer_range) != 2:
            raise SpliceError("--layers %s is not BOTTOM-TOP" % args.layers)
        technology = Technology(args.lef)
        names = read_net_list(args.changed)
        patched = Design(args.patched)
        routed = Design(args.routed)
        start = Design(args.start)
        lines, added_vias = splice(patched, routed, names, technology)
        final = Design(args.out, lines)
        faults, wirings = check(final, start, names, technology, layer_range)
        write_report(args.report, names, wirings, start, technology, final.units)
    except SpliceError as error:
        print("splice_def: FAIL %s" % error, file=sys.stderr)
        return 1
    if faults:
        for fault in faults:
            print("splice_def: FAIL %s" % fault, file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("splice_def: %d nets spliced, %d vias added; other nets, SPECIALNETS and COMPONENTS as in %s"
          % (len(names), len(added_vias), args.start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
