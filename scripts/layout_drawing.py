"""Floorplan, clock-tree, heat-map, ECO and spare-cell pictures of a DEF, drawn with KLayout"""

import argparse
import colorsys
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# Pin groups by port name, first match wins
PIN_GROUPS = [
    ("core_clk", r"^core_clk$"),
    ("txf_clk", r"^txf_(clk|reset_n)$"),
    ("frame input", r"^frame_"),
    ("issue bus", r"^issue_"),
    ("credit return", r"^credit_"),
    ("register port", r"^reg_"),
    ("acks", r"^ack_"),
    ("scan chains", r"^scan_(in|out)\["),
    ("reset, scan control", r"^(core_reset_n|scan_clk|scan_mode|scan_enable)$"),
]

MACRO_COLOURS = {"fakeram_256x128": "#b8d4f0", "fakeregfile_128x64": "#c4e6b8", "fakeregfile_64x64": "#f5d7a8"}
GROUP_COLOURS = ["#000000", "#7f3f00", "#d62728", "#1f77b4", "#2ca02c", "#9467bd", "#ff7f0e", "#8c564b", "#e377c2"]


class Failure(Exception):
    pass


# LEF
def read_lef(paths):
    """Size, output pins and pin-edge side of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "outputs": set(), "pin_x": []}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS"):
                master["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# DEF
def statements(lines):
    """Yields each DEF statement as one string, from its dash to its semicolon."""
    buffer = []
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("- ") and buffer:
            yield " ".join(buffer)
            buffer = []
        if text.startswith("END ") and not buffer:
            return
        buffer.append(text)
        if text.endswith(";"):
            yield " ".join(buffer)
            buffer = []
            if text.startswith("END "):
                return
    if buffer:
        yield " ".join(buffer)


def read_def(path, clock_routes=False):
    design = {"components": {}, "pins": [], "straps": [], "nets": {}, "routes": {}}
    component = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "COMPONENTS":
                for text in statements(lines):
                    match = component.match(text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        design["components"][name] = (master, int(x), int(y), orient)
            elif words[0] == "PINS":
                for text in statements(lines):
                    match = re.match(r"^- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if match and "+ SPECIAL" not in text:
                        name, layer = match.group(1), match.group(2)
                        design["pins"].append((name.replace("\\", ""), layer, int(match.group(7)), int(match.group(8))))
            elif words[0] == "SPECIALNETS":
                for text in statements(lines):
                    net = text.split()[1]
                    for layer, width, x1, y1, x2, y2 in re.findall(
                            r"(?:ROUTED|NEW) (M7) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text):
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        design["straps"].append((net, int(width), int(x1), int(y1), int(x2), int(y2)))
            elif words[0] == "NETS":
                for text in statements(lines):
                    if not text.startswith("- "):
                        continue
                    head, _, routing = text.partition(" + ")
                    name = head.split()[1]
                    pins = re.findall(r"\( (\S+) (\S+) \)", head)
                    design["nets"][name] = pins
                    # Every net's wires are kept, since the clock mux's output is a
                    # signal net in the netlist.
                    if clock_routes:
                        design["routes"][name] = routing_segments(routing)
    for key in ("dbu", "die"):
        if key not in design:
            raise Failure(f"{path}: no {key.upper()} statement")
    if not design["components"]:
        raise Failure(f"{path}: no placed component")
    return design


def routing_segments(text):
    """Wire segments (x1, y1, x2, y2) of a net's regular routing; vias and patches are left out."""
    segments = []
    for part in re.split(r"\b(?:ROUTED|NEW)\b", text):
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
        if "RECT" in part or len(points) < 2:
            continue
        x, y = int(points[0][0]), int(points[0][1])
        for px, py in points[1:]:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            segments.append((x, y, nx, ny))
            x, y = nx, ny
    return segments


# Clock tree levels
def clock_levels(design, masters, clock):
    """Level of each net below the clock mux, the mux itself and the nets ahead of it."""
    net_of_pin = {}
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                net_of_pin[pin] = net
                continue
            master = design["components"].get(inst, (None,))[0]
            if master is None or master not in masters:
                raise Failure(f"net {net}: no placed component or LEF macro for {inst}")
            if pin in masters[master]["outputs"]:
                drivers.setdefault(inst, {})[pin] = net
            else:
                loads.setdefault(net, []).append((inst, master))
    if clock not in net_of_pin:
        raise Failure(f"no net on port {clock}")

    # Port to mux, through buffers
    ahead = []
    net = net_of_pin[clock]
    mux = None
    while mux is None:
        ahead.append(net)
        cells = sorted(set(loads.get(net, [])))
        buffers = [(inst, master) for inst, master in cells if BUFFER.match(master)]
        others = [(inst, master) for inst, master in cells if not BUFFER.match(master)]
        if len(buffers) == 1 and not others:
            net = next(iter(drivers[buffers[0][0]].values()))
        elif len(others) == 1 and not buffers:
            mux = others[0]
        else:
            raise Failure(f"{clock}: net {net} ahead of the mux drives {len(cells)} cells, not one")
    if CLOCK_GATE.match(mux[1]) or not drivers.get(mux[0]):
        raise Failure(f"{clock}: the first gate after the port is {mux[0]} ({mux[1]}), no clock mux")

    levels = {}
    gates = []
    frontier = [(next(iter(drivers[mux[0]].values())), 0)]
    while frontier:
        net, level = frontier.pop()
        if net in levels:
            raise Failure(f"{clock}: net {net} is reached twice")
        levels[net] = level
        for inst, master in loads.get(net, []):
            if BUFFER.match(master) or CLOCK_GATE.match(master):
                if CLOCK_GATE.match(master):
                    gates.append((inst, level + 1))
                frontier.append((next(iter(drivers[inst].values())), level + 1))
    return levels, mux, ahead, gates


# Drawing
class Drawing:
    def __init__(self, dbu):
        self.view = lay.LayoutView()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-visible", "false")
        self.index = self.view.create_layout(True)
        self.layout = self.view.cellview(self.index).layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.view.select_cell(self.top.cell_index(), self.index)
        self.styles = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1, pattern=0, transparent=False):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, frame or fill, width, pattern, transparent))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def line(self, layer, x1, y1, x2, y2, width):
        self.top.shapes(layer).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], width))

    def label(self, layer, text, x, y, size, rotate=False, anchor="center"):
        region = self.text.text(text, self.layout.dbu, size)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
        dx = {"center": x - box.center().x, "left": x - box.left, "right": x - box.right}[anchor]
        region.move(dx, y - box.center().y)
        self.top.shapes(layer).insert(region)

    def save(self, path, width, area):
        self.view.add_missing_layers()
        node = self.view.begin_layers()
        while not node.at_end():
            properties = node.current()
            for number, fill, frame, line_width, pattern, transparent in self.styles:
                if properties.source_layer == number:
                    properties.fill_color = int(fill[1:], 16)
                    properties.frame_color = int(frame[1:], 16)
                    properties.dither_pattern = pattern
                    properties.width = line_width
                    properties.transparent = transparent
                    self.view.set_layer_properties(node, properties)
            node.next()
        self.view.max_hier()
        box = db.DBox(area[0], area[1], area[2], area[3]) * self.layout.dbu
        height = round(width * box.height() / box.width())
        self.view.zoom_box(box)
        self.view.save_image_with_options(path, width, height, 0, 2, 0, box, False)


def macro_box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = (round(value * design["dbu"]) for value in masters[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return master, orient, (x, y, x + width, y + height)


def short_name(name):
    name = name.replace("\\", "")
    indices = re.findall(r"g_(\w+?)\[(\d+)\]", name)
    if not indices:
        return name.split(".")[0].removeprefix("u_")
    first = {"slice": "S", "lane": "D", "queue": "Q"}.get(indices[0][0], indices[0][0][0].upper())
    return first + ".".join(index for _, index in indices)


def floorplan(args, masters):
    design = read_def(args.def_file)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    drawing = Drawing(dbu)
    um = lambda value: round(value * dbu)

    die = drawing.layer("#ffffff", "#000000", 2, 1)
    halo_layer = drawing.layer("#d0d0d0", "#808080", 1, 0)
    macro_layers = {master: drawing.layer(colour, "#404040", 1, 0) for master, colour in MACRO_COLOURS.items()}
    pin_edge = drawing.layer("#202020")
    vdd = drawing.layer("#e04040", None, 1, 0)
    vss = drawing.layer("#4060e0", None, 1, 0)
    text = drawing.layer("#000000")
    drawing.box(die, x0, y0, x1, y1)

    # Macros, halos and pin edges
    halo = um(args.halo)
    count = 0
    for name in sorted(design["components"]):
        master = design["components"][name][0]
        if master not in MACRO_COLOURS:
            continue
        count += 1
        master, orient, (bx1, by1, bx2, by2) = macro_box(design, masters, name)
        drawing.box(halo_layer, bx1 - halo, by1 - halo, bx2 + halo, by2 + halo)
        drawing.box(macro_layers[master], bx1, by1, bx2, by2)
        pin_x = masters[master]["pin_x"]
        west = sum(pin_x) / len(pin_x) < masters[master]["size"][0] / 2
        if orient in ("FN", "S"):
            west = not west
        edge = bx1 if west else bx2 - um(1.2)
        drawing.box(pin_edge, edge, by1, edge + um(1.2), by2)
        drawing.label(text, short_name(name), (bx1 + bx2) // 2, (by1 + by2) // 2, 4)
    if count == 0:
        raise Failure(f"{args.def_file}: no macro of {', '.join(MACRO_COLOURS)}")

    # M7 straps, over the macros
    for net, width, sx1, sy1, sx2, sy2 in design["straps"]:
        drawing.line(vdd if net == "VDD" else vss, sx1, sy1, sx2, sy2, max(width, um(0.8)))
    if not design["straps"]:
        raise Failure(f"{args.def_file}: no M7 strap")

    # Pin groups, one bar for each run of pins along an edge
    runs = {}
    for name, layer, px, py in design["pins"]:
        group = next((index for index, (_, pattern) in enumerate(PIN_GROUPS) if re.match(pattern, name)), None)
        if group is None:
            raise Failure(f"port {name} is in no pin group")
        side = "west" if px < x0 + um(1) else "east" if px > x1 - um(1) else "south" if py < y0 + um(1) else "north"
        runs.setdefault((group, side), []).append(py if side in ("west", "east") else px)
    offset = um(3)
    bar = um(2.5)
    size = 4.5
    labels = {}
    for (group, side), positions in sorted(runs.items()):
        label, _ = PIN_GROUPS[group]
        layer = drawing.layer(GROUP_COLOURS[group % len(GROUP_COLOURS)])
        positions.sort()
        start = previous = positions[0]
        pieces = []
        for position in positions[1:] + [None]:
            if position is None or position - previous > um(12):
                pieces.append((start - um(0.6), previous + um(0.6)))
                start = position
            previous = position
        for low, high in pieces:
            if side == "west":
                drawing.box(layer, x0 - offset - bar, low, x0 - offset, high)
            elif side == "east":
                drawing.box(layer, x1 + offset, low, x1 + offset + bar, high)
            elif side == "south":
                drawing.box(layer, low, y0 - offset - bar, high, y0 - offset)
            else:
                drawing.box(layer, low, y1 + offset, high, y1 + offset + bar)
            # A long run gets a label at each quarter, to leave its middle to short groups.
            centres = [low + (high - low) // 4, high - (high - low) // 4] if high - low > um(100) else [(low + high) // 2]
            length = drawing.text.text(label, drawing.layout.dbu, size).bbox().width() + um(3)
            for centre in centres:
                labels.setdefault(side, []).append((centre, length, label, layer))

    # Labels slide along their edge until they no longer overlap
    margin = um(16)
    for side, entries in labels.items():
        end = (x0 if side in ("north", "south") else y0) - margin + um(2)
        for centre, length, label, layer in sorted(entries, key=lambda entry: entry[0]):
            if centre - length // 2 < end:
                centre = end + length // 2
            end = centre + length - length // 2
            if side == "west":
                drawing.label(layer, label, x0 - offset - bar - um(4), centre, size, rotate=True)
            elif side == "east":
                drawing.label(layer, label, x1 + offset + bar + um(4), centre, size, rotate=True)
            elif side == "south":
                drawing.label(layer, label, centre, y0 - offset - bar - um(5), size)
            else:
                drawing.label(layer, label, centre, y1 + offset + bar + um(5), size)

    drawing.save(args.output, args.width, (x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    print(f"floorplan: {count} macros, {len(design['pins'])} pins, {len(design['straps'])} M7 straps from {args.def_file}")


def level_colour(level, deepest):
    hue = 0.7 * (1 - level / max(deepest, 1))
    red, green, blue = colorsys.hsv_to_rgb(hue, 0.9, 0.85)
    return "#%02x%02x%02x" % (round(red * 255), round(green * 255), round(blue * 255))


def clock_tree(args, masters):
    design = read_def(args.def_file, clock_routes=True)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    levels, mux, ahead, gates = clock_levels(design, masters, args.clock)
    deepest = max(levels.values())
    drawing = Drawing(dbu)
    um = lambda value: round(value * dbu)

    die = drawing.layer("#ffffff", "#000000", 2, 1)
    macros = drawing.layer("#e4e4e4", "#a0a0a0", 1, 0)
    before = drawing.layer("#808080")
    level_layers = [drawing.layer(level_colour(level, deepest)) for level in range(deepest + 1)]
    gate_layer = drawing.layer("#000000", "#000000", 1, 0)
    mux_layer = drawing.layer("#ffffff", "#000000", 2, 0)
    text = drawing.layer("#000000")
    drawing.box(die, x0, y0, x1, y1)
    for name, (master, _, _, _) in design["components"].items():
        if master in MACRO_COLOURS:
            drawing.box(macros, *macro_box(design, masters, name)[2])

    # Wires by level, the trunks wider and drawn last
    width = um(args.wire_width)
    level_width = lambda level: round(width * (1 + 2 * (deepest - level) / deepest))
    unrouted = [net for net in list(levels) + ahead if not design["routes"].get(net)]
    if unrouted:
        raise Failure(f"{len(unrouted)} nets of {args.clock} have no routing, among them {unrouted[0]}")
    for net in ahead:
        for segment in design["routes"][net]:
            drawing.line(before, *segment, width)
    for net, level in sorted(levels.items(), key=lambda item: -item[1]):
        for segment in design["routes"][net]:
            drawing.line(level_layers[level], *segment, level_width(level))

    # Clock gates and the mux
    mark = um(args.mark)
    for inst, _ in gates:
        _, gx, gy, _ = design["components"][inst]
        drawing.box(gate_layer, gx - mark // 2, gy - mark // 2, gx + mark // 2, gy + mark // 2)
    _, mx, my, _ = design["components"][mux[0]]
    drawing.box(mux_layer, mx - mark, my - mark, mx + mark, my + mark)

    # Legend east of the die
    lx = x1 + um(8)
    ly = y1 - um(6)
    drawing.label(text, f"{args.clock} level", lx, ly, 5, anchor="left")
    for level in range(deepest + 1):
        ly -= um(8)
        drawing.box(level_layers[level], lx, ly - um(2.5), lx + um(8), ly + um(2.5))
        drawing.label(text, str(level), lx + um(11), ly, 5, anchor="left")
    ly -= um(10)
    drawing.box(gate_layer, lx + um(2), ly - um(2), lx + um(6), ly + um(2))
    drawing.label(text, "ICG", lx + um(11), ly, 5, anchor="left")
    ly -= um(8)
    drawing.box(mux_layer, lx + um(1), ly - um(3), lx + um(7), ly + um(3))
    drawing.label(text, "mux", lx + um(11), ly, 5, anchor="left")

    drawing.save(args.output, args.width, (x0 - um(4), y0 - um(4), x1 + um(58), y1 + um(4)))
    counts = {}
    for level in levels.values():
        counts[level] = counts.get(level, 0) + 1
    print(f"clock tree {args.clock}: mux {mux[0]} ({mux[1]}), {len(levels)} nets below it, levels 0 to {deepest}, "
          f"{len(gates)} clock gates, from {args.def_file}")
    print("nets by level: " + ", ".join(f"{level}: {counts[level]}" for level in sorted(counts)))


def heatmap(args, masters):
    design = read_def(args.def_file)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    um = lambda value: round(value * dbu)

    # Tiles of the dump, averaged into square bins
    sums = {}
    try:
        rows = list(csv.reader(open(args.values)))
    except OSError as error:
        raise Failure(f"cannot read {args.values}: {error}")
    if not rows or rows[0][:4] != ["x0", "y0", "x1", "y1"] or len(rows) < 2:
        raise Failure(f"{args.values}: no heat map tiles")
    for row in rows[1:]:
        tx0, ty0, tx1, ty1, value = (float(field) for field in row[:5])
        key = (int((tx0 + tx1) / 2 // args.bin), int((ty0 + ty1) / 2 // args.bin))
        area = (tx1 - tx0) * (ty1 - ty0)
        total, weight = sums.get(key, (0.0, 0.0))
        sums[key] = (total + value * area, weight + area)

    drawing = Drawing(dbu)
    steps = 10
    step_layers = [drawing.layer(level_colour(step, steps - 1)) for step in range(steps)]
    over = drawing.layer("#600000")
    die = drawing.layer("#ffffff", "#000000", 2, 1, transparent=True)
    macros = drawing.layer("#ffffff", "#000000", 1, 1, transparent=True)
    text = drawing.layer("#000000")
    # The dump leaves out empty tiles.
    drawing.box(step_layers[0], x0, y0, x1, y1)
    for (column, row), (total, weight) in sums.items():
        mean = total / weight
        layer = over if mean > 100 else step_layers[min(int(mean / 100 * steps), steps - 1)]
        bx = max(um(column * args.bin), x0)
        by = max(um(row * args.bin), y0)
        drawing.box(layer, bx, by, min(um((column + 1) * args.bin), x1), min(um((row + 1) * args.bin), y1))
    drawing.box(die, x0, y0, x1, y1)
    for name, (master, _, _, _) in design["components"].items():
        if master in MACRO_COLOURS:
            drawing.box(macros, *macro_box(design, masters, name)[2])

    # Legend east of the die
    lx = x1 + um(8)
    ly = y1 - um(6)
    drawing.label(text, args.title, lx, ly, 4.5, anchor="left")
    for step in reversed(range(steps)):
        ly -= um(8)
        drawing.box(step_layers[step], lx, ly - um(4), lx + um(8), ly + um(4))
        drawing.label(text, f"{step * 100 // steps}%", lx + um(11), ly, 4, anchor="left")
    ly -= um(10)
    drawing.box(over, lx, ly - um(4), lx + um(8), ly + um(4))
    drawing.label(text, "over 100%", lx + um(11), ly, 4, anchor="left")

    drawing.save(args.output, args.width, (x0 - um(4), y0 - um(4), x1 + um(58), y1 + um(4)))
    values = [total / weight for total, weight in sums.values()]
    print(f"{args.title}: {len(rows) - 1} tiles in {len(sums)} bins of {args.bin} um, mean {sum(values) / len(values):.1f}%, "
          f"highest bin {max(values):.1f}%, {sum(value > 100 for value in values)} bins over 100%, from {args.values}")


def eco(args, masters):
    design = read_def(args.def_file)
    start = read_def(args.start)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    um = lambda value: round(value * dbu)

    def is_cell(name, master):
        return not name.startswith(("FILLER", "TAP", "PHY_EDGE")) and master not in MACRO_COLOURS

    added = [name for name, (master, _, _, _) in design["components"].items()
             if name not in start["components"] and is_cell(name, master)]
    removed = [name for name, (master, _, _, _) in start["components"].items()
               if name not in design["components"] and is_cell(name, master)]
    if not added:
        raise Failure(f"{args.def_file} adds no cell to {args.start}")

    drawing = Drawing(dbu)
    die = drawing.layer("#ffffff", "#000000", 2, 1)
    macros = drawing.layer("#e8e8e8", "#808080", 1, 0)
    logic = drawing.layer("#1f77b4")
    registers = drawing.layer("#d62728")
    gone = drawing.layer("#2ca02c")
    text = drawing.layer("#000000")
    drawing.box(die, x0, y0, x1, y1)
    for name, (master, _, _, _) in design["components"].items():
        if master in MACRO_COLOURS:
            drawing.box(macros, *macro_box(design, masters, name)[2])

    # Cells are drawn larger than they are, so that single cells show at the picture's scale.
    mark = um(args.mark) // 2
    counts = {"logic": 0, "registers": 0}
    for name in added:
        master, x, y, _ = design["components"][name]
        width, height = (um(value) for value in masters[master]["size"])
        cx, cy = x + width // 2, y + height // 2
        layer = registers if master.startswith("SDFH") else logic
        counts["registers" if layer is registers else "logic"] += 1
        drawing.box(layer, cx - mark, cy - mark, cx + mark, cy + mark)
    for name in removed:
        master, x, y, _ = start["components"][name]
        width, height = (um(value) for value in masters[master]["size"])
        cx, cy = x + width // 2, y + height // 2
        drawing.box(gone, cx - mark, cy - mark, cx + mark, cy + mark)

    # Legend east of the die
    lx = x1 + um(8)
    ly = y1 - um(6)
    drawing.label(text, args.title, lx, ly, 4.5, anchor="left")
    for layer, label in ((logic, f"{counts['logic']} cells added"), (registers, f"{counts['registers']} registers added"),
                         (gone, f"{len(removed)} cells removed")):
        ly -= um(10)
        drawing.box(layer, lx, ly - um(4), lx + um(8), ly + um(4))
        drawing.label(text, label, lx + um(11), ly, 4, anchor="left")

    drawing.save(args.output, args.width, (x0 - um(4), y0 - um(4), x1 + um(70), y1 + um(4)))
    print(f"ECO picture: {counts['logic']} cells and {counts['registers']} registers added, {len(removed)} cells removed, "
          f"from {args.start} to {args.def_file}")


def recovery(args, masters):
    design = read_def(args.def_file)
    start = read_def(args.start)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    um = lambda value: round(value * dbu)

    def is_cell(name, master):
        return not name.startswith(("FILLER", "TAP", "PHY_EDGE")) and master not in MACRO_COLOURS

    def flavourless(master):
        return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)

    kinds = {"swapped": [], "resized": [], "removed": [], "added": []}
    for name, (master, x, y, _) in start["components"].items():
        if not is_cell(name, master):
            continue
        if name not in design["components"]:
            kinds["removed"].append((master, x, y))
        elif design["components"][name][0] != master:
            new = design["components"][name][0]
            kinds["swapped" if flavourless(new) == flavourless(master) else "resized"].append((new, x, y))
    for name, (master, x, y, _) in design["components"].items():
        if name not in start["components"] and is_cell(name, master):
            kinds["added"].append((master, x, y))
    if not any(kinds.values()):
        raise Failure(f"{args.def_file} changes no cell of {args.start}")

    drawing = Drawing(dbu)
    die = drawing.layer("#ffffff", "#000000", 2, 1)
    macros = drawing.layer("#e8e8e8", "#808080", 1, 0)
    colours = {"swapped": "#9ecae1", "resized": "#1f77b4", "removed": "#2ca02c", "added": "#d62728"}
    layers = {kind: drawing.layer(colour) for kind, colour in colours.items()}
    text = drawing.layer("#000000")
    drawing.box(die, x0, y0, x1, y1)
    for name, (master, _, _, _) in design["components"].items():
        if master in MACRO_COLOURS:
            drawing.box(macros, *macro_box(design, masters, name)[2])

    # Swaps first, so that the fewer and larger changes stay visible on top.
    mark = um(args.mark) // 2
    for kind in ("swapped", "resized", "removed", "added"):
        size = mark if kind in ("swapped", "resized") else 2 * mark
        for master, x, y in kinds[kind]:
            width, height = (um(value) for value in masters[master]["size"])
            cx, cy = x + width // 2, y + height // 2
            drawing.box(layers[kind], cx - size, cy - size, cx + size, cy + size)

    # Legend east of the die
    lx = x1 + um(8)
    ly = y1 - um(6)
    drawing.label(text, args.title, lx, ly, 4.5, anchor="left")
    labels = {"swapped": "to LVT", "resized": "resized", "removed": "removed", "added": "added"}
    for kind in ("swapped", "resized", "removed", "added"):
        ly -= um(10)
        drawing.box(layers[kind], lx, ly - um(4), lx + um(8), ly + um(4))
        drawing.label(text, f"{len(kinds[kind])} {labels[kind]}", lx + um(11), ly, 4, anchor="left")

    drawing.save(args.output, args.width, (x0 - um(4), y0 - um(4), x1 + um(70), y1 + um(4)))
    print("recovery picture: " + ", ".join(f"{len(cells)} {kind}" for kind, cells in kinds.items())
          + f", from {args.start} to {args.def_file}")


def spares(args, masters):
    design = read_def(args.def_file)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    um = lambda value: round(value * dbu)
    cells = {name: value for name, value in design["components"].items() if name.startswith("spare_")}
    if not cells:
        raise Failure(f"{args.def_file} holds no spare cell")

    drawing = Drawing(dbu)
    die = drawing.layer("#ffffff", "#000000", 2, 1)
    macros = drawing.layer("#e8e8e8", "#808080", 1, 0)
    band = drawing.layer("#fff2cc", "#d6b656", 1, 0)
    kinds = {"flops": drawing.layer("#d62728"), "gates": drawing.layer("#1f77b4"), "ties": drawing.layer("#7f7f7f")}
    text = drawing.layer("#000000")
    drawing.box(die, x0, y0, x1, y1)
    if args.band:
        margin = um(args.core_margin)
        drawing.box(band, x1 - margin - um(args.band), y0 + margin, x1 - margin, y1 - margin)
    for name, (master, _, _, _) in design["components"].items():
        if master in MACRO_COLOURS:
            drawing.box(macros, *macro_box(design, masters, name)[2])

    # Cells are drawn larger than they are, so that single cells show at the picture's scale.
    mark = um(args.mark) // 2
    counts = {kind: 0 for kind in kinds}
    clusters = set()
    for name, (master, x, y, _) in sorted(cells.items()):
        kind = "flops" if master.startswith("SDFH") else "ties" if master.startswith("TIE") else "gates"
        counts[kind] += 1
        clusters.add(name.split("_")[1])
        width, height = (um(value) for value in masters[master]["size"])
        cx, cy = x + width // 2, y + height // 2
        drawing.box(kinds[kind], cx - mark, cy - mark, cx + mark, cy + mark)

    # Legend east of the die
    lx = x1 + um(8)
    ly = y1 - um(6)
    drawing.label(text, args.title, lx, ly, 4.5, anchor="left")
    labels = {"flops": "spare flops", "gates": "spare gates", "ties": "tie cells"}
    for kind in ("flops", "gates", "ties"):
        ly -= um(10)
        drawing.box(kinds[kind], lx, ly - um(4), lx + um(8), ly + um(4))
        drawing.label(text, f"{counts[kind]} {labels[kind]}", lx + um(11), ly, 4, anchor="left")
    ly -= um(10)
    drawing.box(band, lx, ly - um(4), lx + um(8), ly + um(4))
    drawing.label(text, "east issue band", lx + um(11), ly, 4, anchor="left")

    drawing.save(args.output, args.width, (x0 - um(4), y0 - um(4), x1 + um(70), y1 + um(4)))
    print(f"spares picture: {len(clusters)} clusters, " + ", ".join(f"{count} {labels[kind]}" for kind, count in counts.items())
          + f", from {args.def_file}")


def read_names(path):
    with open(path) as text:
        names = [line.strip() for line in text if line.strip()]
    if not names:
        raise Failure(f"{path} names nothing")
    return names


def metal_eco(args, masters):
    design = read_def(args.def_file, clock_routes=True)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    um = lambda value: round(value * dbu)
    used = read_names(args.used)
    nets = read_names(args.nets)
    for name in used:
        if name not in design["components"]:
            raise Failure(f"{args.def_file} has no cell {name}")
    for name in nets:
        if name not in design["routes"] or not design["routes"][name]:
            raise Failure(f"{args.def_file} has no wire on {name}")

    drawing = Drawing(dbu)
    die = drawing.layer("#ffffff", "#000000", 2, 1)
    macros = drawing.layer("#e8e8e8", "#808080", 1, 0)
    spare = drawing.layer("#c8c8c8")
    changed = drawing.layer("#ff7f0e")
    new = drawing.layer("#2ca02c")
    kinds = {"flops": drawing.layer("#d62728"), "gates": drawing.layer("#1f77b4")}
    text = drawing.layer("#000000")
    drawing.box(die, x0, y0, x1, y1)
    for name, (master, _, _, _) in design["components"].items():
        if master in MACRO_COLOURS:
            drawing.box(macros, *macro_box(design, masters, name)[2])
    mark = um(args.mark) // 2
    for name, (master, x, y, _) in design["components"].items():
        if name.startswith("spare_") and name not in used:
            width, height = (um(value) for value in masters[master]["size"])
            drawing.box(spare, x + width // 2 - mark // 2, y + height // 2 - mark // 2,
                        x + width // 2 + mark // 2, y + height // 2 + mark // 2)

    # Wires of the rerouted nets, then the used cells over them
    wire = um(args.wire_width)
    length = {"new": 0.0, "changed": 0.0}
    for name in nets:
        kind = "new" if name.startswith("frames_dropped") else "changed"
        for ax, ay, bx, by in design["routes"][name]:
            drawing.line(new if kind == "new" else changed, ax, ay, bx, by, wire)
            length[kind] += (abs(bx - ax) + abs(by - ay)) / dbu
    for name in used:
        master, x, y, _ = design["components"][name]
        width, height = (um(value) for value in masters[master]["size"])
        kind = "flops" if master.startswith("SDFH") else "gates"
        drawing.box(kinds[kind], x + width // 2 - mark, y + height // 2 - mark, x + width // 2 + mark, y + height // 2 + mark)

    area = (x0 - um(4), y0 - um(4), x1 + um(70), y1 + um(4))
    if args.zoom:
        zx0, zy0, zx1, zy1 = (um(float(value)) for value in args.zoom.split(","))
        area = (zx0, zy0, zx1 + (zx1 - zx0) // 3, zy1)
        lx, ly = zx1 + um(2), zy1 - um(2)
        scale = (zx1 - zx0) / (x1 - x0)
    else:
        lx, ly = x1 + um(8), y1 - um(6)
        scale = 1.0
    step = round(um(10) * scale)
    drawing.label(text, args.title, lx, ly, 4.5 * scale, anchor="left")
    for layer, label in ((kinds["flops"], "used spare flop"), (kinds["gates"], "used spare gates"), (spare, "other spares"),
                         (new, f"new nets, {length['new']:.0f} um"), (changed, f"changed nets, {length['changed']:.0f} um")):
        ly -= step
        drawing.box(layer, lx, ly - step * 2 // 5, lx + step * 4 // 5, ly + step * 2 // 5)
        drawing.label(text, label, lx + step * 11 // 10, ly, 4 * scale, anchor="left")
    drawing.save(args.output, args.width, area)
    print(f"metal ECO picture: {len(used)} used cells, {len(nets)} nets, new wire {length['new']:.1f} um, "
          f"changed nets' wire {length['changed']:.1f} um, from {args.def_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("picture", choices=["floorplan", "clock_tree", "heatmap", "eco", "recovery", "spares", "metal_eco"])
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=560)
    parser.add_argument("--halo", type=float, default=0.0)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--wire-width", type=float, default=0.5)
    parser.add_argument("--mark", type=float, default=2.4)
    parser.add_argument("--values", help="heat map dump, x0,y0,x1,y1,value in um and percent")
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--title", default="")
    parser.add_argument("--start", help="the DEF that an ECO or the recovery started from")
    parser.add_argument("--band", type=float, default=0.0, help="width of the east band to shade, um")
    parser.add_argument("--core-margin", type=float, default=0.0, help="from the die's edge to the core's, um")
    parser.add_argument("--nets", help="file naming the nets to draw with their wires")
    parser.add_argument("--used", help="file naming the cells to mark")
    parser.add_argument("--zoom", help="x0,y0,x1,y1 in um: draw that window alone")
    args = parser.parse_args()
    try:
        masters = read_lef(args.lef)
        {"floorplan": floorplan, "clock_tree": clock_tree, "heatmap": heatmap, "eco": eco,
         "recovery": recovery, "spares": spares, "metal_eco": metal_eco}[args.picture](args, masters)
    except (Failure, OSError, KeyError) as error:
        sys.exit(f"layout_drawing: {error}")


if __name__ == "__main__":
    main()
