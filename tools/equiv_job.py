#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

REFERENCE_INPUTS = ["ref.v", "ref.v.boxes", "libraries.txt", "stages"]

# Cells whose inputs A1 and B differ in function, for the swapped copy.
SWAP_CELL = re.compile(r"\b((?:AO|OA|AOI|OAI)21x\w+)\s+(\S+)\s*\((.*?)\);", re.S)


def fail(message):
    sys.exit(f"equiv_job: {message}")


def real_folder(path):
    folder = os.path.realpath(path)
    if not os.path.isdir(folder):
        fail(f"no folder {path}")
    return folder


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def swap_inputs(text, index):
    matches = list(SWAP_CELL.finditer(text))
    if index >= len(matches):
        fail(f"no AO21, OA21, AOI21 or OAI21 cell number {index} to swap")
    match = matches[index]
    pins = match.group(3)
    first = re.search(r"\.A1\(([^()]*)\)", pins)
    second = re.search(r"\.B\(([^()]*)\)", pins)
    if not first or not second or first.group(1).strip() == second.group(1).strip():
        fail(f"instance {match.group(2)} has no distinct A1 and B nets")
    swaps = [(first.span(1), second.group(1)), (second.span(1), first.group(1))]
    for (start, end), net in sorted(swaps, reverse=True):
        pins = pins[:start] + net + pins[end:]
    print(f"equiv_job: swapped A1 ({first.group(1).strip()}) and B ({second.group(1).strip()}) "
          f"of {match.group(2)} ({match.group(1)})", file=sys.stderr)
    return text[:match.start(3)] + pins + text[match.end(3):]


def tie_low(text, port):
    declaration = re.search(r"\boutput\s+(\[(\d+):(\d+)\]\s*)?" + re.escape(port) + r"\s*;", text)
    if not declaration:
        fail(f"the netlist has no output {port}")
    width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(1) else 1
    loose = port + "_cut"
    pins = re.compile(r"(\.\w+\(\s*)" + re.escape(port) + r"(\s*\[\d+\])?(\s*\))")
    text, count = pins.subn(lambda match: match.group(1) + loose + (match.group(2) or "") + match.group(3), text)
    at = text.rindex("endmodule")
    text = text[:at] + f"  assign {port} = {width}'b0;\n" + text[at:]
    at = declaration.end()
    text = text[:at] + f"\n  wire {declaration.group(1) or ''}{loose};" + text[at:]
    print(f"equiv_job: {port} cut from {count} pins and tied low", file=sys.stderr)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--reference-from")
    parser.add_argument("--swap-inputs", type=int, metavar="INDEX")
    parser.add_argument("--tie-low", action="append", default=[], metavar="PORT")
    args = parser.parse_args()

    # FOLDERS
    # The checker refuses a path through a symbolic link and inputs in its working folder, so every path
    # is resolved and the inputs lie in in/ below the job.
    work = real_folder(args.work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)
    if args.reference_from:
        source = real_folder(args.reference_from)
        for name in REFERENCE_INPUTS:
            target = os.path.join(inputs, name)
            if os.path.isdir(target):
                shutil.rmtree(target)
            if os.path.isdir(os.path.join(source, name)):
                shutil.copytree(os.path.join(source, name), target)
            else:
                shutil.copyfile(os.path.join(source, name), target)
    for name in REFERENCE_INPUTS:
        if not os.path.exists(os.path.join(inputs, name)):
            fail(f"{inputs} has no {name}")

    # NETLIST
    netlist = os.path.realpath(args.netlist)
    if not os.path.isfile(netlist):
        fail(f"no netlist {args.netlist}")
    candidate = os.path.join(inputs, args.name + ".v")
    if args.swap_inputs is not None or args.tie_low:
        with open(netlist) as handle:
            text = handle.read()
        if args.swap_inputs is not None:
            text = swap_inputs(text, args.swap_inputs)
        for port in args.tie_low:
            text = tie_low(text, port)
        with open(candidate, "w") as handle:
            handle.write(text)
    elif netlist != candidate:
        shutil.copyfile(netlist, candidate)

    # LIBRARIES
    libraries = []
    with open(os.path.join(inputs, "libraries.txt")) as handle:
        for line in handle:
            if line.strip():
                library = os.path.realpath(line.strip())
                if not os.path.isfile(library):
                    fail(f"no library {line.strip()}")
                libraries.append(library)

    # CONSTANTS
    constants = []
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{quoted(name)}: {value}")

    # JOB
    # Registers are free under mode replace: each power-up of the netlist must act as one of the
    # reference. With several clocks the guard against pulses on clocks and resets is off.
    lines = [
        "input_paths:",
        f"  - {listed(['in/ref.v', 'in/ref.v.boxes'])}",
        f"  - {listed(['in/' + args.name + '.v', 'in/ref.v.boxes'])}",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    lines += [
        f"hints: {listed(['in/stages'])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: {quoted(args.name + '.report.json')}",
        f"log_file: {quoted(args.name + '.eqcheck.log')}",
    ]
    job = os.path.join(work, args.name + ".yaml")
    with open(job, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(job)


if __name__ == "__main__":
    main()
