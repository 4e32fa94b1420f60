#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from handoff_annotate import ESTIMATE_NOTE


# LEF
def read_lef(path):
    macro = {"name": None, "size": None, "class": None, "pins": {}, "obs": []}
    pin = None
    section = None
    layer = None
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "CLASS" and section is None:
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "END" and section == "pin" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                section = None
                pin = None
            elif key == "OBS":
                section = "obs"
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
                if section == "obs":
                    macro["obs"].append(layer)
            elif key == "RECT" and section == "pin":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif key == "END" and section == "obs" and len(words) == 1:
                section = None
    return macro


def side_of(rect, width, height, tolerance=0.001):
    x0, y0, x1, y1 = rect
    if x0 <= tolerance:
        return "west"
    if x1 >= width - tolerance:
        return "east"
    if y0 <= tolerance:
        return "south"
    if y1 >= height - tolerance:
        return "north"
    return "inside"


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_index(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


# LIBERTY
def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.MULTILINE)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.MULTILINE)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", text, re.MULTILINE)
    comment = re.search(r"^\s*comment\s*:\s*\"([^\"]*)\"", text, re.MULTILINE)
    arcs = []
    pins = []
    pin = None
    timing = None
    table = None
    depth = 0
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match:
            pin = match.group(1)
            pins.append(pin)
        elif stripped.startswith("timing()") or stripped.startswith("timing ()"):
            timing = {"pin": pin, "related": None, "type": None, "early": False, "tables": {}}
            arcs.append(timing)
        elif timing is not None:
            if stripped.startswith("related_pin"):
                timing["related"] = stripped.split('"')[1]
            elif stripped.startswith("timing_type"):
                timing["type"] = stripped.split(":")[1].strip(" ;")
            elif stripped.startswith("sdf_cond"):
                timing["early"] = True
            else:
                match = re.match(r"(\w+)\s*\(\s*\w+\s*\)\s*\{", stripped)
                if match:
                    table = match.group(1)
                elif stripped.startswith("values") and table is not None:
                    numbers = re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", stripped.split("(", 1)[1])
                    timing["tables"].setdefault(table, float(numbers[0]))
                    table = None
        depth += stripped.count("{") - stripped.count("}")
        if timing is not None and depth <= 3 and stripped == "}":
            timing = None
    return {
        "library": library.group(1) if library else None,
        "cells": cells,
        "voltage": float(voltage.group(1)) if voltage else None,
        "comment": comment.group(1) if comment else "",
        "pins": pins,
        "arcs": arcs,
    }


# NETLIST
def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        return None, text
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                               module.group(0), re.MULTILINE):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports, module.group(0)


def count_masters(module_text, masters):
    return {master: len(re.findall(rf"^\s*{re.escape(master)}\s+\S+\s*\(", module_text, re.MULTILINE))
            for master in masters}


# SPEF
def read_spef(path):
    design = None
    names = {}
    ports = set()
    nets = 0
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                nets += 1
                section = None
            elif section == "names" and line.startswith("*") and len(line.split()) == 2:
                index, name = line.split()
                names[index] = name
            elif section == "ports" and line.strip():
                name = line.split()[0]
                ports.add(names.get(name, name))
    return design, ports, nets


# CHECKS
class Checks:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def judge(self, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        self.failed += 0 if passed else 1
        return passed

    def note(self, text):
        self.lines.append(text)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def pin_table(lef, width, height):
    groups = defaultdict(list)
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, rect = pin["shapes"][0]
        side = side_of(rect, width, height)
        along = (rect[1] + rect[3]) / 2 if side in ("west", "east") else (rect[0] + rect[2]) / 2
        groups[(side, layer, bus_name(name), pin["direction"])].append((bit_index(name), along))
    order = {"north": 0, "east": 1, "south": 2, "west": 3, "inside": 4}
    rows = []
    for (side, layer, bus, direction), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][2])):
        bits = [index for index, _ in members if index is not None]
        label = f"``{bus}[{max(bits)}:{min(bits)}]``" if bits else f"``{bus}``"
        spots = [along for _, along in members]
        axis = "y" if side in ("west", "east") else "x"
        rows.append((side, layer, label, direction.lower(), len(members),
                     f"{axis} {min(spots):.1f} to {max(spots):.1f}" if len(spots) > 1 else f"{axis} {spots[0]:.1f}"))
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - side", "     - layer", "     - pins", "     - direction", "     - count", "     - place (um)"]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def check(args):
    checks = Checks()
    top = args.top
    views = args.dir
    corners = args.corners.split()
    modes = args.modes.split()

    def path(name):
        return os.path.join(views, name)

    def present(name):
        full = path(name)
        size = os.path.getsize(full) if os.path.isfile(full) else 0
        checks.judge(size > 0, f"{name} written, {size / 1e6:.2f} MB" if size else f"{name} missing or empty")
        return size > 0

    # NETLISTS
    physical = {}
    die = None
    if checks.judge(os.path.isfile(args.netlist_log), f"netlist log {args.netlist_log}"):
        with open(args.netlist_log) as lines:
            for line in lines:
                match = re.match(r"^NETLIST physical (\S+) (\d+)$", line)
                if match:
                    physical[match.group(1)] = int(match.group(2))
                match = re.match(r"^NETLIST die ([0-9.]+) ([0-9.]+)$", line)
                if match:
                    die = (float(match.group(1)), float(match.group(2)))
    if not checks.judge(die is not None, f"die area {die[0]:.3f} x {die[1]:.3f} um" if die else "die area missing"):
        die = (0.0, 0.0)
    width, height = die
    checks.judge(bool(physical), f"physical-only masters found: {' '.join(sorted(physical)) or 'none'}")
    ports = set()
    if present(f"{top}.v"):
        found, module = read_ports(path(f"{top}.v"), top)
        if checks.judge(found is not None, f"module {top} in {top}.v"):
            ports = found
            counts = count_masters(module, physical)
            checks.judge(not any(counts.values()), f"{top}.v holds no physical-only cell")
            instances = len(re.findall(r"^\s*\w+\s+\S+\s*\(\s*$|^\s*\w+\s+\S+\s*\(\s*\.", module, re.MULTILINE))
            checks.note(f"{top}.v: {len(ports)} port bits, {instances} instances")
    if present(f"{top}_lvs.v"):
        found, module = read_ports(path(f"{top}_lvs.v"), top)
        if checks.judge(found is not None, f"module {top} in {top}_lvs.v"):
            counts = count_masters(module, physical)
            checks.judge(counts == physical, f"{top}_lvs.v holds every physical-only cell "
                         f"({sum(counts.values())} of {sum(physical.values())})")
            checks.judge(bool(re.search(r"\.VDD\s*\(\s*VDD\s*\)", module)), f"{top}_lvs.v connects the supplies")
            checks.judge(found - {"VDD", "VSS"} == ports, f"{top}_lvs.v has the ports of {top}.v")
    signal_ports = ports

    # GDS
    if present(f"{top}.gds"):
        import klayout.db as db
        layout = db.Layout()
        layout.read(path(f"{top}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        checks.judge(tops == [top], f"{top}.gds top cell {' '.join(tops)}")
        if tops == [top]:
            box = layout.top_cell().dbbox()
            checks.judge(abs(box.width() - width) < 0.01 and abs(box.height() - height) < 0.01,
                         f"{top}.gds outline {box.width():.3f} x {box.height():.3f} um, die {width:.3f} x {height:.3f}")
            empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top)
            checks.note(f"{top}.gds: {layout.cells()} cells; without layout: {' '.join(empty) or 'none'}")

    # CONSTRAINTS
    for mode in modes:
        name = f"{top}_{mode}.sdc"
        if present(name):
            with open(path(name)) as handle:
                text = handle.read()
            stand_ins = re.findall(r"^\s*(set_driving_cell|set_load)\b", text, re.MULTILINE)
            checks.judge(not stand_ins, f"{name} without set_driving_cell and set_load")
            clocks = re.findall(r"^\s*create_clock\b.*-name\s+(\S+)", text, re.MULTILINE)
            checks.judge(bool(clocks), f"{name} clocks {' '.join(clocks)}")

    # PARASITICS
    spef_nets = {}
    for corner in corners:
        name = f"{top}_{corner}.spef"
        if present(name):
            design, spef_ports, nets = read_spef(path(name))
            spef_nets[corner] = nets
            checks.judge(design == top and nets > 0, f"{name} design {design}, {nets} nets")
            checks.judge(signal_ports <= spef_ports, f"{name} names every port")
    checks.judge(len(set(spef_nets.values())) <= 1, "every corner's SPEF has the same nets")

    # ABSTRACT
    signal_top = layer_number(args.signal_top)
    if present(f"{top}.lef"):
        lef = read_lef(path(f"{top}.lef"))
        checks.judge(lef["name"] == top and lef["class"] == "BLOCK", f"{top}.lef macro {lef['name']} class {lef['class']}")
        size = lef["size"] or (0.0, 0.0)
        checks.judge(abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
                     f"{top}.lef size {size[0]:.3f} x {size[1]:.3f} um")
        signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        checks.judge(signals == signal_ports, f"{top}.lef signal pins {len(signals)}, netlist ports {len(signal_ports)}")
        shapeless = [name for name, pin in lef["pins"].items() if not pin["shapes"]]
        checks.judge(not shapeless, f"{top}.lef every pin has a shape ({len(shapeless)} without)")
        layers = defaultdict(int)
        sides = defaultdict(int)
        high = []
        for name in signals:
            for layer, rect in lef["pins"][name]["shapes"]:
                layers[layer] += 1
                sides[side_of(rect, width, height)] += 1
                if layer_number(layer) is None or layer_number(layer) > signal_top:
                    high.append(name)
        checks.judge(not high, f"{top}.lef signal pins at {args.signal_top} or below ({len(high)} above)")
        checks.judge(sides.get("inside", 0) == 0, f"{top}.lef signal pins on the edges: "
                     + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
        checks.note(f"{top}.lef signal pin layers: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        for use in ("POWER", "GROUND"):
            supplies = [name for name, pin in lef["pins"].items() if pin["use"] == use]
            checks.judge(bool(supplies), f"{top}.lef {use.lower()} pins {' '.join(supplies)}")
            for name in supplies:
                shapes = lef["pins"][name]["shapes"]
                on_layer = [shape for shape in shapes if shape[0] == args.supply_layer]
                checks.judge(bool(shapes) and len(on_layer) == len(shapes),
                             f"{top}.lef {name} has {len(on_layer)} shapes, all on {args.supply_layer}")
        obs = set(lef["obs"])
        needed = {f"M{index}" for index in range(1, signal_top + 1)} | {args.supply_layer}
        checks.judge(needed <= obs, f"{top}.lef obstructions on {' '.join(sorted(needed, key=lambda layer: layer_number(layer)))}"
                     + (f", missing {' '.join(sorted(needed - obs))}" if needed - obs else ""))
        checks.note(f"{top}.lef obstruction layers: {' '.join(lef['obs'])}")
        with open(path("pins.rst"), "w") as handle:
            handle.write(pin_table(lef, width, height))

    # TIMING MODELS
    models = {}
    for corner in corners:
        name = f"{top}_{corner}.lib"
        if not present(name):
            continue
        model = read_liberty(path(name))
        models[corner] = model
        checks.judge(model["library"] == f"{top}_{corner}" and model["cells"] == [top],
                     f"{name} library {model['library']} cell {' '.join(model['cells'])}")
        checks.judge(set(model["pins"]) == signal_ports, f"{name} pins {len(model['pins'])}")
        checks.judge(ESTIMATE_NOTE.format(corner=corner) == model["comment"], f"{name} notes the estimates")
        kinds = defaultdict(int)
        for arc in model["arcs"]:
            kinds[arc["type"]] += 1
        checks.judge(all(kinds.get(kind) for kind in ("setup_rising", "hold_rising", "rising_edge", "max_clock_tree_path")),
                     f"{name} arcs: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # Delays must fall from the slow to the fast corner. With the corners mixed in one session, the
    # fast model would carry the slow clock-to-output.
    def mean_of(model, kind, table):
        values = [arc["tables"][table] for arc in model["arcs"] if arc["type"] == kind and table in arc["tables"]]
        return sum(values) / len(values) if values else None

    ordered = [corner for corner in ("slow", "typical", "fast") if corner in models]
    if len(ordered) == len(corners) == 3:
        for kind in ("rising_edge", "max_clock_tree_path"):
            means = [mean_of(models[corner], kind, "cell_rise") for corner in ordered]
            checks.judge(None not in means and means[0] > means[1] > means[2],
                         f"{kind} mean falls from slow to fast: "
                         + ", ".join(f"{corner} {mean:.1f} ps" for corner, mean in zip(ordered, means) if mean is not None))
        voltages = [models[corner]["voltage"] for corner in ordered]
        checks.judge(None not in voltages and voltages[0] < voltages[1] < voltages[2],
                     "nominal voltages " + ", ".join(f"{corner} {voltage}" for corner, voltage in zip(ordered, voltages)))
    else:
        checks.judge(False, f"timing models for slow, typical and fast, found {' '.join(sorted(models)) or 'none'}")

    for corner in ordered:
        model = models[corner]
        for arc in model["arcs"]:
            if arc["type"] in ("max_clock_tree_path", "min_clock_tree_path") and "cell_rise" in arc["tables"]:
                checks.note(f"{corner} {arc['pin']} {arc['type']} {arc['tables']['cell_rise']:.1f} ps")
        for kind, table in (("setup_rising", "rise_constraint"), ("hold_rising", "rise_constraint"),
                            ("rising_edge", "cell_rise")):
            worst = {}
            for arc in model["arcs"]:
                if arc["type"] != kind or table not in arc["tables"] or arc["early"]:
                    continue
                value = arc["tables"][table]
                if arc["related"] not in worst or value > worst[arc["related"]][0]:
                    worst[arc["related"]] = (value, arc["pin"])
            for clock, (value, pin) in sorted(worst.items()):
                checks.note(f"{corner} largest {kind} from {clock}: {pin} {value:.1f} ps")

    present("schedule.rst")

    checks.lines.append(f"VIEWS {'FAIL ' + str(checks.failed) if checks.failed else 'PASS'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(checks.lines) + "\n")
    print("\n".join(checks.lines))
    return 1 if checks.failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--netlist-log", required=True)
    parser.add_argument("--signal-top", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--out", required=True)
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
