"""Counts the scan flip-flops under a module of gate-level netlists, each module once per instance."""
import re
import sys

SCAN_CELL = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            modules[match.group(1)] = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", match.group(2), re.M)
    return modules


def count(modules, name):
    total = 0
    for master in modules[name]:
        if SCAN_CELL.match(master):
            total += 1
        elif master in modules and master != name:
            total += count(modules, master)
    return total


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: scan_flops.py TOP NETLIST [NETLIST ..]")
    modules = read_modules(sys.argv[2:])
    if sys.argv[1] not in modules:
        sys.exit(f"no module {sys.argv[1]} in the netlists")
    print(count(modules, sys.argv[1]))


if __name__ == "__main__":
    main()
