#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("L", "SL")

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([\w\s,]+);", re.M)


def cells(model):
    text = model.read_text()
    for match in MODULE.finditer(text):
        body = text[match.end():text.index("endmodule", match.end())]
        ports = [name.strip() for name in match.group(2).split(",") if name.strip()]
        directions = {}
        for declaration in DECLARATION.finditer(body):
            for name in declaration.group(2).split(","):
                directions[name.strip()] = declaration.group(1)
        missing = [name for name in ports if name not in directions]
        if missing:
            sys.exit(f"{model}: {match.group(1)} has no direction for {', '.join(missing)}")
        yield match.group(1), [(directions[name], name) for name in ports]


def wrapper(base, ports, flavour):
    names = ", ".join(name for _, name in ports)
    connections = ", ".join(f".{name}({name})" for _, name in ports)
    lines = [f"module {base}_ASAP7_75t_{flavour} ({names});"]
    lines += [f"  {direction} {name};" for direction, name in ports]
    lines.append(f"  {base}_ASAP7_75t_R u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Write LVT and SLVT wrappers around the kit's RVT cell models, for netlist simulation.")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("models", nargs="+", type=Path)
    args = parser.parse_args()

    modules = ["`timescale 1ns / 1ps"]
    count = 0
    for model in args.models:
        for base, ports in cells(model):
            for flavour in FLAVOURS:
                modules.append(wrapper(base, ports, flavour))
            count += 1
    if count == 0:
        sys.exit("no RVT cell models found")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n\n".join(modules) + "\n")
    print(f"{count} cells, {count * len(FLAVOURS)} wrappers in {args.output}")


if __name__ == "__main__":
    main()
