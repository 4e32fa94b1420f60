"""Delay of one cell arc read from a Liberty file by bilinear interpolation.

    liberty_arc.py LIB CELL PIN RELATED TABLE SLEW_PS LOAD_FF

TABLE is cell_rise or cell_fall. Prints the delay of every timing group of the arc (each state of a
state-dependent arc, and the default one), interpolated at the input slew and the load, inside the
table's index range only. Exits 1 when the cell, the arc or the table is missing or the point lies
outside the table.
"""

import gzip
import re
import sys


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def group_body(text, start):
    """The text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def interpolate(axis, value):
    for low in range(len(axis) - 1):
        if axis[low] <= value <= axis[low + 1]:
            return low, (value - axis[low]) / (axis[low + 1] - axis[low])
    raise ValueError(f"{value} outside the index {axis[0]} to {axis[-1]}")


def main(argv):
    if len(argv) != 8:
        print(__doc__)
        return 1
    path, cell, pin, related, table, slew, load = argv[1:]
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    found = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not found:
        print(f"ARC no cell {cell}")
        return 1
    body = group_body(text, found.end())
    found = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), body)
    if not found:
        print(f"ARC no pin {pin} on {cell}")
        return 1
    pin_body = group_body(body, found.end())
    rows = 0
    for timing in re.finditer(r"timing\s*\(\s*\)", pin_body):
        group = group_body(pin_body, timing.end())
        if not re.search(r"related_pin\s*:\s*\"%s\"" % re.escape(related), group):
            continue
        start = re.search(r"\b%s\s*\(" % table, group)
        if not start:
            continue
        values_group = group_body(group, start.end())
        index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", values_group).group(1))
        index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", values_group).group(1))
        values = [numbers(row) for row in re.findall(r"\"([^\"]*)\"",
                                                        values_group[values_group.index("values"):])]
        i, fi = interpolate(index_1, float(slew))
        j, fj = interpolate(index_2, float(load))
        low = values[i][j] + fj * (values[i][j + 1] - values[i][j])
        high = values[i + 1][j] + fj * (values[i + 1][j + 1] - values[i + 1][j])
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
        print(f"{low + fi * (high - low):8.2f}  {when.group(1) if when else 'default'}")
        rows += 1
    if not rows:
        print(f"ARC no {table} from {related} to {pin} on {cell}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
