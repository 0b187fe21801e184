import re
from collections import Counter

import pya

# UNITS
# Instance names keep the RTL hierarchy only on registers and on the cells that the flow names after
# them. Every other cell takes the unit that most of its neighbours belong to, the cells it drives and
# the cells that drive it alike, one round of neighbours at a time, so that it joins the nearest unit.
units = [
    ("clock, reset, scan and port buffers", r"(clkbuf_|clock_input_|memory_clock_|scan_enable_|eco_hold_|input\d+$|output\d+$|"
     r"u_core_reset_sync\.|g_port_reset|port_rst_q)", 0x6f6f6f),
    ("descriptors", r"u_input_\d+\.u_desc\.", 0x4e79a7),
    ("input schedulers", r"u_input_\d+\.u_sched\.", 0xe15759),
    ("VL buffer write and read", r"u_input_\d+\.u_(write|reader|ram)\.", 0xedc948),
    ("lookup", r"u_input_\d+\.u_lookup\.", 0xff9da7),
    ("uplinks", r"u_input_\d+\.u_uplink\.", 0xb07aa1),
    ("crossbar", r"u_crossbar\.", 0x59a14f),
    ("downlink FIFOs", r"u_output_\d+\.u_downlink\.", 0xf28e2b),
    ("output arbiters", r"(u_output_\d+\.|u_grant\.)", 0x76b7b2),
    ("AHB slave and registers", r"(u_regs\.|u_ahb_slave\.|u_hreset_sync\.|u_core_reset_bus_sync\.)", 0x9c755f),
]
unassigned = ("other", 0xc8c8c8)
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# LIBRARY
sizes = {}
outputs = {}
classes = {}
for path in lefs.split():
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            outputs[macro] = set()
        elif macro and words[0] == "CLASS" and pin is None:
            classes[macro] = words[1]
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif pin and words == ["END", pin]:
            pin = None
        elif macro and words == ["END", macro]:
            macro = None

# LAYOUT
dbu = 1000.0
die = None
notch = None
components = {}
nets = []
section = None
with open(design) as channel:
    for line in channel:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[2]) / dbu, int(words[3]) / dbu, int(words[6]) / dbu, int(words[7]) / dbu]
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
            section = words[0]
            net = None
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = words.index("(")
            components[words[1]] = (words[2], int(words[place + 1]) / dbu, int(words[place + 2]) / dbu, words[place + 4])
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
            notch = [int(words[4]) / dbu, int(words[5]) / dbu, int(words[8]) / dbu, int(words[9]) / dbu]
        elif section == "NETS":
            if words[0] == "-":
                net = []
                nets.append(net)
                words = words[2:]
            if net is None:
                continue
            for index, word in enumerate(words):
                if word == "+" or word == ";":
                    net = None
                    break
                if word == "(" and words[index + 1] != "PIN":
                    net.append((words[index + 1], words[index + 2]))

# LABELS
patterns = [(name, re.compile(pattern)) for name, pattern, _ in units]
# The register files count as neighbours, under the name of their wrapper, and the partitions do not.
label = {}
logic = []
neighbours = {}
for name, (master, _, _, _) in components.items():
    if physical.match(master) or master == "tarn_port":
        continue
    if classes.get(master) != "BLOCK":
        logic.append(name)
    neighbours[name] = []
    for unit, pattern in patterns:
        if pattern.match(name):
            label[name] = unit
            break

for net in nets:
    cells = [inst for inst, _ in net if inst in neighbours]
    drivers = [inst for inst, pin in net if inst in neighbours and pin in outputs[components[inst][0]]]
    for driver in drivers:
        for cell in cells:
            if cell != driver:
                neighbours[driver].append(cell)
                neighbours[cell].append(driver)

named = sum(1 for name in logic if name in label)
while True:
    found = {}
    for name in logic:
        if name in label:
            continue
        votes = Counter(label[other] for other in neighbours[name] if other in label)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    label.update(found)
left = [name for name in logic if name not in label]
print("unit_image: %d logic cells, %d named by their hierarchy, %d by their neighbours, %d left over %s" %
      (len(logic), named, len(logic) - named - len(left), len(left), " ".join(left[:10])))

# DRAWING
text_size = 5.0
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tarn_ctr")


def box(x0, y0, x1, y1):
    return pya.Box(int(round(x0 * 1000)), int(round(y0 * 1000)), int(round(x1 * 1000)), int(round(y1 * 1000)))


def label_text(text, x, y, size=text_size):
    return pya.Text(text, pya.Trans(pya.Point(int(round(x * 1000)), int(round(y * 1000)))), int(size * 1000), -1)


colors = {name: color for name, _, color in units}
colors[unassigned[0]] = unassigned[1]
layers = {}
for number, name in enumerate(list(colors) + ["partition", "memory", "notch", "die", "text"]):
    layers[name] = layout.layer(number + 1, 0)

area = Counter()
count = Counter()
for name in logic:
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    unit = label.get(name, unassigned[0])
    top.shapes(layers[unit]).insert(box(x, y, x + width, y + height))
    area[unit] += width * height
    count[unit] += 1

for name, (master, x, y, orient) in components.items():
    if classes.get(master) != "BLOCK":
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "partition" if master == "tarn_port" else "memory"
    top.shapes(layers[kind]).insert(box(x, y, x + width, y + height))
    if kind == "partition":
        top.shapes(layers["text"]).insert(label_text(name, x + 4, y + height / 2))

top.shapes(layers["notch"]).insert(box(*notch))
top.shapes(layers["text"]).insert(label_text("forwarding engine", notch[0] + 4, notch[1] + 13))
outline = pya.Region(box(*die)) - pya.Region(box(*notch))
top.shapes(layers["die"]).insert(outline)

# LEGEND
columns = 3
legend_y = die[1] - 12.0
column = (die[2] - die[0]) / columns
legend_size = 4.5
entries = [name for name, _, _ in units] + ([unassigned[0]] if count[unassigned[0]] else [])
captions = ["%s, %d cell%s" % (name, count[name], "" if count[name] == 1 else "s") for name in entries]
entries += ["partition", "memory"]
captions += ["port partitions (abstract)", "register files"]
for index, (name, caption) in enumerate(zip(entries, captions)):
    x = die[0] + (index % columns) * column
    y = legend_y - (index // columns) * 10.0
    top.shapes(layers[name]).insert(box(x, y, x + 6, y + 6))
    top.shapes(layers["text"]).insert(label_text(caption, x + 9, y + 0.5, legend_size))
bottom = legend_y - ((len(entries) - 1) // columns) * 10.0 - 4.0

# PICTURE
view = pya.LayoutView()
cellview = view.cellview(view.create_layout(True))
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(text_size))
styles = {name: (color, color, 0) for name, color in colors.items()}
styles["partition"] = (0xf4f4f4, 0x808080, 0)
styles["memory"] = (0xa0a0a0, 0x404040, 0)
styles["notch"] = (0xffffff, 0x000000, 5)
styles["die"] = (0xffffff, 0x000000, 1)
styles["text"] = (0x202020, 0x202020, 0)
order = ["partition", "memory", "notch"] + list(colors) + ["die", "text"]
for name in order:
    fill, frame, dither = styles[name]
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (layout.get_info(layers[name]).layer)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = 2.0
view.zoom_box(pya.DBox(die[0] - margin, bottom - margin, die[2] + margin, die[3] + margin))
image_width = int(width_px)
image_height = int(round(image_width * (die[3] - bottom + 2 * margin) / (die[2] - die[0] + 2 * margin)))
view.save_image(out, image_width, image_height)

for name in entries[:-2]:
    print("unit_image: %-36s %7d cells %9.1f um2" % (name, count[name], area[name]))
print("unit_image: %s, %d x %d" % (out, image_width, image_height))
