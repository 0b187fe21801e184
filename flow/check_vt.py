#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = ("R", "L", "SL", "SRAM")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical cells carry no logic, so they take no part in the share.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)\w*_ASAP7_75t_\w+$")


class ParseError(Exception):
    pass


# DEF
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
COMPONENTS_START = re.compile(r"^COMPONENTS\s+(\d+)\s*;")


def def_masters(path):
    masters = Counter()
    declared = None
    inside = False
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if not inside:
                start = COMPONENTS_START.match(text)
                if start:
                    declared = int(start.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not text or text.startswith("+"):
                continue
            component = COMPONENT.match(text)
            if not component:
                raise ParseError(f"{path}:{number}: component not understood: {text[:80]}")
            masters[component.group(2)] += 1
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared}, {sum(masters.values())} read")
    return masters


# VERILOG
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "wand", "wor", "parameter", "localparam", "defparam", "specparam"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(?:[A-Za-z_][\w$]*|ESCAPED)\s*(?:\[[^\]]*\]\s*)?\(", re.S)
MODULE = re.compile(r"^module\s+([A-Za-z_][\w$]*|ESCAPED)")


def verilog_masters(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    text = re.sub(r"\\\S+", "ESCAPED", text)
    text = re.sub(r"\bendmodule\b", ";", text)

    # Instances are counted per module, then multiplied out from the top.
    modules = {}
    instantiated = set()
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0].split("(")[0]
        if word == "module":
            header = MODULE.match(statement)
            if not header:
                raise ParseError(f"{path}: module header not understood: {statement[:80]}")
            current = modules.setdefault(header.group(1), Counter())
            continue
        if word in KEYWORDS:
            continue
        instance = INSTANCE.match(statement)
        if not instance or current is None:
            raise ParseError(f"{path}: statement not understood: {' '.join(statement.split())[:80]}")
        current[instance.group(1)] += 1
        instantiated.add(instance.group(1))

    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise ParseError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")

    def flatten(name, seen):
        if name in seen:
            raise ParseError(f"{path}: module {name} instantiates itself")
        masters = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, seen | {name}).items():
                    masters[leaf] += count * leaf_count
            else:
                masters[master] += count
        return masters

    return flatten(tops[0], set())


def main():
    parser = argparse.ArgumentParser(
        description="Count the standard cells of a DEF or Verilog netlist by threshold flavour and hold SLVT to its share.")
    parser.add_argument("netlist", type=Path, help="placed DEF or synthesized Verilog")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, in percent")
    args = parser.parse_args()

    try:
        if args.netlist.suffix == ".def":
            masters = def_masters(args.netlist)
        elif args.netlist.suffix in (".v", ".sv"):
            masters = verilog_masters(args.netlist)
        else:
            raise ParseError(f"{args.netlist}: neither DEF nor Verilog")
    except (OSError, ParseError) as error:
        print(f"check-vt: {error}", file=sys.stderr)
        return 1

    flavours = Counter()
    physical = 0
    blocks = Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            physical += count
            continue
        cell = CELL.match(master)
        if cell:
            flavours[cell.group(1)] += count
        else:
            blocks[master] += count

    total = sum(flavours.values())
    print(f"{args.netlist}")
    print(f"{'flavour':<8} {'cells':>9} {'share':>7}")
    for flavour in FLAVOURS:
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"{NAMES[flavour]:<8} {flavours[flavour]:>9} {share:>6.1f}%")
    print(f"{'total':<8} {total:>9}")
    print(f"fill, tap and decap cells left out: {physical}")
    for master, count in sorted(blocks.items()):
        print(f"block left out: {master} x{count}")

    if total == 0:
        print("check-vt FAIL: no standard cells found")
        return 1
    share = 100.0 * flavours["SL"] / total
    if share > args.limit:
        print(f"check-vt FAIL: SLVT share {share:.1f}% above {args.limit:.1f}%")
        return 1
    print(f"check-vt pass: SLVT share {share:.1f}%, at most {args.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
