#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer within the budget",
    3: "the netlist is refused",
    4: "the job, a library or the reference is refused",
    5: "the checker could not run",
}

PHYSICAL_CELL = re.compile(r"^ (DECAP|FILLER|TAPCELL)\w* \S+ \(\);$")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--box", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant-output", action="append", default=[],
                        help="NAME[MSB:LSB]=VALUE or NAME[BIT]=VALUE: output bits that the RTL ties to VALUE")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", help="NAME=VALUE: both designs start from this input held for --reset-cycles ticks")
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synth-exe", default="gatesyn")
    parser.add_argument("--equiv-exe", default="eqcheck")
    parser.add_argument("sources", nargs="+")
    return parser.parse_args()


def fail(message):
    print(f"equivalence: {message}")
    sys.exit(1)


# NETLIST COPY
# The removed outputs become wires, so that their drivers stay connected and read by nothing. Fill, decap and tap
# cells have no pins and no liberty view, so they are left out.
def copy_netlist(source, target, removed_ports):
    dropped = 0
    in_header = True
    header = []
    with open(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            if in_header:
                header.append(line)
                if line.rstrip().endswith(");"):
                    in_header = False
                    copy.write(strip_header(header, removed_ports))
                continue
            if PHYSICAL_CELL.match(line.rstrip("\n")):
                dropped += 1
                continue
            declaration = re.match(r"^ output (\[\d+:\d+\] )?(\S+);$", line.rstrip("\n"))
            if declaration and declaration.group(2) in removed_ports:
                line = f" wire {declaration.group(1) or ''}{declaration.group(2)};\n"
            copy.write(line)
    if in_header:
        fail(f"{source} has no module header")
    return dropped


def strip_header(lines, removed_ports):
    text = "".join(lines)
    match = re.match(r"(\s*module\s+\S+\s*\()(.*)\);\s*$", text, re.S)
    if not match:
        fail("cannot read the netlist's module header")
    ports = [port.strip() for port in match.group(2).split(",")]
    missing = [port for port in removed_ports if port not in ports]
    if missing:
        fail(f"the netlist has no port {' '.join(missing)}")
    kept = [port for port in ports if port not in removed_ports]
    return match.group(1) + ",\n    ".join(kept) + ");\n"


# CONSTANT OUTPUT BITS
# The reference keeps a port whose bits the RTL ties to a constant. In the netlist copy each such bit is cut from
# its driver, which then drives a wire of its own, and is assigned the constant, so the port stays on both sides
# and its other bits are compared. Any use of the port that is not one driver a bit is refused.
def parse_constant_output(spec):
    match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]=([01])", spec)
    if not match:
        fail(f"--constant-output {spec} is not NAME[MSB:LSB]=0, NAME[MSB:LSB]=1 or NAME[BIT]=0 or 1")
    name, high, low, value = match.group(1), int(match.group(2)), match.group(3), match.group(4)
    low = high if low is None else int(low)
    if low > high:
        fail(f"--constant-output {spec}: the range must be written MSB:LSB")
    return name, list(range(low, high + 1)), value


def tie_outputs(path, specs, removed_ports):
    with open(path) as netlist:
        text = netlist.read()
    tied = []
    for spec in specs:
        name, bits, value = parse_constant_output(spec)
        if name in removed_ports:
            fail(f"{name} is both removed and held at a constant")
        declaration = re.search(rf"^ output \[(\d+):(\d+)\] {name};\n", text, re.M)
        if not declaration:
            fail(f"the netlist has no output bus {name}")
        high, low = int(declaration.group(1)), int(declaration.group(2))
        if bits[0] < low or bits[-1] > high:
            fail(f"{spec} is outside {name}[{high}:{low}]")
        body_start = declaration.end()
        body = text[body_start:]
        if re.search(rf"(?<![\w\\.]){name}(?!\s*\[\d+\])(?!\w)", body):
            fail(f"the netlist uses {name} other than bit by bit")
        if re.search(rf"\\{name}\[", body):
            fail(f"the netlist names bits of {name} as escaped identifiers")
        wires = []
        for bit in bits:
            token = re.compile(rf"(?<![\w\\])({re.escape(name)}\[{bit}\])(?![\w\[])")
            uses = token.findall(body)
            driver = re.search(rf"(?:\.\w+\(\s*|^ assign\s+){re.escape(name)}\[{bit}\](?:\s*\)|\s*=)", body, re.M)
            if len(uses) != 1 or not driver:
                fail(f"{name}[{bit}] appears {len(uses)} times in the netlist, not once as a pin connection or "
                     "the left side of an assignment")
            wire = f"{name}_{bit}_cut"
            if re.search(rf"(?<![\w\\]){wire}(?!\w)", text):
                fail(f"the netlist already has a net {wire}")
            body = token.sub(wire, body)
            wires.append((wire, f" assign {name}[{bit}] = 1'b{value};\n"))
        end = body.rfind("endmodule")
        if end < 0:
            fail(f"{path} has no endmodule")
        text = (text[:body_start] + "".join(f" wire {wire};\n" for wire, _ in wires) + body[:end]
                + "".join(assign for _, assign in wires) + body[end:])
        tied.append(f"{name}[{bits[-1]}:{bits[0]}]={value}")
    with open(path, "w") as netlist:
        netlist.write(text)
    return tied


# The outputs or box pins at which the report shows a difference, as one line
def differing_points(path):
    try:
        with open(path) as file:
            comparison = json.load(file).get("comparison", {})
    except (OSError, ValueError):
        return ""
    names = [difference.get("golden", "?") for difference in comparison.get("differences", [])]
    if not names:
        return ""
    return " ".join(names) + (" and more" if comparison.get("differences_truncated") else "")


def link_or_copy(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    args = parse_arguments()
    if not os.path.exists(args.netlist):
        fail(f"{args.netlist} is missing, the layout's final stage writes it")
    if not os.path.isdir(args.stages):
        fail(f"{args.stages} is missing, synthesis of the level writes it")
    for path in [*args.lib, *args.sources]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.lib]

    # REFERENCE
    reference = os.path.join(inputs, "ref.v")
    command = [args.synth_exe, "ref", "--top", args.level, "-o", reference,
               "--findings", os.path.join(inputs, "findings.txt"), "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.box:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.sources
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the reference could not be written, see {work}/ref.log")

    # The job keeps golden_x: free, so the netlist has to match whatever value an x of the reference takes.
    with open(os.path.join(inputs, "findings.txt")) as findings:
        loose = [line.strip() for line in findings if line.split()[:1] in (["x"], ["undriven"], ["z"],
                                                                             ["full_case"], ["parallel_case"])]
    if loose:
        print(f"equivalence: the reference of {args.level} holds {len(loose)} x or z finding(s), first: {loose[0]}")

    # NETLIST
    netlist = os.path.join(inputs, "net.v")
    dropped = copy_netlist(args.netlist, netlist, args.remove_port)
    tied = tie_outputs(netlist, args.constant_output, args.remove_port) if args.constant_output else []
    if tied:
        print(f"equivalence: the netlist copy holds {' '.join(tied)}, cut from their drivers")

    # HINTS
    # The checker takes no path through a symbolic link or above its folder, so the stages are hard-linked below it.
    stages = os.path.join(inputs, "stages")
    shutil.copytree(os.path.realpath(args.stages), stages, copy_function=link_or_copy)

    # JOB
    boxes = "in/ref.v.boxes"
    holds = {}
    for hold in args.hold:
        name, value = hold.split("=")
        holds[name] = value
    job = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    if holds:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}")
    if args.reset:
        name, value = args.reset.split("=")
        if args.reset_cycles < 1:
            fail("a reset needs --reset-cycles of at least 1")
        job.append(f"reset: {{{name}: {value}}}")
        job.append(f"reset_cycles: {args.reset_cycles}")
    with open(os.path.join(work, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")

    # CHECK
    # The checker keeps its own budget. The time-out only stops a run that hangs past it, and counts as no answer.
    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as log:
        try:
            status = subprocess.run([args.equiv_exe, "--config", "job.yaml"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=2 * args.budget + 120).returncode
        except subprocess.TimeoutExpired:
            status = 2
    seconds = time.monotonic() - start
    verdict = VERDICTS.get(status, f"exit {status}")
    summary = f"{args.level}: {verdict} (exit {status}, {seconds:.0f} s, {dropped} fill, decap and tap cells left out)"
    with open(os.path.join(work, "run.log")) as log:
        lines = log.readlines()
    claim = [line.split("[eqcheck] ", 1)[-1].strip() for line in lines if "Verdict:" in line]
    with open(os.path.join(work, "verdict.txt"), "w") as file:
        file.write("\n".join([summary, *claim[-1:]]) + "\n")
    if status != 0:
        print("".join(lines[-25:]), end="")
        differing = differing_points(os.path.join(work, "report.json"))
        if differing:
            print(f"equivalence: differing points: {differing}")
        fail(f"{summary}, see {work}/run.log")
    print(f"equivalence: {summary}")
    print(f"equivalence: {claim[-1] if claim else 'no verdict line in run.log'}")


if __name__ == "__main__":
    main()
