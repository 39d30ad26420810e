import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="markers of one DRC rule that must lie over the partitions' SRAM stand-ins")
parser.add_argument("--markers", required=True, help="the sign-off run's drc/violations.txt")
parser.add_argument("--rule", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--partition", action="append", required=True, help="NAME:DEF of a partition")
parser.add_argument("--macro-lef", action="append", required=True)
args = parser.parse_args()
failures = []


def fail(text):
    failures.append(text)
    print("check_drc_markers: FAIL %s" % text)


def read(path):
    if not os.path.exists(path):
        print("check_drc_markers: FAIL no %s" % path)
        sys.exit(1)
    with open(path) as handle:
        return handle.read()


# MACRO SIZES
sizes = {}
for lef in args.macro_lef:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read(lef), re.M | re.S):
        sizes[name] = (float(width), float(height))


def components(text):
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    placed = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        placed.append((name, master, float(x) / units, float(y) / units, orient))
    return die, placed


# SRAM FOOTPRINTS IN THE TOP
# A footprint in a partition's frame is moved by the partition's placement and orientation.
def place(box, x, y, orient, width, height):
    x1, y1, x2, y2 = box
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "FS", "S"):
        fail("orientation %s is not handled" % orient)
    return (x + x1, y + y1, x + x2, y + y2)


top_die, top_placed = components(read(args.top_def))
footprints = []
for entry in args.partition:
    name, def_file = entry.split(":", 1)
    die, placed = components(read(def_file))
    inner = [(x, y, x + sizes[m][0], y + sizes[m][1]) for _, m, x, y, _ in placed if m in sizes]
    if not inner:
        fail("no SRAM of %s is placed in %s" % (" ".join(sizes), def_file))
    copies = [p for p in top_placed if p[1] == name]
    if not copies:
        fail("no instance of %s in the top" % name)
    for _, _, x, y, orient in copies:
        footprints += [place(box, x, y, orient, die[2] - die[0], die[3] - die[1]) for box in inner]

# MARKERS
lines = [line for line in read(args.markers).splitlines() if line.split()[:1] == [args.rule]]
outside = []
for line in lines:
    fields = line.split()
    try:
        x1, y1, x2, y2 = (float(v) for v in fields[1:5])
    except ValueError:
        fail("unparsed line: %s" % line)
        continue
    if len(fields) != 5:
        fail("unparsed line: %s" % line)
        continue
    if not any(b[0] <= min(x1, x2) and max(x1, x2) <= b[2] and b[1] <= min(y1, y2) and max(y1, y2) <= b[3]
               for b in footprints):
        outside.append(line)
for line in outside[:10]:
    print("check_drc_markers: outside every SRAM: %s" % line)
if outside:
    fail("%d of %d %s markers lie outside the %d SRAM footprints" % (len(outside), len(lines), args.rule, len(footprints)))
print("check_drc_markers: %d %s markers, %d SRAM footprints" % (len(lines), args.rule, len(footprints)))
if failures:
    print("check_drc_markers: FAIL")
    sys.exit(1)
print("check_drc_markers: PASS")
