"""Stream a routed DEF to GDS with the cell layouts of the ASAP7 libraries."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    args = parser.parse_args()

    platform = os.environ["PLATFORM_DIR"]
    macros = os.environ.get("MACROS", "").split()
    tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
    cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    macro_lefs = [f"{platform}/lef/{macro}.lef" for macro in macros]
    cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "SL", "R")]

    # The technology file gives the layer map. Its LEF paths are relative, so they are given here in full,
    # else the vias of the routing are lost with only a warning.
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # CELL LAYOUTS
    libraries = []
    sources = {}
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    replaced = 0
    empty = []
    missing = []
    used = [layout.cell(index) for index in top.each_child_cell()]
    for cell in used:
        if cell.name.startswith("VIA") or cell.name.endswith("_DEF_FILL"):
            continue
        source = sources.get(cell.name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)

    for name in empty:
        print(f"no layout for {name}, left empty as allowed")
    for name in missing:
        print(f"ERROR no layout for {name}")
    if missing:
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: {replaced} cells from the libraries, {len(empty)} left empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
