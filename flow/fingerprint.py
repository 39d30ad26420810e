#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import sys

KEYS = ("level", "def_units", "die_area", "instances", "fill", "decap", "tap", "spare", "block", "other",
        "layout_threads", "router", "synthesis", "digest")

HEADER = """\
# Fingerprint of the final layout of {level}, written by flow/fingerprint.py (make record-fingerprints) from the
# COMPONENTS section of its final DEF.
# digest is the sha256 of one line "name master x y orient" for every component, written as in the DEF (escaped
# names, x and y of the placed origin in DEF database units, the orientation; an unplaced component has "- -" for x y
# and "UNPLACED" for orient), each line ending in a newline, the lines sorted by byte value. The placement status
# (PLACED, FIXED, COVER) and every other property of a component are not covered.
# Every component counts: fill, decaps, taps, spares, macros and partitions included.
# instances is their number, and it splits into exactly one of: spare (instance names spare_*, the islands' own
# tie cells included), fill (masters FILLER*), decap (masters DECAP*), tap (masters TAPCELL*), block (macros and
# partitions, every master without a standard-cell suffix _ASAP7_75t_<vt>) and other (the remaining standard cells).
# layout_threads, router and synthesis are the settings that make gave the build.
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
    for label, value in (("layout thread count", args.layout_threads), ("router version", args.router_version),
                         ("synthesis version", args.synthesis_version)):
        if not value.strip():
            raise FingerprintError("%s: no %s was given" % (args.level, label))
    units, die, components = read_components(args.def_file)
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
    text = HEADER.format(level=args.level) + "".join("%s %s\n" % (key, values[key]) for key in KEYS)
    if args.listing:
        write_atomically(args.listing, listing, compress=True)
    write_atomically(args.out, text)
    print("fingerprint: %s %s instances, digest %s" % (args.level, values["instances"], values["digest"]))


def compare(args):
    if not os.path.isfile(args.committed):
        raise FingerprintError("no committed fingerprint %s (record-fingerprints writes it from the release run)"
                               % args.committed)
    committed = read_fingerprint(args.committed)
    built = read_fingerprint(args.built)
    level = built.get("level", "?")
    differences = []
    for key in KEYS:
        if committed.get(key) != built.get(key):
            differences.append("  %-15s committed %s, built %s"
                               % (key, committed.get(key, "(none)"), built.get(key, "(none)")))
    if not differences:
        print("fingerprint: %s equals %s (%s instances, digest %s)"
              % (level, args.committed, built["instances"], built["digest"]))
        return 0

    print("fingerprint: %s differs from %s" % (level, args.committed))
    print("\n".join(differences))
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
