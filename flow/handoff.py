#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_order

parser = argparse.ArgumentParser(description="a level's views for the chip's top-level owner, with their manifest")
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True, help="the level's handoff folder, replaced as a whole")
parser.add_argument("--work", required=True, help="folder in which the handoff is assembled")
parser.add_argument("--check", action="store_true", help="check the inputs and clear the way, and copy nothing")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the pin order")
parser.add_argument("--copy", action="append", default=[], metavar="NAME=PATH", help="a file to hand over as NAME")
parser.add_argument("--written", action="append", default=[], metavar="NAME=SOURCE",
                    help="a file that the make rule writes from SOURCE into the work folder itself")
parser.add_argument("--needs", action="append", default=[], metavar="PATH", help="an input that is read but not copied")
parser.add_argument("--made-from", action="append", default=[], metavar="VIEW=SOURCE",
                    help="VIEW is made from SOURCE by the flow, so it can't be older")
parser.add_argument("--committed-pin-order", help="the committed pin order table, compared with the built one")
parser.add_argument("--tool", action="append", default=[], metavar="STEP=VERSION")
parser.add_argument("--note", action="append", default=[])
args = parser.parse_args()


def fail(text):
    sys.exit("handoff: %s: %s" % (args.level, text))


copies = [item.partition("=")[::2] for item in args.copy]
written = [item.partition("=")[::2] for item in args.written]

# INPUTS
# The last run's folder goes first, so that a failed run leaves none beside the other levels' new ones. A
# missing input then ends the run before anything is copied.
if args.check:
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.rmtree(args.work, ignore_errors=True)

missing = [path for _, path in copies if not os.path.isfile(path)]
inputs = [args.def_file] + args.needs + [source for _, source in written]
missing += [path for path in inputs if not os.path.isfile(path)]
missing += ["the version of %s" % item.partition("=")[0] for item in args.tool if not item.partition("=")[2].strip()]
if missing:
    fail("missing input%s: %s" % ("s" if len(missing) > 1 else "", " ".join(missing)))

stale = []
for item in args.made_from:
    view, _, source = item.partition("=")
    if not os.path.isfile(view) or not os.path.isfile(source):
        fail("missing input: %s" % (view if not os.path.isfile(view) else source))
    if os.path.getmtime(view) < os.path.getmtime(source):
        stale.append("%s is older than %s" % (view, source))
if stale:
    fail("views older than their sources, rebuild them first: %s" % "; ".join(stale))

if args.check:
    os.makedirs(args.work)
    sys.exit(0)

for name, _ in written:
    if not os.path.isfile(os.path.join(args.work, name)):
        fail("%s was not written into %s" % (name, args.work))


# COPIES
def copy_with_digest(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 22), b""):
            digest.update(block)
            writer.write(block)
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# The layouts can be rebuilt while the copies are made, so every source must be unchanged at the end.
def signature(path):
    status = os.stat(path)
    return status.st_size, status.st_mtime_ns


sources = sorted(set([path for _, path in copies] + [source for _, source in written] + [args.def_file]))
before = {path: signature(path) for path in sources}
entries = []
for name, path in copies:
    digest = copy_with_digest(path, os.path.join(args.work, name))
    entries.append({"name": name, "from": path, "sha256": digest})
for name, source in written:
    entries.append({"name": name, "from": source, "sha256": file_digest(os.path.join(args.work, name))})

# PIN ORDER
table_name = "pin_order_%s.tsv" % args.level
try:
    table = pin_order.write_table(args.def_file, os.path.join(args.work, table_name), "handoff")
except (OSError, pin_order.DefError, ValueError, IndexError) as error:
    fail("pin order: %s" % error)
entries.append({"name": table_name, "from": args.def_file,
                "sha256": file_digest(os.path.join(args.work, table_name))})

changed = [path for path in sources if signature(path) != before[path]]
if changed:
    fail("inputs changed while they were copied: %s" % " ".join(changed))

# The committed table names its own make target, so only the rows are compared.
committed = None
if args.committed_pin_order:
    committed = "missing"
    if os.path.isfile(args.committed_pin_order):
        with open(args.committed_pin_order) as handle:
            rows = [line for line in handle if not line.startswith("#")]
        built = [line + "\n" for line in table.splitlines() if not line.startswith("#")]
        committed = "equal" if rows == built else "differs"
    if committed != "equal":
        relation = "differs from" if committed == "differs" else "has no"
        print("handoff: %s: the pin order %s %s" % (args.level, relation, args.committed_pin_order))


# MANIFEST
def git(*command):
    result = subprocess.run(["git"] + list(command), capture_output=True, text=True)
    if result.returncode != 0:
        fail("git %s: %s" % (" ".join(command), result.stderr.strip()))
    return result.stdout


changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
for entry in entries:
    entry["bytes"] = os.path.getsize(os.path.join(args.work, entry["name"]))
manifest = {
    "level": args.level,
    "commit": git("rev-parse", "HEAD").strip(),
    "working_tree_clean": not changes,
    "working_tree_changes": changes,
    "date": datetime.datetime.now(datetime.timezone.utc).replace(microsecond=0).isoformat(),
    "tools": dict(item.partition("=")[::2] for item in args.tool),
    "notes": args.note,
    "files": [{key: entry[key] for key in ("name", "bytes", "sha256", "from")}
              for entry in sorted(entries, key=lambda entry: entry["name"])],
}
if committed is not None:
    manifest["pin_order_against_committed"] = committed
with open(os.path.join(args.work, "manifest.json"), "w") as handle:
    json.dump(manifest, handle, indent=2)
    handle.write("\n")

# The folder appears under its own name only when it is complete.
shutil.rmtree(args.out, ignore_errors=True)
os.replace(args.work, args.out)
print("handoff: %s: %d files in %s" % (args.level, len(entries) + 1, args.out))
