#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import sys

WIRE_LAYERS = tuple("M%d" % number for number in range(2, 10))
KEYS = ("level", "def_units", "die_area", "instances", "fill", "decap", "tap", "spare", "block", "other",
        "layout_threads", "stage_threads", "router", "synthesis", "digest")
KEYS += tuple("wires_" + layer for layer in WIRE_LAYERS)

HEADER = """\
# Fingerprint of the final layout of {level}, written by flow/fingerprint.py (make record-fingerprints) from its
# final DEF.
# digest is the sha256 of one line "name master x y orient" for every component, written as in the DEF (escaped
# names, x and y of the placed origin in DEF database units, the orientation; an unplaced component has "- -" for x y
# and "UNPLACED" for orient), each line ending in a newline, the lines sorted by byte value. The placement status
# (PLACED, FIXED, COVER) and every other property of a component are not covered.
# Every component counts: fill, decaps, taps, spares, macros and partitions included.
# instances is their number, and it splits into exactly one of: spare (instance names spare_*, the islands' own
# tie cells included), fill (masters FILLER*), decap (masters DECAP*), tap (masters TAPCELL*), block (macros and
# partitions, every master without a standard-cell suffix _ASAP7_75t_<vt>) and other (the remaining standard cells).
# layout_threads, router and synthesis are the settings that make gave the build. stage_threads, present only where
# a metal-only stage rebuilt the level, is the thread count that make gave that stage.
# wires_LAYER is "sha256 count" for each routing layer from M2 to M9: the sha256 of the layer's lines, each ending in
# a newline and sorted by byte value, and their number. The lines come from the NETS, SPECIALNETS, PINS and FILLS
# sections, and from the VIAS and NONDEFAULTRULES definitions that they use. A line is made of the DEF's own names
# and numbers, single spaces apart, with a "*" coordinate replaced by the number that it repeats:
#   net NAME wire LAYER ( x y [ext] ) ( x y [ext] ), for every two consecutive points of a routing statement
#   net NAME rect LAYER ( x y ) ( dx1 dy1 dx2 dy2 ), a RECT and the point that it is relative to
#   net NAME virtual LAYER ( x y ) ( x y ), a VIRTUAL step and the point before it
#   net NAME point LAYER ( x y [ext] ), a statement of one point and nothing else
#   net NAME via VIA ( x y ) [orient], a via and the point that it is placed at
#   special NAME wire LAYER WIDTH ( x y [ext] ) ( x y [ext] ), special NAME point LAYER WIDTH ( x y [ext] ) and
#   special NAME via VIA ( x y ) [DO n BY m STEP dx dy], as for a regular net
#   special NAME rect LAYER ( x y ) ( x y ), special NAME polygon LAYER ( x y ) ..., and special NAME via VIA
#   ( x y ) [orient] for each point of a + VIA shape
#   pin NAME rect LAYER ( x y ) ( x y ), pin NAME polygon LAYER ( x y ) ... and pin NAME via VIA ( x y )
#   fill rect LAYER ( x y ) ( x y ), fill polygon LAYER ( x y ) ... and fill via VIA ( x y )
#   vias NAME and the tokens of its definition, for a via of the VIAS section that a shape uses
#   rule NAME LAYER LAYER and the rest of that clause, for a rule of the NONDEFAULTRULES section that a net uses
# Options follow, in this order. On a regular net: MASK n of the point, RECT or via, then TAPER, TAPERRULE r and
# STYLE n of its routing statement as written, then NONDEFAULTRULE r of the net. On a special net: MASK n of the
# point or via, SHIELD net, then SHAPE s, MASK n and STYLE n as written. On a pin: MASK n, SPACING s and
# DESIGNRULEWIDTH w as written, then the place and orientation of the shape's port, "( x y ) orient", or
# "- - UNPLACED". On a fill: MASK n and OPC as written.
# A via and the definition of a VIAS via count on one layer only, the routing layer right above the via's cut layer
# in the technology LEF's order. A via from M1 to M2 (cut V1) counts on M2, and one from M3 to M4 on M4. Shapes on
# every other layer count nowhere. The routing status (ROUTED, FIXED, COVER), the nets' pin lists and properties,
# the pins' direction and use, and the shapes of the technology LEF's own vias are not covered.
"""

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
TOKEN = re.compile(r"[()]|;|[^\s();]+")


class FingerprintError(Exception):
    pass


# DEF READING
def read_components(path):
    """Units, die area and the placement line of every component."""
    units = None
    die = None
    declared = None
    tokens = []
    complete = False
    try:
        with open(path) as handle:
            for line in handle:
                if declared is not None:
                    if line.lstrip().startswith("END COMPONENTS"):
                        complete = True
                        break
                    tokens.extend(TOKEN.findall(line))
                    continue
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = words[3]
                elif words[0] == "DIEAREA":
                    die = " ".join(re.findall(r"-?\d+", line))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise FingerprintError("%s can't be read: %s" % (path, error))
    if declared is None:
        raise FingerprintError("%s has no COMPONENTS section" % path)
    if not complete:
        raise FingerprintError("%s has no END COMPONENTS, so its COMPONENTS section is cut short" % path)
    if units is None or not die:
        raise FingerprintError("%s has no UNITS or DIEAREA ahead of its components" % path)

    components = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        name, master, x, y, orient = parse_component(statement, path)
        if name in components:
            raise FingerprintError("%s: component %s is given twice" % (path, name))
        components[name] = (master, x, y, orient)
        statement = []
    if statement:
        raise FingerprintError("%s: the last component has no closing semicolon" % path)
    if not components:
        raise FingerprintError("%s has an empty COMPONENTS section" % path)
    if len(components) != declared:
        raise FingerprintError("%s declares %d components and lists %d" % (path, declared, len(components)))
    return units, die, components


def parse_component(statement, path):
    if len(statement) < 3 or statement[0] != "-":
        raise FingerprintError("%s: not a component: %s" % (path, " ".join(statement[:6])))
    name, master = statement[1], statement[2]
    for index, token in enumerate(statement):
        if token != "+" or index + 1 >= len(statement):
            continue
        status = statement[index + 1]
        if status == "UNPLACED":
            return name, master, "-", "-", "UNPLACED"
        if status in ("PLACED", "FIXED", "COVER"):
            place = statement[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise FingerprintError("%s: component %s has no location after %s" % (path, name, status))
            return name, master, place[1], place[2], place[4]
    return name, master, "-", "-", "UNPLACED"


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("TAPCELL"):
        return "tap"
    if not STANDARD_CELL.search(master):
        return "block"
    return "other"


def listing_of(components):
    lines = sorted("%s %s %s %s %s\n" % ((name,) + place) for name, place in components.items())
    return "".join(lines).encode()


# TECHNOLOGY
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')
LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
LEF_SECTIONS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


class Technology:
    """Layer order and types, and the layers of every via, from the technology LEF and the DEF's VIAS."""

    def __init__(self):
        self.types = {}
        self.order = []
        self.via_layers = {}

    def counted_layer(self, cut):
        """The routing layer right above a cut layer."""
        for layer in self.order[self.order.index(cut) + 1:]:
            if self.types[layer] == "ROUTING":
                return layer
        return None

    def add_via(self, name, layers, source):
        known = [layer for layer in layers if layer in self.types]
        if len(known) != len(layers):
            raise FingerprintError("%s: via %s is on a layer that the technology LEF lacks: %s"
                                   % (source, name, " ".join(sorted(set(layers) - set(known)))))
        cuts = sorted(set(layer for layer in layers if self.types[layer] == "CUT"))
        metals = sorted(set(layer for layer in layers if self.types[layer] == "ROUTING"), key=self.order.index)
        if len(cuts) != 1 or len(metals) != 2:
            raise FingerprintError("%s: via %s has no single cut layer between two routing layers (%s)"
                                   % (source, name, " ".join(layers)))
        self.via_layers[name] = (metals[0], metals[1], self.counted_layer(cuts[0]))


def read_technology(path):
    try:
        with open(path) as handle:
            tokens = [token for token in LEF_TOKEN.findall(handle.read()) if not token.startswith("#")]
    except (OSError, UnicodeDecodeError) as error:
        raise FingerprintError("%s can't be read: %s" % (path, error))
    technology = Technology()
    vias = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and tokens[index + 1:index + 2] == ["LIBRARY"]:
            break
        if token in LEF_BLOCKS or token in LEF_SECTIONS:
            name = tokens[index + 1] if token in LEF_BLOCKS else token
            start = index + 2 if token in LEF_BLOCKS else index + 1
            end = start
            while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                raise FingerprintError("%s: %s %s has no END" % (path, token, name))
            body = tokens[start:end]
            if token == "LAYER":
                kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
                technology.types[name] = kind
                technology.order.append(name)
            elif token == "VIA":
                vias.append((name, body))
            index = end + 2
            continue
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        index += 1
    for name, body in vias:
        if "LAYERS" in body:
            at = body.index("LAYERS")
            layers = body[at + 1:at + 4]
        else:
            layers = [body[at + 1] for at, word in enumerate(body[:-1]) if word == "LAYER"]
        technology.add_via(name, layers, path)
    if "ROUTING" not in technology.types.values():
        raise FingerprintError("%s has no routing layer, so it is not a technology LEF" % path)
    return technology


# WIRES
ORIENTS = frozenset(("N", "S", "E", "W", "FN", "FS", "FE", "FW"))
NET_PROPERTIES = frozenset(("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY", "ORIGINAL",
                            "FIXEDBUMP", "PROPERTY", "SHIELDNET", "VOLTAGE"))
PIN_PROPERTIES = frozenset(("NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                            "USE", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                            "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA",
                            "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"))


class Statement:
    """The tokens of one DEF statement, read from the front."""

    def __init__(self, tokens, section, path):
        self.tokens = tokens
        self.at = 0
        self.section = section
        self.path = path

    def peek(self, offset=0):
        at = self.at + offset
        return self.tokens[at] if at < len(self.tokens) else None

    def take(self):
        if self.at >= len(self.tokens):
            self.fail("ends too soon")
        self.at += 1
        return self.tokens[self.at - 1]

    def expect(self, word):
        if self.take() != word:
            self.fail("has %s where %s belongs" % (self.tokens[self.at - 1], word))

    def point(self, previous=None):
        """( x y [ext] ) with a "*" taken from the previous point, as the text "( x y [ext] )" and (x, y)."""
        self.expect("(")
        values = []
        while self.peek() != ")":
            values.append(self.take())
        self.take()
        if len(values) not in (2, 3):
            self.fail("has a point of %d values" % len(values))
        for axis in (0, 1):
            if values[axis] == "*":
                if previous is None:
                    self.fail("has a * with no point before it")
                values[axis] = previous[axis]
        return "( %s )" % " ".join(values), (values[0], values[1])

    def points(self):
        shapes = []
        while self.peek() == "(":
            shapes.append(self.point()[0])
        return shapes

    def skip_option(self):
        while self.peek() is not None and self.peek() != "+":
            if self.take() == "(":
                while self.take() != ")":
                    pass

    def fail(self, message):
        shown = " ".join(self.tokens[:12])
        raise FingerprintError("%s: %s statement \"%s ...\" %s (token %d)"
                               % (self.path, self.section, shown, message, self.at))


class WireReader:
    """Per routing layer, the lines of every shape and via of a DEF's wiring sections."""

    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        self.via_definitions = {}
        self.rule_clauses = {}
        self.used_vias = set()
        self.used_rules = set()
        self.lines = {layer: [] for layer in WIRE_LAYERS}

    def add(self, layer, line):
        if layer not in self.technology.types:
            raise FingerprintError("%s: layer %s is not in the technology LEF (%s)" % (self.path, layer, line))
        if layer in self.lines:
            self.lines[layer].append(line)

    def via(self, name, statement):
        if name not in self.technology.via_layers:
            statement.fail("places via %s, which neither VIAS nor the technology LEF defines" % name)
        self.used_vias.add(name)
        return self.technology.via_layers[name]

    # VIAS and NONDEFAULTRULES
    def read_via_definition(self, statement):
        statement.expect("-")
        name = statement.take()
        body = statement.tokens[statement.at:]
        if "LAYERS" in body:
            at = body.index("LAYERS")
            layers = body[at + 1:at + 4]
        else:
            layers = [body[at + 1] for at, word in enumerate(body[:-1]) if word in ("RECT", "POLYGON")]
        self.technology.add_via(name, layers, self.path)
        self.via_definitions[name] = " ".join(body)

    def read_rule(self, statement):
        statement.expect("-")
        name = statement.take()
        clauses = []
        while statement.peek() is not None:
            statement.expect("+")
            start = statement.at
            statement.skip_option()
            words = statement.tokens[start:statement.at]
            if words[0] == "LAYER" and len(words) > 1:
                clauses.append((words[1], " ".join(words)))
        self.rule_clauses[name] = clauses

    # NETS
    def read_net(self, statement):
        statement.expect("-")
        name = statement.take()
        while statement.peek() is not None and statement.peek() != "+":
            if statement.take() == "(":
                while statement.take() != ")":
                    pass
        shapes = []
        rule = ""
        while statement.peek() is not None:
            statement.expect("+")
            key = statement.take()
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.read_regular_wiring(statement, shapes)
            elif key == "NONDEFAULTRULE":
                rule = statement.take()
                self.used_rules.add(rule)
            elif key in NET_PROPERTIES:
                statement.skip_option()
            else:
                statement.fail("has + %s, which is not read" % key)
        suffix = " NONDEFAULTRULE " + rule if rule else ""
        for layer, line in shapes:
            self.add(layer, "net %s %s%s" % (name, line, suffix))

    def read_regular_wiring(self, statement, shapes):
        while True:
            layer = statement.take()
            options = []
            while statement.peek() in ("TAPER", "TAPERRULE", "STYLE"):
                word = statement.take()
                options.append(word if word == "TAPER" else word + " " + statement.take())
            text, previous = statement.point()
            placed = False
            mask = []
            while True:
                word = statement.peek()
                if word is None or word in ("+", "NEW"):
                    break
                suffix = "".join(" " + option for option in mask + options)
                if word == "(":
                    point_text, point = statement.point(previous)
                    shapes.append((layer, "wire %s %s %s%s" % (layer, text, point_text, suffix)))
                    text, previous = point_text, point
                elif word == "MASK":
                    statement.take()
                    mask = ["MASK " + statement.take()]
                    continue
                elif word == "RECT":
                    statement.take()
                    statement.expect("(")
                    offsets = [statement.take() for _ in range(4)]
                    statement.expect(")")
                    shapes.append((layer, "rect %s ( %s %s ) ( %s )%s"
                                   % (layer, previous[0], previous[1], " ".join(offsets), suffix)))
                elif word == "VIRTUAL":
                    statement.take()
                    point_text, point = statement.point(previous)
                    shapes.append((layer, "virtual %s ( %s %s ) %s%s"
                                   % (layer, previous[0], previous[1], point_text, suffix)))
                    text, previous = point_text, point
                else:
                    via = statement.take()
                    orient = " " + statement.take() if statement.peek() in ORIENTS else ""
                    lower, upper, counted = self.via(via, statement)
                    if layer not in (lower, upper):
                        statement.fail("places via %s from layer %s" % (via, layer))
                    if counted:
                        shapes.append((counted, "via %s ( %s %s )%s%s"
                                       % (via, previous[0], previous[1], orient, suffix)))
                    layer = upper if layer == lower else lower
                    text = "( %s %s )" % previous
                placed = True
                mask = []
            if not placed:
                shapes.append((layer, "point %s %s%s" % (layer, text, "".join(" " + option for option in options))))
            if statement.peek() != "NEW":
                return
            statement.take()

    # SPECIALNETS
    def read_special_net(self, statement):
        statement.expect("-")
        name = statement.take()
        while statement.peek() is not None and statement.peek() != "+":
            if statement.take() == "(":
                while statement.take() != ")":
                    pass
        while statement.peek() is not None:
            statement.expect("+")
            key = statement.take()
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                status = ["SHIELD " + statement.take()] if key == "SHIELD" else []
                self.read_special_wiring(statement, name, status)
            elif key in ("RECT", "POLYGON", "VIA"):
                statement.at -= 1
                self.read_special_shape(statement, name, [])
            elif key in NET_PROPERTIES:
                statement.skip_option()
            else:
                statement.fail("has + %s, which is not read" % key)

    def take_plus_options(self, statement, words):
        options = []
        while statement.peek() == "+" and statement.peek(1) in words:
            statement.take()
            word = statement.take()
            options.append(word + " " + statement.take())
        return options

    def read_special_shape(self, statement, name, options):
        kind = statement.take()
        if kind == "VIA":
            via = statement.take()
            orient = " " + statement.take() if statement.peek() in ORIENTS else ""
            counted = self.via(via, statement)[2]
            suffix = "".join(" " + option for option in options)
            for text in statement.points():
                if counted:
                    self.add(counted, "special %s via %s %s%s%s" % (name, via, text, orient, suffix))
            return
        layer = statement.take()
        options = options + self.take_plus_options(statement, ("MASK",))
        shapes = statement.points()
        if (kind == "RECT" and len(shapes) != 2) or (kind == "POLYGON" and len(shapes) < 3):
            statement.fail("has a %s of %d points" % (kind, len(shapes)))
        self.add(layer, "special %s %s %s %s%s"
                 % (name, kind.lower(), layer, " ".join(shapes), "".join(" " + option for option in options)))

    def read_special_wiring(self, statement, name, status):
        while True:
            options = status + self.take_plus_options(statement, ("SHAPE", "MASK", "STYLE"))
            if statement.peek() == "+" and statement.peek(1) in ("RECT", "POLYGON", "VIA"):
                statement.take()
                self.read_special_shape(statement, name, options)
                return
            layer = statement.take()
            width = statement.take()
            options = options + self.take_plus_options(statement, ("SHAPE", "MASK", "STYLE"))
            text, previous = statement.point()
            placed = False
            mask = []
            while True:
                word = statement.peek()
                if word is None or word in ("+", "NEW"):
                    break
                suffix = "".join(" " + option for option in mask + options)
                if word == "(":
                    point_text, point = statement.point(previous)
                    self.add(layer, "special %s wire %s %s %s %s%s"
                             % (name, layer, width, text, point_text, suffix))
                    text, previous = point_text, point
                elif word == "MASK":
                    statement.take()
                    mask = ["MASK " + statement.take()]
                    continue
                else:
                    via = statement.take()
                    array = ""
                    if statement.peek() == "DO":
                        words = [statement.take() for _ in range(7)]
                        if (words[0], words[2], words[4]) != ("DO", "BY", "STEP"):
                            statement.fail("has a via array that is not DO n BY m STEP dx dy")
                        array = " " + " ".join(words)
                    lower, upper, counted = self.via(via, statement)
                    if layer not in (lower, upper):
                        statement.fail("places via %s from layer %s" % (via, layer))
                    if counted:
                        self.add(counted, "special %s via %s ( %s %s )%s%s"
                                 % (name, via, previous[0], previous[1], array, suffix))
                    layer = upper if layer == lower else lower
                    text = "( %s %s )" % previous
                placed = True
                mask = []
            if not placed:
                self.add(layer, "special %s point %s %s %s%s"
                         % (name, layer, width, text, "".join(" " + option for option in options)))
            if statement.peek() != "NEW":
                return
            statement.take()

    # PINS
    def read_pin(self, statement):
        statement.expect("-")
        name = statement.take()
        ports = [[[], "- - UNPLACED"]]
        while statement.peek() is not None:
            statement.expect("+")
            key = statement.take()
            port = ports[-1]
            if key == "PORT":
                if port[0] or port[1] != "- - UNPLACED":
                    ports.append([[], "- - UNPLACED"])
            elif key in ("LAYER", "POLYGON"):
                layer = statement.take()
                options = []
                while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    options.append(statement.take() + " " + statement.take())
                shapes = statement.points()
                if (key == "LAYER" and len(shapes) != 2) or (key == "POLYGON" and len(shapes) < 3):
                    statement.fail("has a pin shape of %d points" % len(shapes))
                kind = "rect" if key == "LAYER" else "polygon"
                port[0].append((layer, "%s %s %s%s" % (kind, layer, " ".join(shapes),
                                                       "".join(" " + option for option in options))))
            elif key == "VIA":
                via = statement.take()
                options = []
                if statement.peek() == "MASK":
                    options.append(statement.take() + " " + statement.take())
                text = statement.point()[0]
                counted = self.via(via, statement)[2]
                if counted:
                    port[0].append((counted, "via %s %s%s" % (via, text,
                                                              "".join(" " + option for option in options))))
            elif key in ("PLACED", "FIXED", "COVER"):
                text = statement.point()[0]
                port[1] = "%s %s" % (text, statement.take())
            elif key in PIN_PROPERTIES:
                statement.skip_option()
            else:
                statement.fail("has + %s, which is not read" % key)
        for shapes, place in ports:
            for layer, line in shapes:
                self.add(layer, "pin %s %s %s" % (name, line, place))

    # FILLS
    def read_fill(self, statement):
        statement.expect("-")
        kind = statement.take()
        if kind == "LAYER":
            layer = statement.take()
            options = []
            while statement.peek() == "+":
                statement.take()
                word = statement.take()
                options.append(word if word == "OPC" else word + " " + statement.take())
            suffix = "".join(" " + option for option in options)
            while statement.peek() is not None:
                shape = statement.take()
                if shape not in ("RECT", "POLYGON"):
                    statement.fail("has %s where RECT or POLYGON belongs" % shape)
                shapes = statement.points()
                self.add(layer, "fill %s %s %s%s" % (shape.lower(), layer, " ".join(shapes), suffix))
        elif kind == "VIA":
            via = statement.take()
            options = []
            while statement.peek() == "+":
                statement.take()
                word = statement.take()
                options.append(word if word == "OPC" else word + " " + statement.take())
            counted = self.via(via, statement)[2]
            for text in statement.points():
                if counted:
                    self.add(counted, "fill via %s %s%s" % (via, text, "".join(" " + option for option in options)))
            if statement.peek() is not None:
                statement.fail("has %s after its points" % statement.peek())
        else:
            statement.fail("is neither a LAYER nor a VIA fill")

    # FILE
    def read(self):
        readers = {"VIAS": self.read_via_definition, "NONDEFAULTRULES": self.read_rule, "PINS": self.read_pin,
                   "SPECIALNETS": self.read_special_net, "NETS": self.read_net, "FILLS": self.read_fill}
        found = {}
        section = None
        tokens = []
        try:
            with open(self.path) as handle:
                for line in handle:
                    if section is None:
                        words = line.split()
                        if words and words[0] in readers and len(words) > 1:
                            if words[0] in found:
                                raise FingerprintError("%s has two %s sections" % (self.path, words[0]))
                            section = words[0]
                            found[section] = [int(words[1]), 0]
                        elif words[:1] == ["END"] and words[1:2] == ["DESIGN"]:
                            break
                        continue
                    if not tokens:
                        words = line.split()
                        if words[:2] == ["END", section]:
                            section = None
                            continue
                    for token in TOKEN.findall(line):
                        if token != ";":
                            tokens.append(token)
                            continue
                        readers[section](Statement(tokens, section, self.path))
                        found[section][1] += 1
                        tokens = []
        except (OSError, UnicodeDecodeError, ValueError) as error:
            raise FingerprintError("%s can't be read: %s" % (self.path, error))
        if section is not None:
            raise FingerprintError("%s has no END %s, so it is cut short" % (self.path, section))
        for required in ("NETS", "SPECIALNETS"):
            if required not in found:
                raise FingerprintError("%s has no %s section" % (self.path, required))
        for name, (declared, listed) in found.items():
            if declared != listed:
                raise FingerprintError("%s declares %d %s and lists %d" % (self.path, declared, name, listed))

        for name in sorted(self.used_vias & set(self.via_definitions)):
            counted = self.technology.via_layers[name][2]
            if counted in self.lines:
                self.lines[counted].append("vias %s %s" % (name, self.via_definitions[name]))
        for name in sorted(self.used_rules):
            if name not in self.rule_clauses:
                raise FingerprintError("%s: nets use rule %s, which NONDEFAULTRULES lacks" % (self.path, name))
            for layer, clause in self.rule_clauses[name]:
                self.add(layer, "rule %s %s" % (name, clause))
        return self.lines


def wire_digests(path, technology):
    """Per routing layer, the sha256 of its sorted lines and their number."""
    digests = {}
    for layer, lines in WireReader(path, technology).read().items():
        lines.sort()
        data = "".join(line + "\n" for line in lines).encode()
        digests[layer] = "%s %d" % (hashlib.sha256(data).hexdigest(), len(lines))
    return digests


# FINGERPRINT FILES
def read_fingerprint(path):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                key, _, value = line.rstrip("\n").partition(" ")
                values[key] = value
    except (OSError, UnicodeDecodeError) as error:
        raise FingerprintError("%s can't be read: %s" % (path, error))
    if not values.get("digest"):
        raise FingerprintError("%s is not a fingerprint: it has no digest line" % path)
    return values


def read_listing(path, digest):
    """The listing's components by name, or None when it is missing or not the one that the digest covers."""
    try:
        with gzip.open(path, "rb") as handle:
            data = handle.read()
    except (OSError, EOFError):
        return None
    if hashlib.sha256(data).hexdigest() != digest:
        return None
    components = {}
    for line in data.decode().splitlines():
        name, _, place = line.partition(" ")
        components[name] = place
    return components


def write_atomically(path, data, compress=False):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    partial = path + ".partial"
    if compress:
        with open(partial, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0, filename="") as handle:
            handle.write(data)
    else:
        with open(partial, "w") as handle:
            handle.write(data)
    os.replace(partial, path)


# MODES
def write(args):
    settings = [("layout thread count", args.layout_threads), ("router version", args.router_version),
                ("synthesis version", args.synthesis_version)]
    if args.stage_threads is not None:
        settings.append(("metal-only stage thread count", args.stage_threads))
    for label, value in settings:
        if not value.strip():
            raise FingerprintError("%s: no %s was given" % (args.level, label))
    units, die, components = read_components(args.def_file)
    wires = wire_digests(args.def_file, read_technology(args.lef))
    counts = dict.fromkeys(("fill", "decap", "tap", "spare", "block", "other"), 0)
    for name, (master, _, _, _) in components.items():
        counts[kind_of(name, master)] += 1
    listing = listing_of(components)
    values = {
        "level": args.level,
        "def_units": units,
        "die_area": die,
        "instances": str(len(components)),
        "layout_threads": args.layout_threads.strip(),
        "router": " ".join(args.router_version.split()),
        "synthesis": " ".join(args.synthesis_version.split()),
        "digest": hashlib.sha256(listing).hexdigest(),
    }
    values.update((kind, str(count)) for kind, count in counts.items())
    values.update(("wires_" + layer, digest) for layer, digest in wires.items())
    if args.stage_threads is not None:
        values["stage_threads"] = args.stage_threads.strip()
    text = HEADER.format(level=args.level) + "".join("%s %s\n" % (key, values[key]) for key in KEYS if key in values)
    if args.listing:
        write_atomically(args.listing, listing, compress=True)
    write_atomically(args.out, text)
    print("fingerprint: %s %s instances, digest %s" % (args.level, values["instances"], values["digest"]))
    print("fingerprint: %s wires %s" % (args.level, ", ".join("%s %s" % (layer, wires[layer].split()[1])
                                                               for layer in WIRE_LAYERS)))


def compare(args):
    if not os.path.isfile(args.committed):
        raise FingerprintError("no committed fingerprint %s (record-fingerprints writes it from the release run)"
                               % args.committed)
    committed = read_fingerprint(args.committed)
    built = read_fingerprint(args.built)
    level = built.get("level", "?")
    differences = []
    keys = list(KEYS) + sorted((set(committed) | set(built)) - set(KEYS))
    for key in keys:
        if committed.get(key) != built.get(key):
            differences.append("  %-15s committed %s, built %s"
                               % (key, committed.get(key, "(none)"), built.get(key, "(none)")))
    if not differences:
        print("fingerprint: %s equals %s (%s instances, digest %s)"
              % (level, args.committed, built["instances"], built["digest"]))
        return 0

    print("fingerprint: %s differs from %s" % (level, args.committed))
    print("\n".join(differences))
    layers = [layer for layer in WIRE_LAYERS if committed.get("wires_" + layer) != built.get("wires_" + layer)]
    if layers:
        print("  wires differ on %s" % " ".join(layers))
    if not any(key.startswith("wires_") for key in committed):
        print("  the committed file has no wire digests, so it was recorded before they were added")
    if committed["digest"] != built["digest"]:
        print(instance_differences(args, committed["digest"], built["digest"]))
    print("fingerprint: %s FAIL, the rebuilt layout is not the committed one" % level)
    return 1


def instance_differences(args, committed_digest, built_digest):
    old = read_listing(args.committed_listing, committed_digest) if args.committed_listing else None
    new = read_listing(args.built_listing, built_digest) if args.built_listing else None
    if old is None or new is None:
        source = args.committed_listing if old is None else args.built_listing
        return "  no instance listing with the %s digest at %s, so the instances are not compared" % (
            "committed" if old is None else "built", source)
    removed = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    changed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    lines = ["  instances: %d only in the committed layout, %d only in the built one, %d placed differently"
             % (len(removed), len(added), len(changed))]
    shown = args.show
    for name in changed[:shown]:
        lines.append("    changed %s: committed %s, built %s" % (name, old[name], new[name]))
    for name in removed[:shown]:
        lines.append("    committed only %s %s" % (name, old[name]))
    for name in added[:shown]:
        lines.append("    built only %s %s" % (name, new[name]))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="fingerprint of a level's final layout, and its comparison")
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write", help="write the fingerprint of a final DEF")
    writer.add_argument("--level", required=True)
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--layout-threads", required=True)
    writer.add_argument("--router-version", required=True)
    writer.add_argument("--synthesis-version", required=True)
    writer.add_argument("--stage-threads", help="thread count of the metal-only stage that rebuilt the level")
    writer.add_argument("--lef", required=True, help="technology LEF, for the layers and vias")
    writer.add_argument("--out", required=True)
    writer.add_argument("--listing", help="gzip file for the sorted lines that the digest covers")
    checker = modes.add_parser("compare", help="compare a built fingerprint with the committed one")
    checker.add_argument("--built", required=True)
    checker.add_argument("--committed", required=True)
    checker.add_argument("--built-listing")
    checker.add_argument("--committed-listing")
    checker.add_argument("--show", type=int, default=5, help="instances listed for each kind of difference")
    args = parser.parse_args()
    try:
        if args.mode == "write":
            write(args)
            return 0
        return compare(args)
    except FingerprintError as error:
        print("fingerprint: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
