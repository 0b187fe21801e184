#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import textwrap

TITLE = re.compile(r"^Gray pointer buses of (\w+) from extracted parasitics, limits ([\d.]+) ps delay and ([\d.]+) ps skew$")
COUNTS = re.compile(r"^buses listed (\d+), found (\d+), single-bit synchronizers (\d+)$")
HEADER = "bus corner launch capture bits worst_ps skew_ps result".split()
ROW = re.compile(r"^(\S+)\s+(slow|fast)\s+(\S+)\s+(\S+)\s+(\d+)/(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(pass|fail)$")
BITS_HEADER = "bus corner bit clock latency_ps delay_ps arrival_ps".split()
BIT = re.compile(r"^\S+\s+(slow|fast)\s+\d+\s+\S+\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+$")
CORNERS = {"slow": "SS", "fast": "FF"}


class ReportError(Exception):
    pass


def read_list(path):
    buses = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\S+)\s+(\d+)", line)
        if not match:
            raise ReportError(f"{path} line {number} unparsed: {line}")
        buses.append((match[1], int(match[2])))
    if not buses:
        raise ReportError(f"{path} lists no bus")
    return buses


def read_table(path, level, delay_limit, skew_limit):
    lines = pathlib.Path(path).read_text().splitlines()
    if len(lines) < 4:
        raise ReportError(f"{path}: too short")
    title = TITLE.match(lines[0])
    if not title or title[1] != level:
        raise ReportError(f"{path} line 1 unparsed: {lines[0]}")
    if float(title[2]) != delay_limit or float(title[3]) != skew_limit:
        raise ReportError(f"{path}: limits {title[2]} and {title[3]} ps, not {delay_limit} and {skew_limit} ps")
    counts = COUNTS.match(lines[1])
    if not counts:
        raise ReportError(f"{path} line 2 unparsed: {lines[1]}")
    if lines[3].split() != HEADER:
        raise ReportError(f"{path} line 4 is not the bus table header: {lines[3]}")

    rows = {}
    number = 4
    while number < len(lines) and lines[number].strip():
        match = ROW.match(lines[number])
        if not match:
            raise ReportError(f"{path} line {number + 1} unparsed: {lines[number]}")
        bus, corner, launch, capture, count, width, worst, skew, result = match.groups()
        rows[(bus, corner)] = {
            "launch": launch, "capture": capture, "count": int(count), "width": int(width),
            "worst": float(worst), "skew": float(skew), "result": result,
        }
        number += 1

    # Bit table, then an errors section only when the measurement failed.
    number += 1
    if number >= len(lines) or lines[number].split() != BITS_HEADER:
        raise ReportError(f"{path}: bit table header missing")
    for index in range(number + 1, len(lines)):
        line = lines[index]
        if not line.strip():
            rest = lines[index + 1:]
            if rest and rest[0] == "errors":
                raise ReportError(f"{path}: the measurement reported errors, first: {rest[1] if len(rest) > 1 else ''}")
            if any(other.strip() for other in rest):
                raise ReportError(f"{path} line {index + 2} unparsed: {rest[0]}")
            break
        if not BIT.match(line):
            raise ReportError(f"{path} line {index + 1} unparsed: {line}")
    return rows, int(counts[1]), int(counts[2]), int(counts[3])


def check(rows, expected, path, delay_limit, skew_limit):
    problems = []
    for bus, width in expected:
        for corner in CORNERS:
            row = rows.get((bus, corner))
            if row is None:
                problems.append(f"{path}: {bus} missing at {corner}")
                continue
            if row["count"] != width or row["width"] != width:
                problems.append(f"{path}: {bus} has {row['count']}/{row['width']} bits at {corner}, {width} listed")
            if row["worst"] >= delay_limit:
                problems.append(f"{path}: {bus} delay {row['worst']} ps at {corner}, limit {delay_limit} ps")
            if row["skew"] >= skew_limit:
                problems.append(f"{path}: {bus} skew {row['skew']} ps at {corner}, limit {skew_limit} ps")
            if row["result"] != "pass":
                problems.append(f"{path}: {bus} failed at {corner}")
    listed = {(bus, corner) for bus, _ in expected for corner in CORNERS}
    for key in sorted(set(rows) - listed):
        problems.append(f"{path}: {key[0]} at {key[1]} is not listed")
    return problems


def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def worst_of(rows, corner, key):
    candidates = [(row[key], bus) for (bus, row_corner), row in rows.items() if row_corner == corner]
    return max(candidates)


def main():
    parser = argparse.ArgumentParser(description="Gray pointer bus report of both levels in reStructuredText.")
    parser.add_argument("--list", required=True)
    parser.add_argument("--partitions", required=True)
    parser.add_argument("--port", required=True, help="table of the partition alone")
    parser.add_argument("--top", required=True, help="table of the top, timed flat")
    parser.add_argument("--delay-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--port-stamp", required=True)
    parser.add_argument("--top-stamp", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        buses = read_list(args.list)
        partitions = args.partitions.split()
        if not partitions:
            raise ReportError("no partition instance given")
        top_expected = [(f"{partition}/{bus}", width) for partition in partitions for bus, width in buses]
        port_rows, port_listed, port_found, port_single = read_table(args.port, "tarn_port", args.delay_limit, args.skew_limit)
        top_rows, top_listed, top_found, top_single = read_table(args.top, "tarn_ctr", args.delay_limit, args.skew_limit)
        problems = check(port_rows, buses, args.port, args.delay_limit, args.skew_limit)
        problems += check(top_rows, top_expected, args.top, args.delay_limit, args.skew_limit)
        if (port_listed, port_found) != (len(buses), len(buses)):
            problems.append(f"{args.port}: {port_found} buses found, {port_listed} listed, {len(buses)} expected")
        if (top_listed, top_found) != (len(top_expected), len(top_expected)):
            problems.append(f"{args.top}: {top_found} buses found, {top_listed} listed, {len(top_expected)} expected")
        if problems:
            raise ReportError("\n".join(problems))
    except (OSError, ReportError) as error:
        print(f"Error: Gray pointer bus report not written: {error}", file=sys.stderr)
        return 1

    delay_ns = args.delay_limit / 1000.0
    paragraphs = [
        f"This file is generated by ``make gray-report`` at commit {args.commit}, from the routed layouts in "
        f"``build/`` whose final stage stamps begin {args.port_stamp[:12]} (``tarn_port``) and {args.top_stamp[:12]} "
        "(``tarn_ctr``). It is not edited by hand.",
        "Every multi-bit synchronizer in the netlist samples a Gray-coded pointer of a clock-crossing FIFO: the "
        "write and read pointers of each receive lane's elastic buffer and of the transmit FIFO, "
        f"{len(buses)} buses of {buses[0][1]} bits in each partition. The top's own logic has none, since its bus "
        "crossing uses a request and acknowledge toggle. Each bus was found from its synchronizer's first stages "
        "and the register that launches each bit, and the list of expected buses was checked against what was "
        "found in both directions.",
        "The delay of a bit runs from the launch register's clock pin to the D pin of its first synchronizer "
        "stage, as the max-delay bound of the constraints counts it. The skew of a bus is the spread of its "
        "bits' arrivals at their first stages from one launch edge. Both use late arrivals, with the "
        "constraints' 5 % derate and propagated clocks, at SS and FF. The partition alone is timed on "
        "parasitics extracted again from its final DEF, the top flat with its own final SPEF and the "
        "partition's under each of the eight instances. The limits are the specification's: "
        f"{delay_ns:g} ns of delay and {args.skew_limit:g} ps of skew, both to be undercut.",
    ]
    out = ["Gray pointer buses", "=================="]
    for paragraph in paragraphs:
        out += [""] + textwrap.wrap(paragraph, 100)
    out += ["", "Summary", "-------", ""]
    summary = []
    for label, rows, count in (("partition alone", port_rows, len(buses)), ("top, in place", top_rows, len(top_expected))):
        for corner, name in CORNERS.items():
            delay, delay_bus = worst_of(rows, corner, "worst")
            skew, skew_bus = worst_of(rows, corner, "skew")
            summary.append([label, name, str(count), f"{delay:.1f}", f"``{delay_bus}``", f"{skew:.1f}", f"``{skew_bus}``", "pass"])
    out += simple_table(["Level", "Corner", "Buses", "Delay, ps", "Worst bus (delay)", "Skew, ps", "Worst bus (skew)", "Result"], summary)

    out += ["", "Partition alone", "---------------", ""]
    table = []
    for bus, _ in buses:
        slow, fast = port_rows[(bus, "slow")], port_rows[(bus, "fast")]
        table.append([f"``{bus}``", f"{slow['launch']} to {slow['capture']}", f"{slow['worst']:.1f}", f"{slow['skew']:.1f}",
                      f"{fast['worst']:.1f}", f"{fast['skew']:.1f}"])
    out += simple_table(["Bus", "Clocks", "SS delay, ps", "SS skew, ps", "FF delay, ps", "FF skew, ps"], table)

    out += ["", "In place at the top", "-------------------", "",
            "Each row is one of the partition's buses in one partition instance.", ""]
    table = []
    for partition in partitions:
        for bus, _ in buses:
            slow, fast = top_rows[(f"{partition}/{bus}", "slow")], top_rows[(f"{partition}/{bus}", "fast")]
            table.append([partition, f"``{bus}``", f"{slow['launch']} to {slow['capture']}", f"{slow['worst']:.1f}",
                          f"{slow['skew']:.1f}", f"{fast['worst']:.1f}", f"{fast['skew']:.1f}"])
    out += simple_table(["Instance", "Bus", "Clocks", "SS delay, ps", "SS skew, ps", "FF delay, ps", "FF skew, ps"], table)

    pathlib.Path(args.output).write_text("\n".join(out) + "\n")
    print("\n".join(simple_table(["Level", "Corner", "Buses", "Delay, ps", "Worst bus (delay)", "Skew, ps", "Worst bus (skew)", "Result"], summary)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
