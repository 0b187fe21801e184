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

# KINDS FOR THE TABLE
# Physical cells and the flow's own insertions are told by master and instance name. The flip-flops'
# output inverters are the inverters whose input is a flip-flop's QN, since the kit's flip-flops have no
# true output.
KINDS = [
    "flip-flops", "lockup latches", "flip-flop output inverters", "logic", "ties", "clock gates",
    "port buffers", "scan-enable buffers", "hold buffers", "ECO delay cells", "clock-tree buffers",
    "repair buffers",
]
PHYSICAL_KINDS = ["taps and row ends", "fill and decap"]
NAME_KINDS = [
    (re.compile(r"eco_hold_"), "ECO delay cells"),
    (re.compile(r"hold\d+$"), "hold buffers"),
    (re.compile(r"(clkbuf_|clock_input_|memory_clock_|buf\d+$)"), "clock-tree buffers"),
    (re.compile(r"(input|output)\d+$"), "port buffers"),
    (re.compile(r"scan_enable_"), "scan-enable buffers"),
    (re.compile(r"(rebuffer|load_slew|max_length|wire|split)\d+$"), "repair buffers"),
]
FLOP_MASTERS = ("DFF", "SDF")
INSTANCE_PATTERN = re.compile(r"^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DEF_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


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


def table_kind(name, master, output_inverter):
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith("TAPCELL"):
        return "taps and row ends"
    plain = name.lstrip("\\")
    for pattern, kind in NAME_KINDS:
        if pattern.match(plain):
            return kind
    if master.startswith(FLOP_MASTERS):
        return "flip-flops"
    if master.startswith(("DLL", "DHL")):
        return "lockup latches"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("TIE"):
        return "ties"
    if output_inverter:
        return "flip-flop output inverters"
    return "logic"


def netlist_cells(path):
    """Instances of a gate-level netlist as (name, master, output inverter)."""
    text = pathlib.Path(path).read_text()
    instances = []
    flop_outputs = set()
    for master, name, pins in INSTANCE_PATTERN.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN_PATTERN.findall(pins)}
        instances.append((name.strip(), master, connections))
        if master.startswith(FLOP_MASTERS) and "QN" in connections:
            flop_outputs.add(connections["QN"])
    return [(name, master, master.startswith("INV") and connections.get("A") in flop_outputs)
            for name, master, connections in instances]


def def_design(path):
    """Components of a DEF as (name, master, output inverter, orientation, x, y), and its core, units and blockage."""
    masters = {}
    placement = {}
    rows = []
    blockage = None
    units = 1000
    flop_nets = set()
    inverter_nets = {}
    section = None
    pairs = []
    connecting = False
    net = 0
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "END":
                section = None
                continue
            if word in ("COMPONENTS", "NETS", "BLOCKAGES"):
                section = word
                continue
            if section is None:
                if word == "UNITS":
                    units = int(line.split()[3])
                elif word == "ROW":
                    fields = line.split()
                    rows.append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]) * int(fields[11])))
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    masters[name] = master
                    placement[name] = (orientation, int(x), int(y))
                elif line.lstrip().startswith("-"):
                    raise ValueError(f"{path}: component line unparsed: {line.strip()}")
            elif section == "BLOCKAGES":
                match = re.match(r"\s*-\s+PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
                if match:
                    blockage = tuple(int(value) for value in match.groups())
            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("-"):
                    net += 1
                    pairs = DEF_PAIR.findall(stripped.split("+", 1)[0])
                    connecting = "+" not in stripped and ";" not in stripped
                elif connecting:
                    pairs += DEF_PAIR.findall(stripped.split("+", 1)[0])
                    connecting = "+" not in stripped and ";" not in stripped
                else:
                    continue
                if not connecting:
                    for instance, pin in pairs:
                        master = masters.get(instance, "")
                        if pin == "QN" and master.startswith(FLOP_MASTERS):
                            flop_nets.add(net)
                        elif pin == "A" and master.startswith("INV"):
                            inverter_nets[instance] = net
                    pairs = []
    if not masters or not rows:
        raise ValueError(f"{path}: no placed components or no rows")
    cells = [(name, master, inverter_nets.get(name) in flop_nets, *placement[name]) for name, master in masters.items()]
    return cells, rows, units, blockage


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] in (["MACRO"], ["SITE"]) and len(fields) == 2:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[:1] == ["END"] and fields[1:2] == [macro]:
                macro = None
    return sizes


def settings_value(path, name):
    match = re.search(rf"^set {name} (\S+)", pathlib.Path(path).read_text(), re.MULTILINE)
    if not match:
        raise ValueError(f"{path} does not set {name}")
    return float(match[1])


def utilization(cells, rows, units, blockage, sizes, halo):
    """Area of cells and taps, fill left out, over the core less blocks with their halos and the notch."""
    height = sizes[rows[0][0]][1]
    core = (min(x for _, x, _, _ in rows) / units, min(y for _, _, y, _ in rows) / units,
            max(x + width for _, x, _, width in rows) / units, max(y for _, _, y, _ in rows) / units + height)
    free = (core[2] - core[0]) * (core[3] - core[1])
    if blockage:
        x0, y0, x1, y1 = [value / units for value in blockage]
        free -= max(0.0, min(x1, core[2]) - max(x0, core[0])) * max(0.0, min(y1, core[3]) - max(y0, core[1]))
    area = 0.0
    for name, master, _, orientation, x, y in cells:
        if master not in sizes:
            raise ValueError(f"no size for {master}")
        width, tall = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if master.endswith("_ASAP7_75t_R") or master.endswith("_ASAP7_75t_L") or master.endswith("_ASAP7_75t_SL"):
            if not master.startswith(("FILLER", "DECAP")):
                area += width * tall
        else:
            free -= (width + 2 * halo[0]) * (tall + 2 * halo[1])
    return area, free


def table(args):
    sizes = lef_sizes(args.lef)
    halo = (settings_value(args.top_settings, "halo_x"), settings_value(args.top_settings, "halo_y"))
    columns = []
    for item in args.stage:
        label, path = item.split("=", 1)
        counts = collections.Counter()
        blocks = collections.Counter()
        if path.endswith(".v"):
            cells = netlist_cells(path)
            area = free = None
        else:
            cells, rows, units, blockage = def_design(path)
            area, free = utilization(cells, rows, units, blockage, sizes, halo)
        for name, master, inverter, *_ in cells:
            if not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
                blocks[master] += 1
                continue
            counts[table_kind(name, master, inverter)] += 1
        if not sum(counts.values()):
            raise ValueError(f"{path}: no cell of the kit found")
        columns.append((label, counts, blocks, area, free))

    width = max(len(kind) for kind in KINDS + PHYSICAL_KINDS) + 2
    print(f"{'':<{width}}" + "".join(f"{label:>16}" for label, *_ in columns))
    for kind in KINDS:
        print(f"{kind:<{width}}" + "".join(f"{counts[kind]:>16,}" for _, counts, *_ in columns))
    print(f"{'cells':<{width}}" + "".join(f"{sum(counts[kind] for kind in KINDS):>16,}" for _, counts, *_ in columns))
    for kind in PHYSICAL_KINDS:
        print(f"{kind:<{width}}" + "".join(f"{counts[kind]:>16,}" for _, counts, *_ in columns))
    print(f"{'all standard cells':<{width}}" + "".join(f"{sum(counts.values()):>16,}" for _, counts, *_ in columns))
    for master in sorted({master for _, _, blocks, *_ in columns for master in blocks}):
        print(f"{master:<{width}}" + "".join(f"{blocks[master]:>16,}" for _, _, blocks, *_ in columns))
    print(f"{'cell area, um2':<{width}}" + "".join(f"{area:>16,.0f}" if area is not None else f"{'':>16}" for *_, area, _ in columns))
    print(f"{'free core area, um2':<{width}}" + "".join(f"{free:>16,.0f}" if free is not None else f"{'':>16}" for *_, free in columns))
    print(f"{'utilization':<{width}}" + "".join(f"{100 * area / free:>15.1f}%" if area is not None else f"{'':>16}" for *_, area, free in columns))

    # Whole block
    by_label = {label: counts for label, counts, *_ in columns}
    for stage, name in (("place", "placement"), ("final", "the end of the flow")):
        port = by_label.get(f"port/{stage}")
        top = by_label.get(f"top/{stage}")
        if port is None or top is None:
            continue
        port_cells = sum(port[kind] for kind in KINDS)
        top_cells = sum(top[kind] for kind in KINDS)
        partitions = args.partitions
        print(f"whole block at {name}: {top_cells:,} top + {partitions} x {port_cells:,} partition = "
              f"{top_cells + partitions * port_cells:,} cells, taps and fill aside")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cell counts by kind and threshold voltage.")
    parser.add_argument("--netlist", action="append", default=[], metavar="LABEL=FILE")
    parser.add_argument("--placed", action="append", default=[], metavar="LABEL=FILE")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=FILE",
                        help="netlist (.v) or DEF of one level and stage, for the table by kind")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top-settings")
    parser.add_argument("--partitions", type=int, default=8)
    args = parser.parse_args()

    if args.stage:
        try:
            return table(args)
        except (OSError, ValueError) as error:
            print(f"Error: {error}", file=sys.stderr)
            return 1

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
