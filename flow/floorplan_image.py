import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [
    "#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
    "#e377c2", "#17becf", "#bcbd22", "#393b79", "#ffd700", "#637939",
]
NEUTRAL_COLOUR = "#9a9a9a"
OTHER_COLOUR = "#d0d0d0"
MACRO_COLOUR = "#2b2b2b"
PIN_GROUPS = [
    ("host_", "#0050c8"),
    ("mem_", "#c85000"),
    ("apb_", "#008c3c"),
    ("scan_", "#8c00b4"),
    ("clocks and resets", "#e00000"),
]
MAX_VOTING_FANOUT = 32  # clock, reset and scan enable nets would pull every cell into one unit
MIN_UNIT_CELLS = 16
BIN = 4.0  # um, grid for placing the unit labels
WIDTH = 1600


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, macros):
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None


def read_def(path):
    design = {"name": "", "units": 1000, "die": None, "components": [], "pins": [], "nets": []}
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    pin_place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    section = None
    statement = []
    collecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue

            # SECTIONS
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = points[0::2], points[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue

            # COMPONENTS AND PINS
            if section in ("COMPONENTS", "PINS"):
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    match = component.search(text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        design["components"].append((name, master, int(x), int(y), orient))
                elif "+ SPECIAL" not in text:
                    match = pin_place.search(text)
                    if match:
                        design["pins"].append((text.split()[1], int(match.group(1)), int(match.group(2))))
                continue

            # NET CONNECTIONS
            # Only the connection list ahead of the first "+" is kept, the routing is skipped.
            if words[0] == "-":
                statement = [line]
                collecting = "+" not in words and ";" not in words
            elif collecting:
                statement.append(line)
                collecting = "+" not in words and ";" not in words
            else:
                continue
            if not collecting:
                text = " ".join(statement).split(" + ")[0]
                design["nets"].append([inst for inst in connection.findall(text) if inst not in ("PIN", "*")])
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not os.path.isdir(os.path.dirname(os.path.abspath(args.out))):
        fail(f"no folder for {args.out}")
    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    design = read_def(args.def_file)
    if not design["components"]:
        fail(f"no placed components in {args.def_file}")
    if design["die"] is None:
        fail(f"no DIEAREA in {args.def_file}")
    unknown = sorted({master for _, master, *_ in design["components"] if master not in macros})
    if unknown:
        fail(f"no LEF for {len(unknown)} masters, e.g. {', '.join(unknown[:5])}")
    scale = 1.0 / design["units"]

    # CELL CLASSES
    blocks = []
    cells = {}
    unit_of = {}
    for name, master, x, y, orient in design["components"]:
        kind = macros[master]["class"]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)
        if kind.startswith("BLOCK"):
            blocks.append((name.replace("\\", ""), master, box))
            continue
        if kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            continue
        cells[name] = box
        parts = re.split(r"(?<!\\)[./]", name, maxsplit=1)
        if len(parts) == 2:
            unit_of[name] = parts[0].replace("\\", "")
        elif not re.fullmatch(r"_\d+_", name) and re.match(r"(BUF|INV|HB|CKINV)", master):
            unit_of[name] = "neutral"
    counts = collections.Counter(unit for unit in unit_of.values() if unit != "neutral")
    units = [unit for unit, count in counts.items() if count >= MIN_UNIT_CELLS]
    for name, unit in unit_of.items():
        if unit not in units and unit != "neutral":
            unit_of[name] = "other"

    # UNIT OF UNNAMED LOGIC
    # Synthesis flattens the design and names only the flops, so every other cell takes the unit most
    # of its neighbours on low-fanout nets belong to, spreading outwards from the named flops.
    nets_of = collections.defaultdict(list)
    nets = [net for net in design["nets"] if len(net) <= MAX_VOTING_FANOUT]
    for index, net in enumerate(nets):
        for inst in net:
            if inst in cells and inst not in unit_of:
                nets_of[inst].append(index)
    pending = set(nets_of)
    while pending:
        votes = []
        for net in nets:
            votes.append(collections.Counter(unit_of[inst] for inst in net if unit_of.get(inst) in units))
        decided = {}
        for inst in pending:
            tally = collections.Counter()
            for index in nets_of[inst]:
                tally.update(votes[index])
            if tally:
                decided[inst] = tally.most_common(1)[0][0]
        if not decided:
            break
        unit_of.update(decided)
        pending -= set(decided)
    sizes = collections.Counter(unit_of.get(name, "other") for name in cells)
    units.sort(key=lambda unit: -sizes[unit])
    print(f"{len(cells)} cells in {len(units)} units, {sizes['neutral']} clock and repair, {sizes['other']} other")

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = []
    texts = []
    text_boxes = []

    def layer(colour, frame=None, width=1):
        number = len(layers)
        layers.append((number, colour, frame or colour, width))
        return layout.layer(number, 0)

    # The Hershey sans serif font of the viewer has lower case, unlike the polygon font of the database.
    # Its size is about the x-height, so a line spans -0.2 to 1.35 times the size around the baseline, and
    # a character is 0.85 times the size wide on average.
    def text(index, string, x, y, size, rotate=False, align="left", weight=1):
        length = 0.85 * size * len(string)
        start = -length / 2 if align == "centre" else 0.0
        label = db.DText(string, db.DTrans(db.DVector(start, -0.575 * size)), size, 2)
        label.valign = db.VAlign.VAlignBottom
        rotation = db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y))
        texts.append((index, label.transformed(rotation), weight))
        text_boxes.append(db.DBox(start, -0.775 * size, start + length, 0.775 * size).transformed(rotation))

    def dbox(index, box):
        top.shapes(index).insert(box)

    die = db.DBox(*(value * scale for value in design["die"]))
    core = db.DBox()
    for box in cells.values():
        core += box
    for _, _, box in blocks:
        core += box

    # BACKGROUND
    die_layer = layer("#ffffff", "#000000", 2)
    core_layer = layer("#f0f0f0", "#b0b0b0", 1)
    dbox(die_layer, die)
    dbox(core_layer, core)

    # STANDARD CELLS
    cell_layers = {"other": layer(OTHER_COLOUR), "neutral": layer(NEUTRAL_COLOUR)}
    for index, unit in enumerate(units):
        cell_layers[unit] = layer(UNIT_COLOURS[index % len(UNIT_COLOURS)])
    bins = collections.defaultdict(collections.Counter)
    for name, box in cells.items():
        unit = unit_of.get(name, "other")
        dbox(cell_layers[unit], box)
        middle = box.center()
        bins[unit][(int(middle.x // BIN), int(middle.y // BIN))] += 1

    # MACROS
    macro_layer = layer(MACRO_COLOUR, "#000000", 2)
    macro_text = layer("#ffffff", width=0)
    taken = []
    for name, master, box in blocks:
        dbox(macro_layer, box)
        taken.append(box)
        words = name.split(".")
        lines = [words[0], words[-2] if len(words) > 2 else words[-1], master]
        rotate = box.height() > box.width()
        across = box.width() if rotate else box.height()
        along = box.height() if rotate else box.width()
        if across < 12.0:
            lines.pop()
        size = min(across / (2.0 * len(lines)), 0.9 * along / (0.85 * max(len(line) for line in lines)), 3.0)
        centre = box.center()
        for number, line in enumerate(lines):
            offset = 1.7 * size * ((len(lines) - 1) / 2 - number)
            if rotate:
                text(macro_text, line, centre.x - offset, centre.y, size, rotate=True, align="centre")
            else:
                text(macro_text, line, centre.x, centre.y + offset, size, align="centre")

    # UNIT LABELS
    # A unit is named at its densest free spot where its own cells are the majority, and again when a
    # second dense cluster lies far from the first. Labels stand upright only where none fits across.
    # Units mixed into others everywhere are left to the legend.
    label_back = layer("#ffffff", "#000000", 1)
    label_text = layer("#000000", width=0)
    crowd = collections.Counter()
    for counts in bins.values():
        crowd.update(counts)
    window = [(dx, dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]
    for unit in units:
        density = collections.Counter()
        for (column, row), count in bins[unit].items():
            for dx, dy in window:
                density[(column + dx, row + dy)] += count
        best = max(density.values())
        spots = []
        for (column, row), count in density.items():
            share = count / sum(crowd[(column + dx, row + dy)] for dx, dy in window)
            if share >= 0.5 and count >= 0.3 * best:
                spots.append((-count, (column + 0.5) * BIN, (row + 0.5) * BIN))
        spots.sort()
        named = []
        for floor in (0.3 * best, 0.6 * best):
            free = [(x, y) for count, x, y in spots
                    if -count >= floor and all((x - other.x) ** 2 + (y - other.y) ** 2 >= 90.0 ** 2 for other in named)]
            place = None
            for rotate, size in ((False, 3.5), (True, 2.8)):
                half = 0.425 * size * len(unit) + 1.0
                for x, y in free:
                    across, along = (size, half) if rotate else (half, size)
                    frame = db.DBox(x - across, y - along, x + across, y + along)
                    shift = db.DVector(max(core.left - frame.left, 0.0) + min(core.right - frame.right, 0.0),
                                       max(core.bottom - frame.bottom, 0.0) + min(core.top - frame.top, 0.0))
                    frame = frame.moved(shift)
                    if not any(frame.overlaps(box) for box in taken):
                        place = (frame, rotate, size)
                        break
                if place:
                    break
            if not place:
                break
            frame, rotate, size = place
            taken.append(frame)
            named.append(frame.center())
            dbox(label_back, frame)
            text(label_text, unit, frame.center().x, frame.center().y, size, rotate=rotate, align="centre")
        if not named:
            print(f"{unit} is mixed into other units, named in the legend only")

    # PINS
    group_layers = {group: layer(colour) for group, colour in PIN_GROUPS}
    pin_text = layer("#000000", width=0)
    control = PIN_GROUPS[-1][0]
    tick = 3.0
    edges = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, x, y in design["pins"]:
        x, y = x * scale, y * scale
        group = next((prefix for prefix, _ in PIN_GROUPS[:-1] if name.startswith(prefix)), control)
        distances = {"W": x - die.left, "E": die.right - x, "S": y - die.bottom, "N": die.top - y}
        edge = min(distances, key=distances.get)
        length = 2 * tick if group == control else tick
        width = 0.3 if group == control else 0.15
        if edge == "W":
            dbox(group_layers[group], db.DBox(die.left - length, y - width, die.left, y + width))
        elif edge == "E":
            dbox(group_layers[group], db.DBox(die.right, y - width, die.right + length, y + width))
        elif edge == "S":
            dbox(group_layers[group], db.DBox(x - width, die.bottom - length, x + width, die.bottom))
        else:
            dbox(group_layers[group], db.DBox(x - width, die.top, x + width, die.top + length))
        edges[edge][group].append((y if edge in "WE" else x, name.replace("\\", "")))

    # Bus groups are named once per edge in the outer band. Clocks and resets are named in the inner band,
    # and pins closer than a label length share one label.
    labels = []
    for edge, groups in edges.items():
        for group, pins in groups.items():
            pins.sort()
            if group != control:
                middle = (pins[0][0] + pins[-1][0]) / 2
                labels.append((edge, middle, f"{group}* ({len(pins)} pins)", 2 * tick + 8.0, 3.5))
                continue
            cluster = [pins[0]]
            for pin in pins[1:] + [None]:
                if pin and pin[0] - cluster[-1][0] < 0.85 * 2.5 * len(cluster[-1][1]):
                    cluster.append(pin)
                    continue
                middle = (cluster[0][0] + cluster[-1][0]) / 2
                labels.append((edge, middle, ", ".join(name for _, name in cluster), 2 * tick + 3.0, 2.5))
                cluster = [pin]
    for edge, along, label, distance, size in labels:
        if edge == "W":
            text(pin_text, label, die.left - distance, along, size, rotate=True, align="centre")
        elif edge == "E":
            text(pin_text, label, die.right + distance, along, size, rotate=True, align="centre")
        elif edge == "S":
            text(pin_text, label, along, die.bottom - distance, size, align="centre")
        else:
            text(pin_text, label, along, die.top + distance, size, align="centre")

    # LEGEND
    swatch = 4.0
    row = 6.5
    left = die.right + 2 * tick + 20.0
    y = die.top - 2.0
    entries = [(f"{design['name']}, {die.width():.1f} x {die.height():.1f} um", None), ("", None)]
    entries += [("Units (standard cells)", None)]
    entries += [(f"{unit} ({sizes[unit]})", cell_layers[unit]) for unit in units]
    entries += [(f"clock tree and repair buffers ({sizes['neutral']})", cell_layers["neutral"])]
    if sizes["other"]:
        entries += [(f"other logic ({sizes['other']})", cell_layers["other"])]
    entries += [(f"SRAM macro ({len(blocks)})", macro_layer), ("", None), ("Pins", None)]
    entries += [(group + "*" if group.endswith("_") else group, group_layers[group]) for group, _ in PIN_GROUPS]
    heading = layer("#000000", width=0)
    legend_text = layer("#000000", width=0)
    for label, index in entries:
        if index is None:
            if label:
                text(heading, label, left, y, 3.5, weight=2)
        elif index in group_layers.values():
            dbox(index, db.DBox(left, y - 0.5, left + swatch * 1.5, y + 0.5))
            text(legend_text, label, left + swatch * 2.2, y, 3.0)
        else:
            dbox(index, db.DBox(left, y - swatch / 2, left + swatch * 1.5, y + swatch / 2))
            text(legend_text, label, left + swatch * 2.2, y, 3.0)
        y -= row

    # RENDER
    extent = top.dbbox()
    for box in text_boxes:
        extent += box
    extent = extent.enlarged(4.0, 4.0)
    height = int(round(WIDTH * extent.height() / extent.width()))

    # The viewer strokes text one pixel wide, so each label is drawn again shifted by half a pixel to make
    # it bold enough to read. Text layers have no frame width, which hides the dot at the text origin.
    pixel = extent.width() / WIDTH
    for index, label, weight in texts:
        for step in range((weight + 1) ** 2):
            shift = db.DVector(step % (weight + 1) - weight / 2, step // (weight + 1) - weight / 2)
            top.shapes(index).insert(label.moved(shift * 0.5 * pixel))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, line_width in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(args.out, WIDTH, height, 1, 2, 0, extent, False)
    print(f"wrote {args.out}: {WIDTH}x{height}, {len(blocks)} macros, {len(design['pins'])} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
