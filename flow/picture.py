# klayout -zz -r flow/picture.py -rd def=DEF -rd out=PNG -rd platform=DIR [-rd mark=NAMES]
import collections
import glob
import re
import sys

import pya

platform = globals()["platform"]


# KLayout ends with status 0 on sys.exit with a message, so the message and
# the status are given apart
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# sizes of the cells and macros
sizes = {}
for path in sorted(glob.glob(f"{platform}/lef/*.lef")):
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# components, pins and the connections of the nets from the routed DEF
die = None
section = None
components = {}
pins = {}
nets = collections.defaultdict(list)
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
with open(globals()["def"]) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = pya.DBox(float(words[2]) / dbu, float(words[3]) / dbu, float(words[6]) / dbu, float(words[7]) / dbu)
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = words.index("(")
            x, y = float(words[place + 1]) / dbu, float(words[place + 2]) / dbu
            components[words[1]] = (words[2], x, y, words[place + 4])
        elif section == "PINS" and words[0] == "-":
            pin = words[1]
            special = "SPECIAL" in words
        elif section == "PINS" and words[:2] in (["+", "FIXED"], ["+", "PLACED"]) and not special:
            pins[pin] = (float(words[3]) / dbu, float(words[4]) / dbu)
        elif section == "NETS" and words[0] == "-":
            net = words[1]
            head = line.split("+")[0].split(";")[0]
            nets[net] = connection.findall(head)
            collecting = "+" not in line and ";" not in line
        elif section == "NETS" and collecting:
            head = line.split("+")[0].split(";")[0]
            nets[net] += connection.findall(head)
            collecting = "+" not in line and ";" not in line
if die is None or not components or not pins or not nets:
    fail("the DEF has no die area, components, pins or nets")


def plain(name):
    return name.replace("\\", "")


def outline(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# units by instance path
unit_colours = {
    "lane 0": "#8db8e8",
    "lane 1": "#98d68c",
    "lane 2": "#c2a5e3",
    "lane 3": "#f5b971",
    "reorder buffer": "#f29ec4",
    "egress": "#e6df6a",
    "scoreboard": "#79d2c9",
    "read-return ingress": "#c9a27e",
    "host ingress": "#f08c8c",
    "top level": "#c8c8c8",
}
unit_prefixes = [
    (re.compile(r"g_lane\[(\d+)\]"), "lane {}"),
    (re.compile(r"u_reorder_buffer\."), "reorder buffer"),
    (re.compile(r"u_egress\."), "egress"),
    (re.compile(r"u_scoreboard\."), "scoreboard"),
    (re.compile(r"u_return_ingress\."), "read-return ingress"),
    (re.compile(r"u_host_ingress\."), "host ingress"),
]


def unit_of(name):
    for prefix, unit in unit_prefixes:
        match = prefix.match(name)
        if match:
            return unit.format(*match.groups())
    if name.startswith("u_") or "$" in name:
        return "top level"
    return None


# macros by function
macro_labels = [
    (re.compile(r"g_lane\[(\d+)\]\.u_lane\.g_bank\[(\d+)\]\."), "lane {} bank {}"),
    (re.compile(r"u_reorder_buffer\.g_pair\[(\d+)\]\.g_half\[(\d+)\]\."), "reorder pair {} half {}"),
    (re.compile(r"u_return_ingress\.g_buffer\[(\d+)\]\."), "read-return\nbuffer {}"),
    (re.compile(r"u_host_ingress\.g_buffer\[(\d+)\]\."), "host\nbuffer {}"),
    (re.compile(r"u_scoreboard\.u_pages\."), "scoreboard\npages"),
]
macros = []
cells = {}
physical = ("TAPCELL", "FILLER", "DECAP")
for name, (master, x, y, orient) in components.items():
    if master.startswith("fake"):
        label = None
        for pattern, text in macro_labels:
            match = pattern.match(plain(name))
            if match:
                label = text.format(*match.groups())
        if label is None:
            fail(f"macro {plain(name)} ({master}) has no label")
        macros.append((outline(master, x, y, orient), label))
    elif not master.startswith(physical):
        cells[name] = unit_of(plain(name))

# Synthesis flattens the gates to bare numbers, so every unnamed cell takes
# the unit that most of its neighbours have. Scan, clock and wide nets are
# left out, since they cross the units.
neighbours = collections.defaultdict(set)
for net, ends in nets.items():
    members = [inst for inst, pin in ends if inst in cells and pin not in ("SI", "SE", "CLK")]
    if len(members) <= 16:
        for inst in members:
            neighbours[inst].update(members)
for _ in range(30):
    guesses = {}
    for inst, unit in cells.items():
        if unit is None:
            votes = collections.Counter(cells[other] for other in neighbours[inst] if cells[other])
            if votes:
                guesses[inst] = votes.most_common(1)[0][0]
    if not guesses:
        break
    cells.update(guesses)

# test clock muxes, behind the buffers of the functional clock ports
loads = collections.defaultdict(list)
drives = {}
for net, ends in nets.items():
    for inst, pin in ends:
        if inst != "PIN":
            loads[net].append(inst)
            if pin == "Y":
                drives[inst] = net
clock_muxes = []
for port in ("core_clk", "chan_clk", "host_clk"):
    net = port
    while True:
        sinks = sorted({inst for inst in loads[net] if drives.get(inst) != net})
        if len(sinks) != 1:
            fail(f"{port} drives {len(sinks)} cells, not its clock mux alone")
        master = components[sinks[0]][0]
        if not master.startswith("BUF"):
            break
        net = drives[sinks[0]]
    clock_muxes.append((sinks[0], port))

# pins by interface, marked on their edges
pin_groups = [
    (re.compile(r"request_"), "request"),
    (re.compile(r"return_"), "return"),
    (re.compile(r"host_(?!clk|rst)"), "host"),
    (re.compile(r"program_"), "program"),
    (re.compile(r".*_clk$"), "clocks"),
    (re.compile(r".*_rst_n$"), "resets"),
    (re.compile(r"scan_in"), "scan in"),
    (re.compile(r"scan_out"), "scan out"),
    (re.compile(r"scan_en|test_mode"), "scan enable, test mode"),
]
grouped = collections.defaultdict(list)
for pin, location in pins.items():
    group = next((group for pattern, group in pin_groups if pattern.match(plain(pin))), None)
    if group is None:
        fail(f"pin {plain(pin)} belongs to no interface")
    grouped[group].append((plain(pin), location))

# layers and colours, from the bottom up
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(fill, frame=None, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame or fill, width))
    return top.shapes(index)


die_layer = layer("#ffffff", "#000000", 1)
unit_layers = {unit: layer(colour) for unit, colour in unit_colours.items()}
macro_layer = layer("#f4f4f4", "#303030", 2)
pin_colours = {"request": "#2a9d8f", "return": "#8c5a2b", "host": "#c62828", "program": "#9a9b10",
               "clocks": "#000000", "resets": "#ff7f0e", "scan in": "#7f7f7f", "scan out": "#7f7f7f",
               "scan enable, test mode": "#7f7f7f"}
pin_layers = {group: layer(colour) for group, colour in pin_colours.items()}
mark_layer = layer("#d00000", "#d00000", 1)
halo_layer = layer("#ffffff")
mux_layer = layer("#000000")
text_layer = layer("#202020")

font = pya.TextGenerator.default_generator()
advance = font.dwidth() / font.dheight()


def write(text, anchor, size, angle=0, align="center"):
    lines = text.split("\n")
    region = pya.Region()
    for row, line in enumerate(lines):
        piece = font.text(line, layout.dbu, size)
        shift = {"center": -piece.bbox().width() / 2, "left": 0, "right": -piece.bbox().width()}[align]
        region += piece.moved(int(shift), int(-row * 1.1 * size / layout.dbu))
    box = region.bbox()
    region.move(0, -box.center().y)
    rotation = pya.ICplxTrans(1, angle, False, 0, 0)
    place = pya.ICplxTrans(pya.Vector(round(anchor.x / layout.dbu), round(anchor.y / layout.dbu)))
    region.transform(place * rotation)
    text_layer.insert(region)
    return region.bbox().to_dtype(layout.dbu)


def fitted(text, box, largest=5.0):
    lines = text.split("\n")
    longest = max(len(line) for line in lines)
    along, across = max(box.width(), box.height()), min(box.width(), box.height())
    size = min(largest, 0.85 * along / (advance * longest), 0.85 * across / (1.1 * len(lines)))
    write(text, box.center(), size, 90 if box.height() > box.width() else 0)


def edge(x, y):
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    return min(distances, key=distances.get)


def ring(box):
    return pya.Region(box.to_itype(layout.dbu)) - pya.Region(box.enlarged(-0.8, -0.8).to_itype(layout.dbu))


# die, cells and macros
die_layer.insert(die)
for name, unit in cells.items():
    master, x, y, orient = components[name]
    unit_layers[unit or "top level"].insert(outline(master, x, y, orient))
for box, label in macros:
    macro_layer.insert(box)
    fitted(label, box)

# cells that an ECO added, drawn larger than they are so that they show
marked = []
if "mark" in globals():
    with open(globals()["mark"]) as handle:
        marked = [line.strip() for line in handle if line.strip()]
    for name in marked:
        if name not in components:
            fail(f"marked cell {name} is not in the layout")
        mark_layer.insert(outline(*components[name]).enlarged(0.6, 0.6))

# pins as ticks outside the die, every clock pin named and the interfaces
# labelled at their middle
tick = 2.5
for group, members in grouped.items():
    shapes = pin_layers[group]
    for name, (x, y) in members:
        side = edge(x, y)
        if side == "west":
            shapes.insert(pya.DBox(die.left - tick, y - 0.2, die.left, y + 0.2))
        elif side == "east":
            shapes.insert(pya.DBox(die.right, y - 0.2, die.right + tick, y + 0.2))
        elif side == "south":
            shapes.insert(pya.DBox(x - 0.2, die.bottom - tick, x + 0.2, die.bottom))
        else:
            shapes.insert(pya.DBox(x - 0.2, die.top, x + 0.2, die.top + tick))
        if group == "clocks":
            write(name, pya.DPoint(x, die.bottom - tick - 1), 3.5, 90, "right")
    if group in ("clocks", "resets", "scan enable, test mode"):
        continue
    xs = [x for _, (x, _) in members]
    ys = [y for _, (_, y) in members]
    centre = pya.DPoint(sum(xs) / len(xs), sum(ys) / len(ys))
    side = edge(centre.x, centre.y)
    if side == "west":
        write(group, pya.DPoint(die.left - tick - 4, centre.y), 5.0, 90)
    elif side == "east":
        write(group, pya.DPoint(die.right + tick + 4, centre.y), 5.0, 270)
    elif side == "south":
        write(group, pya.DPoint(centre.x, die.bottom - tick - 5), 5.0)
    else:
        write(group, pya.DPoint(centre.x, die.top + tick + 5), 5.0)

# clock muxes as rings, with one ring for muxes in neighbouring rows. Their
# labels go on a white ground, since they cross the cells.
rings = []
for inst, port in sorted(clock_muxes, key=lambda mux: mux[1]):
    centre = outline(*components[inst]).center()
    near = next((entry for entry in rings if entry[0].center().distance(centre) < 4), None)
    if near:
        near[0] += centre
        near[1].append(port)
    else:
        rings.append([pya.DBox(centre, centre), [port]])
for box, clocks in rings:
    outer = box.enlarged(2.5, 2.5)
    mux_layer.insert(ring(outer))
    label = " and ".join(clocks) + (" muxes" if len(clocks) > 1 else " mux")
    written = write(label, pya.DPoint(outer.center().x, outer.top + 1.5), 3.5, 90, "left")
    halo_layer.insert(written.enlarged(0.8, 0.8))

# legend east of the die
x = die.right + 16
y = die.top - 4
write(f"fold_engine {die.width():.2f} x {die.height():.2f} um", pya.DPoint(x, y), 4.0, 0, "left")
entries = ["", "cells by unit"]
placed_units = set(unit or "top level" for unit in cells.values())
entries += [(unit_layers[unit], unit) for unit in unit_colours if unit in placed_units]
entries += ["", (macro_layer, "macro"), (mux_layer, "clock mux")]
if marked:
    entries += [(mark_layer, f"ECO cells ({len(marked)})")]
entries += ["", "pins"]
entries += [(pin_layers[group], group) for group in ("request", "return", "host", "program", "clocks", "resets")]
entries += [(pin_layers["scan in"], "scan and test")]
for entry in entries:
    y -= 8
    if isinstance(entry, str):
        write(entry, pya.DPoint(x, y), 4.0, 0, "left")
        continue
    shapes, label = entry
    swatch = pya.DBox(x + 2, y - 2, x + 7, y + 2)
    shapes.insert(ring(swatch) if shapes is mux_layer else swatch)
    write(label, pya.DPoint(x + 10, y), 4.0, 0, "left")

# render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for index, fill, frame, width in styles:
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = top.dbbox().enlarged(3, 3)
height = 880
width = int(height * frame.width() / frame.height())
view.save_image_with_options(globals()["out"], width, height, 0, 2, 0, frame, False)
muxes = ", ".join(f"{plain(inst)} ({port})" for inst, port in clock_muxes)
print(f"{len(cells)} cells, {len(macros)} macros, {len(pins)} pins, clock muxes {muxes}")
