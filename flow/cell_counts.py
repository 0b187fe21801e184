#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

CELL_PATTERN = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)
COMPONENT_PATTERN = re.compile(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\b", re.MULTILINE)
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def kind_of(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith("TIE"):
        return "ties"
    return "logic"


def count(cells):
    kinds = collections.Counter()
    vts = collections.Counter()
    taps = 0
    for cell in cells:
        if cell.startswith(PHYSICAL_ONLY):
            taps += cell.startswith("TAPCELL")
            continue
        kinds[kind_of(cell)] += 1
        vts[VT_NAMES[cell.rsplit("_", 1)[1]]] += 1
    return kinds, vts, taps


def report(label, source, cells):
    kinds, vts, taps = count(cells)
    total = sum(kinds.values())
    slvt = 100.0 * vts["SLVT"] / total if total else 0.0
    fields = [f"{name} {kinds[name]}" for name in ("flip-flops", "clock gates", "buffers", "inverters", "logic", "ties")]
    vt_fields = [f"{name} {vts[name]}" for name in ("RVT", "LVT", "SLVT")]
    print(f"{label:<28} {source:<10} {total:>8}   {', '.join(fields)}")
    print(f"{'':<28} {'':<10} {'':>8}   {', '.join(vt_fields)}, SLVT {slvt:.1f}%" + (f", taps {taps}" if taps else ""))


def main():
    parser = argparse.ArgumentParser(description="Cell counts by kind and threshold voltage.")
    parser.add_argument("--netlist", action="append", default=[], metavar="LABEL=FILE")
    parser.add_argument("--placed", action="append", default=[], metavar="LABEL=FILE")
    args = parser.parse_args()

    print(f"{'design':<28} {'stage':<10} {'cells':>8}   detail")
    for item in args.netlist:
        label, path = item.split("=", 1)
        report(label, "synthesis", CELL_PATTERN.findall(pathlib.Path(path).read_text()))
    for item in args.placed:
        label, path = item.split("=", 1)
        report(label, "placement", COMPONENT_PATTERN.findall(pathlib.Path(path).read_text()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
