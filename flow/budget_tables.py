#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys
import textwrap

CORNERS = ("SS", "FF")
LEVELS = ("cluster_tile", "cluster_merger", "supercluster_builder")
PARTITIONS = ("cluster_tile", "cluster_merger")
# instance of each level as the flat run names it, "top" being the top's own registers
INSTANCES = (("cluster_tile", "u_tile_0"), ("cluster_tile", "u_tile_1"), ("cluster_tile", "u_tile_2"),
             ("cluster_tile", "u_tile_3"), ("cluster_merger", "u_merger"), ("supercluster_builder", "top"))
LEVEL_OF = {instance: level for level, instance in INSTANCES}

CLOCK_COLUMNS = ("corner", "level", "insertion_min_ps", "insertion_max_ps", "sink_spread_ps", "target_ps",
                 "target_spread_ps")
BOUND_COLUMNS = ("class", "mode", "from", "to", "max_ps", "min_ps")
SHARE_TEXT_COLUMNS = ("class", "mode", "instance", "sender", "receiver")
SHARE_NUMBER_COLUMNS = ("pins", "share_min_ps", "share_max_ps", "setup_slack_ps", "hold_slack_ps")

# SDC commands that set nothing at a port that these tables show
SDC_OTHER_COMMANDS = ("set_clock_uncertainty", "set_propagated_clock", "set_max_transition", "set_case_analysis",
                      "set_timing_derate", "set_driving_cell", "set_load", "source")

DEFINITIONS = {
    "units": "Every time is in ps.",
    "insertion_min_ps, insertion_max_ps": "The stated own insertion of a partition from its clock pin.",
    "insertion_from_clock_pin_ps": "The measured own insertion of a partition at SS: its mean clock arrival over its "
                                   "sinks from its clock pin, in the session that writes its routed SS timing view "
                                   "(extracted wires, propagated clock). It is not measured at FF (null), nor at the "
                                   "top's own registers.",
    "sink_spread_ps": "The stated largest distance of a sink from the level's mean clock arrival.",
    "target_ps, target_spread_ps": "The stated target for every mean clock arrival from the root, and the largest "
                                   "distance of a mean from it.",
    "mean_arrival_ps": "The measured mean late clock arrival from the root over the instance's flip-flop and SRAM "
                       "clock pins, derates included.",
    "distance_from_target_ps": "mean_arrival_ps less target_ps.",
    "sink_skew_ps": "The measured latest less earliest sink arrival of the instance. It is at least the largest "
                    "distance of a sink from the mean and at most twice it.",
    "port_budgets": "The input delay of an input and the output delay of an output, against the reference that the "
                    "SDC names, as the SDC applies its lines (a later line overrides an earlier one for the same "
                    "ports and the same bound, -max or -min). Clock ports carry no budget.",
    "shares": "The top's own delay on a path plus the sending side's mean clock arrival less the receiving side's, "
              "per path class, mode and instance. max_ps bounds share_max_ps at SS, min_ps bounds share_min_ps at "
              "SS and FF, and null is no bound or no measurement.",
}

problems = []


def problem(path, line, text):
    problems.append("%s:%s: %s" % (path, line, text) if line else "%s: %s" % (path, text))


def number(text):
    """An int or float from a figure, None for a dash; ValueError otherwise."""
    if text == "-":
        return None
    value = float(text)
    if value != value or value in (float("inf"), float("-inf")):
        raise ValueError(text)
    if re.fullmatch(r"[+-]?\d+", text):
        return int(text)
    # a share rounded to -0.0 is shown as 0.0
    return value if value else 0.0


# SOURCES
sources = []


def read_source(path, role):
    """Numbered lines of a source, or None after a problem."""
    if not os.path.isfile(path):
        problem(path, 0, "missing (%s)" % role)
        return None
    with open(path, "rb") as handle:
        data = handle.read()
    sources.append({"role": role, "path": path, "bytes": len(data), "sha256": hashlib.sha256(data).hexdigest()})
    try:
        text = data.decode("utf-8")
    except UnicodeDecodeError as error:
        problem(path, 0, "not UTF-8 text (%s)" % error)
        return None
    lines = list(enumerate(text.splitlines(), 1))
    if not any(line.strip() and not line.lstrip().startswith("#") for _, line in lines):
        problem(path, 0, "empty (%s)" % role)
        return None
    return lines


def read_tsv(path, role, required):
    """Header and rows of a tab-separated table, each row as (line number, {column: text})."""
    lines = read_source(path, role)
    if lines is None:
        return None, []
    header = None
    rows = []
    for line_number, line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            missing = [column for column in required if column not in header]
            if missing or len(set(header)) != len(header):
                problem(path, line_number, "header lacks %s or repeats a column" % " ".join(missing))
                return None, []
            continue
        if len(fields) != len(header):
            problem(path, line_number, "%d fields where the header has %d" % (len(fields), len(header)))
            continue
        rows.append((line_number, dict(zip(header, fields))))
    if not rows:
        problem(path, 0, "has a header and no rows")
    return header, rows


def numbers_of(path, line, row, columns):
    """The columns of a row as figures, or None after a problem."""
    values = {}
    for column in columns:
        try:
            values[column] = number(row[column])
        except ValueError:
            problem(path, line, "%s is not a figure or a dash: %r" % (column, row[column]))
            return None
    return values


# CLOCK LATENCY BUDGETS
def read_clock_budgets(path):
    _, rows = read_tsv(path, "stated clock latency budgets", CLOCK_COLUMNS)
    stated = {}
    for line, row in rows:
        key = (row["corner"], row["level"])
        if row["corner"] not in CORNERS:
            problem(path, line, "corner %s is not one of %s" % (row["corner"], " ".join(CORNERS)))
            continue
        if row["level"] not in LEVELS:
            problem(path, line, "level %s is not one of %s" % (row["level"], " ".join(LEVELS)))
            continue
        if key in stated:
            problem(path, line, "a second row for %s %s" % key)
            continue
        values = numbers_of(path, line, row, CLOCK_COLUMNS[2:])
        if values is None:
            continue
        if values["target_ps"] is None or values["sink_spread_ps"] is None or values["target_spread_ps"] is None:
            problem(path, line, "the target and both spreads need a figure")
            continue
        stated[key] = values
    if rows:
        for corner in CORNERS:
            for level in LEVELS:
                if (corner, level) not in stated:
                    problem(path, 0, "no row for %s %s" % (corner, level))
    return stated


# FLAT TIMING FIGURES
def read_flat_timing(path, corner, modes):
    lines = read_source(path, "measured clock figures at %s" % corner)
    figures = {}
    if lines is None:
        return figures
    pattern = re.compile(r"(%s)_(%s)_(\w+)" % (corner, "|".join(modes)))
    for line, text in lines:
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        words = text.split()
        match = pattern.fullmatch(words[0]) if len(words) == 2 else None
        try:
            value = number(words[1]) if match else None
        except ValueError:
            match = None
        if not match or value is None:
            problem(path, line, "not a %s figure of mode %s: %r" % (corner, " or ".join(modes), text))
            continue
        key = (match.group(2), match.group(3))
        if key in figures:
            problem(path, line, "a second figure %s" % words[0])
            continue
        figures[key] = value
    for mode in modes:
        for _, instance in INSTANCES:
            for prefix in ("insertion_mean_", "skew_"):
                if (mode, prefix + instance) not in figures:
                    problem(path, 0, "no figure %s_%s_%s%s" % (corner, mode, prefix, instance))
    return figures


def read_own_insertion(path, level):
    """A partition's own mean insertion at SS, one figure in a file of one line."""
    lines = read_source(path, "own insertion of %s at SS" % level)
    if lines is None:
        return None
    figures = [(line, text.strip()) for line, text in lines if text.strip()]
    try:
        value = number(figures[0][1]) if len(figures) == 1 else None
    except ValueError:
        value = None
    if value is None or value <= 0:
        problem(path, figures[0][0] if figures else 0, "not one positive figure in ps: %r"
                % " ".join(text for _, text in figures))
        return None
    return value


# PORTS
def read_ports(path, level):
    """The level's ports in their order, as (name, direction, is_bus)."""
    lines = read_source(path, "ports of %s" % level)
    ports = []
    if lines is None:
        return ports
    header = None
    declaration = re.compile(r"(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?")
    for line, text in lines:
        stripped = text.split("//")[0].strip()
        if header is None:
            if re.match(r"module\s+%s\b" % level, stripped):
                header = line
            continue
        if stripped in ("", "(") or stripped.startswith("import "):
            continue
        if stripped.startswith(");"):
            break
        match = declaration.fullmatch(stripped)
        if not match:
            problem(path, line, "not a port declaration: %r" % stripped)
            continue
        ports.append((match.group(3), match.group(1), match.group(2) is not None))
    else:
        problem(path, header or 0, "no complete port list of module %s" % level)
    return ports


# PARTITION SDC
def tcl_words(text):
    """Words of one Tcl command, braces and brackets kept; ValueError where they don't balance."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(text) and (depth or not text[index].isspace()):
            character = text[index]
            if character == "\\":
                index += 1
            elif character in "{[":
                depth += 1
            elif character in "}]":
                depth -= 1
                if depth < 0:
                    raise ValueError("unbalanced %s" % character)
            index += 1
        if depth:
            raise ValueError("unbalanced braces or brackets")
        words.append(text[start:index])
    return words


def port_matches(pattern, port):
    name, _, is_bus = port
    return fnmatch.fnmatchcase(name, pattern) or (is_bus and fnmatch.fnmatchcase(name + "[0]", pattern))


class Sdc:
    def __init__(self, path, level, mode, ports):
        self.path = path
        self.level = level
        self.mode = mode
        self.ports = ports
        self.clock_ports = set()
        self.period = None
        self.variables = {}
        self.budget = {(port[0], bound): None for port in ports for bound in ("max", "min")}
        self.included = []

    def fail(self, line, text):
        problem(self.path, line, text)

    def targets(self, line, word):
        """The ports that an object word names and the patterns that name them, or None after a problem."""
        if word.startswith("$"):
            variable = self.variables.get(word[1:])
            if not variable or variable[0] != "ports":
                self.fail(line, "%s is not a set of ports" % word)
                return None
            return variable[1], variable[2]
        if not (word.startswith("[") and word.endswith("]")):
            self.fail(line, "not an object: %r" % word)
            return None
        words = tcl_words(word[1:-1])
        if words == ["all_inputs"] or words == ["all_inputs", "-no_clocks"]:
            skip = self.clock_ports if len(words) == 2 else set()
            return [port for port in self.ports if port[1] == "input" and port[0] not in skip], []
        if words == ["all_outputs"]:
            return [port for port in self.ports if port[1] == "output"], []
        if len(words) != 2 or words[0] != "get_ports" or words[1].startswith("-"):
            self.fail(line, "not a port object that these tables follow: %r" % word)
            return None
        argument = words[1]
        patterns = argument[1:-1].split() if argument.startswith("{") else [argument]
        found = []
        for pattern in patterns:
            matched = [port for port in self.ports if port_matches(pattern, port)]
            if not matched:
                self.fail(line, "%s matches no port of %s" % (pattern, self.level))
            found += [port for port in matched if port not in found]
        return found, patterns

    def set_variable(self, line, words):
        if len(words) != 3:
            self.fail(line, "set takes a name and a value here: %r" % " ".join(words))
            return
        name, value = words[1], words[2]
        inner = tcl_words(value[1:-1]) if value.startswith("[") and value.endswith("]") else []
        if inner[:1] == ["at_mean_arrival"] and len(inner) == 2:
            self.variables[name] = ("reference", "mean clock arrival of %s" % inner[1])
        elif inner[:1] == ["get_ports"]:
            found = self.targets(line, value)
            if found is not None:
                self.variables[name] = ("ports",) + found
        else:
            self.variables[name] = ("other", value)

    def create_clock(self, line, words):
        period = None
        target = None
        index = 1
        while index < len(words):
            if words[index] in ("-name", "-period", "-waveform"):
                if words[index] == "-period" and index + 1 < len(words):
                    period = words[index + 1]
                index += 2
                continue
            target = words[index]
            index += 1
        found = self.targets(line, target) if target else None
        try:
            self.period = number(period)
        except (TypeError, ValueError):
            self.fail(line, "create_clock without a period in figures")
        if found:
            self.clock_ports.update(port[0] for port in found[0])

    def delay(self, line, words):
        command = words[0]
        direction = "input" if command == "set_input_delay" else "output"
        bounds = []
        value = None
        reference = None
        target = None
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("{*}$"):
                variable = self.variables.get(word[4:])
                if not variable or variable[0] != "reference":
                    self.fail(line, "%s is not a clock reference" % word)
                    return
                reference = variable[1]
            elif word == "-clock" and index + 1 < len(words):
                reference = "edge of clock %s" % words[index + 1]
                index += 1
            elif word in ("-max", "-min"):
                bounds.append(word[1:])
            elif word.startswith("-") and not re.fullmatch(r"-\d+(\.\d+)?", word):
                self.fail(line, "option %s is not followed by these tables" % word)
                return
            elif word.startswith("[") or word.startswith("$"):
                if target is not None:
                    self.fail(line, "a second object")
                    return
                target = word
            elif value is None and re.fullmatch(r"-?\d+(\.\d+)?", word):
                value = number(word)
            else:
                self.fail(line, "not a delay, option or object: %r" % word)
                return
            index += 1
        if value is None or target is None or reference is None:
            self.fail(line, "%s needs a clock reference, a delay and ports" % command)
            return
        found = self.targets(line, target)
        if found is None:
            return
        ports, patterns = found
        wrong = [port[0] for port in ports if port[1] != direction]
        if wrong:
            self.fail(line, "%s names ports that are not %ss: %s" % (command, direction, " ".join(wrong)))
            return
        for port in ports:
            for bound in bounds or ["max", "min"]:
                self.budget[(port[0], bound)] = {"value": value, "line": line, "patterns": patterns,
                                                 "reference": reference}

    def read(self):
        lines = read_source(self.path, "port budgets of %s in %s" % (self.level, self.mode))
        if lines is None:
            return
        blocks = []
        pending = ""
        for line, text in lines:
            stripped = text.strip()
            if not pending and (not stripped or stripped.startswith("#")):
                continue
            if stripped.endswith("\\"):
                pending += stripped[:-1] + " "
                continue
            stripped = pending + stripped
            pending = ""
            if stripped == "}":
                if not blocks:
                    self.fail(line, "a brace closes no block")
                else:
                    blocks.pop()
                continue
            if stripped.startswith("if ") and stripped.endswith("{"):
                try:
                    condition = tcl_words(stripped[:-1])
                except ValueError as error:
                    condition = [str(error)]
                if len(condition) != 2:
                    self.fail(line, "not a plain if: %r" % stripped)
                blocks.append(line)
                continue
            try:
                words = tcl_words(stripped)
            except ValueError as error:
                self.fail(line, "%s: %r" % (error, stripped))
                continue
            command = words[0]
            if command in ("set_input_delay", "set_output_delay"):
                if blocks:
                    self.fail(line, "a port budget under a condition (the if of line %d)" % blocks[-1])
                else:
                    self.delay(line, words)
            elif command == "set":
                self.set_variable(line, words)
            elif command == "create_clock":
                self.create_clock(line, words)
            elif command == "source":
                self.included.append(" ".join(words[1:]))
            elif command not in SDC_OTHER_COMMANDS:
                self.fail(line, "%s is not a command that these tables follow" % command)
        if pending or blocks:
            self.fail(len(lines), "the file ends inside a command or a block")
        if self.period is None:
            self.fail(0, "no create_clock")

    def budget_of(self, port):
        return tuple(self.budget[(port[0], bound)] for bound in ("max", "min"))


def lines_of(budgets):
    return tuple(entry["line"] if entry else None for entry in budgets)


def class_label(ports, direction, entries, level_ports, clock_ports):
    """Patterns that name exactly these ports, else their names; the words for ports that no pattern names."""
    patterns = []
    for entry in entries:
        for pattern in (entry["patterns"] if entry else []):
            if pattern not in patterns and any(port_matches(pattern, port) for port in ports):
                patterns.append(pattern)
    same_side = [port for port in level_ports if port[1] == direction and port[0] not in clock_ports]
    if patterns:
        named = [port for port in same_side if any(port_matches(pattern, port) for pattern in patterns)]
        if named == ports:
            return patterns, patterns
        return patterns, [port[0] for port in ports]
    if ports == same_side:
        return [], ["every %s" % direction]
    return [], ["other %ss" % direction]


def port_classes(sdcs, level, modes, ports):
    """Per mode the ports grouped by the SDC lines that set them, and the rows of both modes together."""
    # classes in the order of an SDC's lines, and the rows of both modes in that of the first mode, which sets the
    # ports apart most finely
    def first_line(item, start):
        lines = [line for line in item[0][start:start + 2] if line is not None]
        return (min(lines) if lines else float("inf"), data_ports.index(item[1][0]))

    clock_ports = set().union(*(sdcs[(level, mode)].clock_ports for mode in modes))
    data_ports = [port for port in ports if port[0] not in clock_ports]
    result = []
    for mode in modes:
        sdc = sdcs[(level, mode)]
        groups = {}
        for port in data_ports:
            groups.setdefault((port[1],) + lines_of(sdc.budget_of(port)), []).append(port)
        for key, members in sorted(groups.items(), key=lambda item: first_line(item, 1)):
            maximum, minimum = sdc.budget_of(members[0])
            patterns, label = class_label(members, key[0], (maximum, minimum), ports, clock_ports)
            result.append({
                "level": level, "mode": mode, "class": ", ".join(label), "direction": key[0],
                "patterns": patterns, "ports": [port[0] for port in members],
                "max_ps": maximum["value"] if maximum else None, "min_ps": minimum["value"] if minimum else None,
                "reference": sorted(set(entry["reference"] for entry in (maximum, minimum) if entry)),
                "sdc_lines": {"max": "%s:%s" % (sdc.path, maximum["line"]) if maximum else None,
                              "min": "%s:%s" % (sdc.path, minimum["line"]) if minimum else None},
            })
    rows = {}
    for port in data_ports:
        key = (port[1],) + tuple(line for mode in modes for line in lines_of(sdcs[(level, mode)].budget_of(port)))
        rows.setdefault(key, []).append(port)

    table = []
    for key, members in sorted(rows.items(), key=lambda item: first_line(item, 1)):
        entries = [entry for mode in modes for entry in sdcs[(level, mode)].budget_of(members[0])]
        _, label = class_label(members, key[0], entries, ports, clock_ports)
        table.append((level, label, key[0], [entry["value"] if entry else None for entry in entries]))
    return result, table, sorted(clock_ports)


# STATED AND MEASURED SHARES
def read_bounds(path, modes):
    _, rows = read_tsv(path, "stated top shares", BOUND_COLUMNS)
    bounds = {}
    for line, row in rows:
        key = (row["class"], row["mode"])
        if row["mode"] not in modes:
            problem(path, line, "mode %s has no partition SDC" % row["mode"])
            continue
        if key in bounds:
            problem(path, line, "a second row for class %s in %s" % key)
            continue
        values = numbers_of(path, line, row, ("max_ps", "min_ps"))
        if values is not None:
            bounds[key] = dict(row, **values, line=line)
    return bounds


def read_shares(path, corner, bounds):
    header, rows = read_tsv(path, "measured shares at %s" % corner, SHARE_TEXT_COLUMNS + SHARE_NUMBER_COLUMNS)
    figures = [column for column in header or [] if column not in SHARE_TEXT_COLUMNS]
    shares = {}
    for line, row in rows:
        key = (row["class"], row["mode"], row["instance"])
        if key[:2] not in bounds:
            problem(path, line, "class %s in %s has no stated bound" % key[:2])
            continue
        if row["instance"] not in LEVEL_OF or row["instance"] == "top":
            problem(path, line, "%s is not a partition instance" % row["instance"])
            continue
        unknown = [row[side] for side in ("sender", "receiver") if row[side] not in LEVEL_OF]
        if unknown:
            problem(path, line, "not a partition instance or the top: %s" % " ".join(unknown))
            continue
        if key in shares:
            problem(path, line, "a second row for class %s in %s of %s" % key)
            continue
        values = numbers_of(path, line, row, figures)
        if values is not None:
            shares[key] = dict(values, sender=row["sender"], receiver=row["receiver"])
    return shares


def extreme(function, values):
    values = [value for value in values if value is not None]
    return function(values) if values else None


# TABLES
def figure(value, missing="-"):
    if value is None:
        return missing
    if isinstance(value, int):
        return str(value)
    return "%.1f" % value


def simple_table(header, rows):
    """A reStructuredText simple table; every first cell must hold text, or the row continues the one above."""
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def paragraph(text):
    return textwrap.wrap(text, 118) + [""]


def heading(text):
    return [text, "~" * len(text), ""]


def rst_clock(stated, measured, modes, own_insertion):
    first = modes[0]
    header = ["Level", "Instance"] + ["%s %s (ps)" % (corner, kind) for corner in CORNERS
                                      for kind in ("stated", "measured")]
    rows = []
    for level, instance in INSTANCES:
        row = [level, "own registers" if instance == "top" else instance]
        for corner in CORNERS:
            budget = stated[(corner, level)]
            low = budget["target_ps"] - budget["target_spread_ps"]
            high = budget["target_ps"] + budget["target_spread_ps"]
            row.append("%s to %s / %s" % (figure(low), figure(high), figure(budget["sink_spread_ps"])))
            found = measured[(corner, first, instance)]
            row.append("%.1f (%+.1f) / %.1f" % (found["mean_arrival_ps"], found["distance_from_target_ps"],
                                                found["sink_skew_ps"]))
        rows.append(row)

    own = []
    for corner in CORNERS:
        ranges = set((stated[(corner, level)]["insertion_min_ps"], stated[(corner, level)]["insertion_max_ps"])
                     for level in PARTITIONS)
        for level in PARTITIONS if len(ranges) > 1 else PARTITIONS[:1]:
            low, high = stated[(corner, level)]["insertion_min_ps"], stated[(corner, level)]["insertion_max_ps"]
            stated_range = ("at most %s ps" % figure(high) if low is None else
                            "at least %s ps" % figure(low) if high is None else
                            "%s to %s ps" % (figure(low), figure(high)))
            own.append("%s%s at %s" % (stated_range, " for %s" % level if len(ranges) > 1 else "", corner))
    same = all(measured[(corner, mode, instance)] == measured[(corner, first, instance)]
               for corner in CORNERS for mode in modes for _, instance in INSTANCES)
    modes_note = "The measured figures are those of ``%s``." % first
    if len(modes) > 1:
        others = " and ".join("``%s``" % mode for mode in modes[1:])
        modes_note += " Those of %s %s." % (others, "are the same" if same else "differ and are in budgets.json")

    text = heading("Clock latency")
    text += paragraph("Each cell gives the mean clock arrival from the root, then the spread of the level's sinks. "
                      "A stated mean may lie anywhere in its range, the target plus or minus the distance allowed, "
                      "and a measured mean is followed by its distance from the target. The stated spread is the "
                      "largest distance of a sink from the level's mean. The measured one is the flat run's skew, "
                      "the latest sink less the earliest, which is at least that distance and at most twice it.")
    text += simple_table(header, rows) + [""]
    found = []
    for level in PARTITIONS:
        low, high = stated[("SS", level)]["insertion_min_ps"], stated[("SS", level)]["insertion_max_ps"]
        value = own_insertion[level]
        outside = (low is not None and value < low) or (high is not None and value > high)
        found.append("%s %.1f ps%s" % (level, value, ", outside its stated range" if outside else ""))
    text += paragraph("The partitions' own insertion from their clock pins is stated as %s. At SS it is measured as the "
                      "mean arrival at a partition's sinks from its clock pin, in the session that writes its routed "
                      "SS timing view: %s. It is not measured at FF. %s" % (" and ".join(own), ", ".join(found),
                                                                            modes_note))
    return text


def rst_ports(tables, modes):
    header = ["Level", "Ports", "Dir"] + ["%s %s (ps)" % (mode, bound) for mode in modes for bound in ("max", "min")]
    rows = []
    for level, label, direction, values in tables:
        ports = ", ".join(name if name.startswith(("every ", "other ")) else "``%s``" % name for name in label)
        rows.append([level, ports, "in" if direction == "input" else "out"]
                    + [figure(value, "none") for value in values])
    text = heading("Partition port budgets")
    text += paragraph("Each figure is the input delay of an input or the output delay of an output, from the "
                      "partition's own mean clock arrival, as the partitions' SDC files set it. The clock pin has "
                      "none.")
    return text + simple_table(header, rows) + [""]


def rst_shares(classes):
    header = ["Class", "Mode", "Max bound", "Max at SS", "Min bound", "Min at SS", "Min at FF", "Setup slack",
              "Hold slack"]
    rows = []
    for entry in classes:
        found = entry["measured"]
        rows.append([entry["class"], entry["mode"], figure(entry["stated"]["max_ps"], "none"),
                     figure(found["SS"]["share_max_ps"]), figure(entry["stated"]["min_ps"], "none"),
                     figure(found["SS"]["share_min_ps"]), figure(found["FF"]["share_min_ps"]),
                     figure(extreme(min, [found[corner]["setup_slack_ps"] for corner in CORNERS])),
                     figure(extreme(min, [found[corner]["hold_slack_ps"] for corner in CORNERS]))])
    text = heading("Shares of the top")
    text += paragraph("The top's share on every path class between partitions, in ps. The instances of a class are "
                      "folded into its extremes, so each measured share is the largest or smallest over them and "
                      "each slack the worst over them at SS and FF. A bound of none is no bound, and a dash is a "
                      "figure that the check does not measure.")
    return text + simple_table(header, rows) + [""]


# OUTPUT
def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".partial", "w") as handle:
        handle.write(text)
    os.replace(path + ".partial", path)


def pairs(items, option):
    found = {}
    for item in items:
        key, _, path = item.partition("=")
        if not path or key in found:
            sys.exit("budget_tables: %s takes KEY=PATH once for each key: %r" % (option, item))
        found[key] = path
    return found


def main():
    parser = argparse.ArgumentParser(description="the budget tables of the hand-off, as JSON and as RST tables")
    parser.add_argument("--clock-budgets", required=True, help="stated clock latency budgets (TSV)")
    parser.add_argument("--partition-budgets", required=True, help="stated top shares (TSV)")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL:MODE=PATH", help="a partition's SDC")
    parser.add_argument("--ports", action="append", default=[], metavar="LEVEL=PATH",
                        help="a partition's RTL, for its port list")
    parser.add_argument("--shares", action="append", default=[], metavar="CORNER=PATH",
                        help="measured shares of a corner (TSV)")
    parser.add_argument("--flat-timing", action="append", default=[], metavar="CORNER=PATH",
                        help="flat timing figures of a corner")
    parser.add_argument("--own-insertion", action="append", default=[], metavar="LEVEL=PATH",
                        help="a partition's own mean insertion at SS from its routed view session")
    parser.add_argument("--json", help="machine-readable tables")
    parser.add_argument("--rst", help="the same as reStructuredText tables")
    args = parser.parse_args()
    if not args.json and not args.rst:
        parser.error("name --json, --rst or both")
    for path in (args.json, args.rst):
        if path and os.path.exists(path):
            os.remove(path)

    sdc_paths = pairs(args.sdc, "--sdc")
    port_paths = pairs(args.ports, "--ports")
    share_paths = pairs(args.shares, "--shares")
    flat_paths = pairs(args.flat_timing, "--flat-timing")
    own_paths = pairs(args.own_insertion, "--own-insertion")
    modes = []
    for key in sdc_paths:
        level, _, mode = key.partition(":")
        if level not in PARTITIONS or not mode:
            sys.exit("budget_tables: --sdc %s: LEVEL:MODE with LEVEL one of %s" % (key, " ".join(PARTITIONS)))
        if mode not in modes:
            modes.append(mode)
    if not modes:
        sys.exit("budget_tables: no --sdc is given")
    wanted = {"--sdc": (set(sdc_paths), set("%s:%s" % (level, mode) for level in PARTITIONS for mode in modes)),
              "--ports": (set(port_paths), set(PARTITIONS)), "--shares": (set(share_paths), set(CORNERS)),
              "--flat-timing": (set(flat_paths), set(CORNERS)), "--own-insertion": (set(own_paths), set(PARTITIONS))}
    for option, (given, needed) in wanted.items():
        if given != needed:
            sys.exit("budget_tables: %s must name exactly %s" % (option, " ".join(sorted(needed))))

    # READING
    stated_clock = read_clock_budgets(args.clock_budgets)
    flat = {corner: read_flat_timing(flat_paths[corner], corner, modes) for corner in CORNERS}
    own_insertion = {level: read_own_insertion(own_paths[level], level) for level in PARTITIONS}
    ports = {level: read_ports(port_paths[level], level) for level in PARTITIONS}
    sdcs = {}
    for level in PARTITIONS:
        for mode in modes:
            sdcs[(level, mode)] = Sdc(sdc_paths["%s:%s" % (level, mode)], level, mode, ports[level])
            if ports[level]:
                sdcs[(level, mode)].read()
    bounds = read_bounds(args.partition_budgets, modes)
    shares = {corner: read_shares(share_paths[corner], corner, bounds) for corner in CORNERS}

    # CROSS CHECKS
    for key, bound in bounds.items():
        found = {corner: sorted(instance for (name, mode, instance) in shares[corner] if (name, mode) == key)
                 for corner in CORNERS}
        for corner in CORNERS:
            if not found[corner] and shares[corner]:
                problem(share_paths[corner], 0, "class %s in %s has no measured row (%s line %d)"
                        % (key + (args.partition_budgets, bound["line"])))
        if found["SS"] and found["FF"] and found["SS"] != found["FF"]:
            problem(share_paths["FF"], 0, "class %s in %s has instances %s at FF and %s at SS"
                    % (key + (" ".join(found["FF"]), " ".join(found["SS"]))))
    if problems:
        for text in problems:
            print("budget_tables: %s" % text, file=sys.stderr)
        sys.exit("budget_tables: %d problem%s, no table written" % (len(problems), "s" if len(problems) > 1 else ""))

    # CLOCK LATENCY
    measured_clock = {}
    clock_latency = []
    for corner in CORNERS:
        for level in LEVELS:
            budget = stated_clock[(corner, level)]
            entry = {"corner": corner, "level": level, "stated": budget, "measured": []}
            for mode in modes:
                for instance in [name for owner, name in INSTANCES if owner == level]:
                    mean = flat[corner][(mode, "insertion_mean_" + instance)]
                    found = {"mean_arrival_ps": mean, "distance_from_target_ps": round(mean - budget["target_ps"], 1),
                             "sink_skew_ps": flat[corner][(mode, "skew_" + instance)],
                             "insertion_from_clock_pin_ps": own_insertion.get(level) if corner == "SS" else None}
                    measured_clock[(corner, mode, instance)] = found
                    entry["measured"].append(dict(instance=instance, mode=mode, **found))
            clock_latency.append(entry)

    # PORT BUDGETS
    port_budgets = []
    port_rows = []
    clock_ports = {}
    for level in PARTITIONS:
        classes, rows, clock_ports[level] = port_classes(sdcs, level, modes, ports[level])
        port_budgets += classes
        port_rows += rows
    periods = {"%s:%s" % key: sdc.period for key, sdc in sdcs.items()}
    included = sorted(set(path for sdc in sdcs.values() for path in sdc.included))

    # SHARES
    share_classes = []
    for key, bound in bounds.items():
        instances = [instance for _, instance in INSTANCES if key + (instance,) in shares["SS"]]
        per_instance = []
        for instance in instances:
            row = {"instance": instance, "sender": shares["SS"][key + (instance,)]["sender"],
                   "receiver": shares["SS"][key + (instance,)]["receiver"]}
            for corner in CORNERS:
                row[corner] = {column: value for column, value in shares[corner][key + (instance,)].items()
                               if column not in ("sender", "receiver")}
            per_instance.append(row)
        measured = {corner: {"share_min_ps": extreme(min, [row[corner]["share_min_ps"] for row in per_instance]),
                             "share_max_ps": extreme(max, [row[corner]["share_max_ps"] for row in per_instance]),
                             "setup_slack_ps": extreme(min, [row[corner]["setup_slack_ps"] for row in per_instance]),
                             "hold_slack_ps": extreme(min, [row[corner]["hold_slack_ps"] for row in per_instance])}
                    for corner in CORNERS}
        share_classes.append({"class": key[0], "mode": key[1], "from": bound["from"], "to": bound["to"],
                              "stated": {"max_ps": bound["max_ps"], "min_ps": bound["min_ps"]},
                              "measured": measured, "instances": per_instance})

    if args.json:
        tables = {"definitions": DEFINITIONS, "sources": sources, "clock_latency": clock_latency,
                  "port_budgets": {"clock_period_ps": periods, "clock_ports": clock_ports, "sdc_sources": included,
                                   "classes": port_budgets},
                  "shares": share_classes}
        write(args.json, json.dumps(tables, indent=2) + "\n")
    if args.rst:
        text = rst_clock(stated_clock, measured_clock, modes, own_insertion) + rst_ports(port_rows, modes) + rst_shares(share_classes)
        write(args.rst, "\n".join(text).rstrip() + "\n")
    print("budget_tables: %d clock rows, %d port classes, %d share classes from %d sources"
          % (len(INSTANCES), len(port_rows), len(share_classes), len(sources)))


if __name__ == "__main__":
    main()
