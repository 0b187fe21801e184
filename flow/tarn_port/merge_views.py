"""Merges a corner's functional and shift-mode views of the partition: merge_views.py FUNC SHIFT OUT."""

import re
import sys

SHIFT_CLOCK = "scan_clk"
PREFIX = "shift_"


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is the first at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def groups(text, pattern):
    """(name, start, end) of each group whose head matches pattern, at any depth."""
    found = []
    for match in re.finditer(pattern, text):
        found.append((match.group(1), match.start(), group_end(text, match.end() - 1)))
    return found


def pin_groups(text):
    return {name: (start, end) for name, start, end in groups(text, r'\n\s*pin\("([^"]+)"\)\s*\{')}


def timing_groups(pin_text):
    return [pin_text[start:end] for _, start, end in groups(pin_text, r'()\btiming\(\)\s*\{')]


def related_pin(timing_text):
    match = re.search(r'related_pin\s*:\s*"([^"]+)"', timing_text)
    return match.group(1) if match else None


# The functional view keeps every group. The shift view adds each timing group whose related pin is
# scan_clk, and the scan_clk pin's own clock groups, which the functional view lacks because its mode
# holds scan_clk low. Their table templates are copied with a prefix, so that none clashes.
def main():
    func_path, shift_path, out_path = sys.argv[1:4]
    func_text = open(func_path).read()
    shift_text = open(shift_path).read()

    # TEMPLATES
    templates = groups(shift_text, r'\n\s*lu_table_template\((\w+)\)\s*\{')
    if not templates:
        sys.exit(f"no table template in {shift_path}")
    names = {name for name, _, _ in templates}

    def renamed(group_text):
        return re.sub(r'\((\w+)\)', lambda m: f"({PREFIX}{m.group(1)})" if m.group(1) in names else m.group(0),
                      group_text)

    copied = "".join(renamed(shift_text[start:end]) for _, start, end in templates)

    # SHIFT ARCS
    shift_pins = pin_groups(shift_text)
    func_pins = pin_groups(func_text)
    additions = {}
    for pin, (start, end) in shift_pins.items():
        if pin not in func_pins:
            sys.exit(f"pin {pin} of {shift_path} is missing from {func_path}")
        pin_text = shift_text[start:end]
        picked = []
        for timing in timing_groups(pin_text):
            if related_pin(timing) == SHIFT_CLOCK or (pin == SHIFT_CLOCK and related_pin(timing) is None):
                picked.append(renamed(timing))
        if picked:
            additions[pin] = picked
    if SHIFT_CLOCK not in additions:
        sys.exit(f"{shift_path} has no clock group on {SHIFT_CLOCK}")

    # The functional view's own groups on scan_clk describe a stopped clock and give way.
    for timing in timing_groups(func_text[slice(*func_pins[SHIFT_CLOCK])]):
        if related_pin(timing) in (None, SHIFT_CLOCK):
            sys.exit(f"{func_path} already times {SHIFT_CLOCK}")

    # MERGE
    # Insert from the end of the file backwards, so that earlier positions stay valid.
    inserts = [(end - 1, "".join("\n      " + timing for timing in timings) + "\n    ")
               for pin, timings in additions.items() for start, end in [func_pins[pin]]]
    last_template = groups(func_text, r'\n\s*lu_table_template\((\w+)\)\s*\{')[-1][2]
    inserts.append((last_template, copied))
    merged = func_text
    for position, text in sorted(inserts, reverse=True):
        merged = merged[:position] + text + merged[position:]

    with open(out_path, "w") as out:
        out.write(merged)
    arcs = sum(len(timings) for timings in additions.values())
    print(f"{out_path}: {arcs} shift-mode groups on {len(additions)} pins, {len(templates)} templates")


if __name__ == "__main__":
    main()
