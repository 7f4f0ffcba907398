import re
from collections import Counter, defaultdict

import pya

# def_file, png_file, title and lef_files are set with -rd on the command line

# cell groups by hierarchy, first match wins
groups = [
    ("spare cells", r"spare_", 0x00D5FF),
    ("forward lanes", r"u_fwd\..*\.g_lane\[", 0x2166AC),
    ("reverse lanes", r"u_rev\..*\.g_lane\[", 0xD6604D),
    ("spine: operands, broadcast, bank control", r"u_(fwd|rev)\.", 0x1B9E77),
    ("register port", r"u_reg_(if|reset_sync)\.", 0xE6AB02),
    ("hub: input, rings, sequencer, output", r"[ug]_\w+(\[\d+\])?\.", 0x7B3294),
]
clock_color = 0x9A9A9A
macro_color = 0xDADDE3
frame_color = 0x707070
ink = 0x202020

# masters
sizes = {}
classes = {}
for path in lef_files.split():
    macro = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "CLASS":
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[:2] == ["END", macro]:
            macro = None

# instances and net connections, routing skipped
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
wiring = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s")
dbu = 1000
outline = []
instances = {}
nets = []
section = None
header = None
with open(def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS":
            match = component.match(line.strip())
            if match:
                name, master, x, y, orient = match.groups()
                instances[name.replace("\\", "")] = (master, int(x), int(y), orient)
        elif section == "NETS":
            if words[0] == "-":
                header = line
            elif header is not None:
                header += line
            else:
                continue
            head = wiring.split(header)[0]
            if head != header or header.rstrip().endswith(";"):
                use = re.search(r"\+\s+USE\s+(\w+)", head)
                pins = [name.replace("\\", "") for name, _ in connection.findall(head) if name != "PIN"]
                nets.append((use.group(1) if use else "SIGNAL", pins))
                header = None

# The synthesized netlist keeps hierarchical names on registers and clock
# gates only, so every other cell takes the group of its nearest named cell
# over the signal nets. Wide nets (resets, enables) would carry a group far
# from its logic and are not followed.
patterns = [re.compile(pattern) for _, pattern, _ in groups]
macros = []
logic = []
group = {}
for name, (master, *_) in instances.items():
    kind = classes.get(master, "")
    if kind.startswith("BLOCK"):
        macros.append(name)
    elif kind == "CORE":
        logic.append(name)
        for index, regex in enumerate(patterns):
            if regex.match(name):
                group[name] = index
                break
if not macros or not logic:
    raise RuntimeError(f"{def_file} has {len(macros)} macros and {len(logic)} logic cells")
named = len(group)

nets_of = defaultdict(list)
for index, (use, pins) in enumerate(nets):
    for pin in pins:
        nets_of[pin].append(index)
for name in logic:
    if name not in group and nets_of[name] and all(nets[index][0] == "CLOCK" for index in nets_of[name]):
        group[name] = -1

# spares lend their colour to no other cell
fanout_limit = 24
candidates = set(logic)
frontier = [name for name in logic if group.get(name, -1) > 0]
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        for index in nets_of[name]:
            use, pins = nets[index]
            if use != "SIGNAL" or len(pins) > fanout_limit:
                continue
            for other in pins:
                if other not in group and other in candidates:
                    votes[other][group[name]] += 1
    frontier = []
    for name, count in votes.items():
        group[name] = count.most_common(1)[0][0]
        frontier.append(name)

tally = Counter(group.get(name, -2) for name in logic)
print(f"{len(logic)} logic cells, {named} named, {len(macros)} macros")
for index, (text, _, _) in enumerate(groups):
    print(f"{text}: {tally[index]}")
print(f"clock tree: {tally[-1]}")
print(f"no group, drawn as clock tree: {tally[-2]}")
# the placed design has no spares yet
empty = [text for index, (text, _, _) in enumerate(groups) if tally[index] == 0 and index > 0]
if empty:
    raise RuntimeError("no cells in group " + ", ".join(empty))

# layout
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
group_layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
clock_layer = layout.layer(20, 0)
macro_layer = layout.layer(30, 0)
outline_layer = layout.layer(40, 0)


def footprint(name):
    master, x, y, orient = instances[name]
    width, height = (round(size * dbu) for size in sizes[master])
    if "90" in orient or "270" in orient:
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


for name in logic:
    index = group.get(name, -1)
    layer = clock_layer if index < 0 else group_layers[index]
    top.shapes(layer).insert(footprint(name))
for name in macros:
    top.shapes(macro_layer).insert(footprint(name))
shape = pya.Polygon([pya.Point(x, y) for x, y in outline])
top.shapes(outline_layer).insert(shape)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()


def show(layer, fill, frame=None, width=0, hollow=False):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


show(macro_layer, macro_color, frame_color, 1)
show(clock_layer, clock_color)
drawn = list(zip(groups, group_layers))
for (_, _, color), layer in drawn[1:] + drawn[:1]:
    show(layer, color)
show(outline_layer, ink, ink, 2, hollow=True)
view.max_hier()

die = shape.bbox()
margin = 30 * dbu
target = die.enlarged(margin, margin)
width = 1300
height = round(width * target.height() / target.width())
scale = target.width() / width
image = view.get_image_with_options(width, height, 0, 3, 0, target.to_dtype(layout.dbu), False)


def pixel(x, y):
    return round((x - target.left) / scale), round((target.top - y) / scale)


# labels and legend
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
painter.setPen(pya.QColor(ink))


def write(text, x, y, size, bold=False, center=False):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(size)
    font.setBold(bold)
    painter.setFont(font)
    metrics = pya.QFontMetrics(font)
    if center:
        x -= metrics.horizontalAdvance(text) // 2
    painter.drawText(x, y + (metrics.ascent() - metrics.descent()) // 2, text)


def macro_label(name):
    words = []
    for part in name.split(".")[:-1] or [name]:
        part = re.sub(r"\[(\d+)\]", r"_\1", re.sub(r"^u_", "", part))
        words += part.split("_")
    return " ".join({"obuf": "out"}.get(word, word) for word in words)


for name in macros:
    center = footprint(name).center()
    write(macro_label(name), *pixel(center.x, center.y), 20, bold=True, center=True)

notch = (pya.Region(die) - pya.Region(shape)).bbox()
x, y = pixel(notch.left, notch.top)
x += 26
y += 30
write(title, x, y, 22, bold=True)
y += 40
entries = [(text, color) for text, _, color in groups]
for text, color in entries + [("clock tree", clock_color), ("SRAM macro", macro_color)]:
    painter.fillRect(x, y - 9, 28, 18, pya.QColor(color))
    if color == macro_color:
        painter.setPen(pya.QColor(frame_color))
        painter.drawRect(x, y - 9, 27, 17)
        painter.setPen(pya.QColor(ink))
    write(text, x + 40, y, 17)
    y += 29
y += 16
bar = round(500 * dbu / scale)
painter.fillRect(x, y - 1, bar, 3, pya.QColor(ink))
for end in (x, x + bar - 2):
    painter.fillRect(end, y - 7, 2, 15, pya.QColor(ink))
write("500 um", x + bar + 12, y, 17)
painter.end()

if not image.save(png_file):
    raise RuntimeError(f"cannot write {png_file}")
print(f"wrote {png_file}, {width} x {height}")
