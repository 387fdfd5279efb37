#!/usr/bin/env python3
# Pin order table from an abstract

import re
import sys
from pathlib import Path

EDGES = [
    ("west", "from south to north"),
    ("north", "from west to east"),
    ("east", "from south to north"),
    ("south", "from west to east"),
]


def fail(message):
    print(f"pin_order: FAIL {message}")
    sys.exit(1)


# Read the macro's size and the first shape of every pin
def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    if not size or not macro:
        fail(f"{path} has no MACRO with a SIZE")
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
            if token.group(1):
                layer = token.group(1)
            elif layer:
                shapes.append((layer, *token.groups()[1:]))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins.append((name, use.group(1) if use else "SIGNAL", shapes))
    if not pins:
        fail(f"{path} has no pins")
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


# Place a pin on its edge, with its position along the edge
def edge_of(shape, width, height):
    layer, *box = shape
    left, bottom, right, top = (float(value) for value in box)
    if abs(left) < 1e-6:
        return "west", (bottom + top) / 2, layer
    if abs(right - width) < 1e-6:
        return "east", (bottom + top) / 2, layer
    if abs(top - height) < 1e-6:
        return "north", (left + right) / 2, layer
    if abs(bottom) < 1e-6:
        return "south", (left + right) / 2, layer
    return "inside", (left + right) / 2, layer


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Length of the bus run that starts at pin i: one bus, one bit step, no gap
def bus_run(pins, i, gap):
    base, bit = split_name(pins[i][0])
    if bit is None or i + 1 >= len(pins):
        return 1
    step = split_name(pins[i + 1][0])[1]
    if split_name(pins[i + 1][0])[0] != base or step is None or abs(step - bit) != 1:
        return 1
    step -= bit
    length = 1
    while i + length < len(pins):
        name, position, layer = pins[i + length]
        if split_name(name) != (base, bit + step * length) or layer != pins[i][2]:
            break
        if position - pins[i + length - 1][1] > gap:
            break
        length += 1
    return length


# Length of the run of two buses whose bits alternate, bit k of one then bit k of the other
def paired_run(pins, i, gap):
    if i + 3 >= len(pins):
        return 1
    first, bit = split_name(pins[i][0])
    second, other = split_name(pins[i + 1][0])
    if bit is None or other != bit or second == first:
        return 1
    step = split_name(pins[i + 2][0])[1]
    if step is None or abs(step - bit) != 1:
        return 1
    step -= bit
    length = 0
    while i + length < len(pins):
        name, position, layer = pins[i + length]
        expected = (first if length % 2 == 0 else second, bit + step * (length // 2))
        if split_name(name) != expected or layer != pins[i][2]:
            break
        if length and position - pins[i + length - 1][1] > gap:
            break
        length += 1
    length -= length % 2
    return length if length >= 4 else 1


# Group one edge's pins into rows of runs and loose pins
def rows_of(pins):
    spacings = sorted(b[1] - a[1] for a, b in zip(pins, pins[1:]))
    gap = 1.5 * spacings[len(spacings) // 2] if spacings else 0.0
    rows = []
    loose = []

    def flush():
        if loose:
            rows.append((", ".join(f"``{pin[0]}``" for pin in loose), loose[:]))
            loose.clear()

    i = 0
    while i < len(pins):
        run = bus_run(pins, i, gap)
        pair = paired_run(pins, i, gap)
        if max(run, pair) > 1:
            flush()
            group = pins[i:i + max(run, pair)]
            if pair > run:
                second = split_name(group[1][0])[0]
                label = f"``{group[0][0]}`` to ``{group[-2][0]}``, each followed by ``{second}`` of the same bit"
            else:
                label = f"``{group[0][0]}`` to ``{group[-1][0]}``"
            rows.append((label, group))
            i += len(group)
            continue
        if loose and (pins[i][1] - loose[-1][1] > gap or pins[i][2] != loose[-1][2]):
            flush()
        loose.append(pins[i])
        i += 1
    flush()
    return rows


# Describe the supply straps of each net
def supply_rows(supplies):
    rows = []
    for name, shapes in supplies:
        by_layer = {}
        for layer, *box in shapes:
            left, bottom, right, top = (float(value) for value in box)
            vertical = (top - bottom) > (right - left)
            centre = (left + right) / 2 if vertical else (bottom + top) / 2
            thickness = (right - left) if vertical else (top - bottom)
            by_layer.setdefault((layer, vertical, round(thickness, 3)), []).append(centre)
        for (layer, vertical, thickness), centres in sorted(by_layer.items()):
            centres.sort()
            pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
            axis = "x" if vertical else "y"
            rows.append((name, layer, "vertical" if vertical else "horizontal", len(centres), thickness,
                         pitch, f"{axis} = {centres[0]:.3f}"))
    return rows


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_order.py LEF OUTPUT")
    lef = Path(sys.argv[1])
    output = Path(sys.argv[2])
    if not lef.is_file():
        fail(f"missing {lef}")
    macro, width, height, pins = read_lef(lef)
    print(f"pin_order: {macro}, {width} x {height} um, {len(pins)} pins from {lef}")

    edges = {edge: [] for edge, _ in EDGES}
    supplies = []
    for name, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            supplies.append((name, shapes))
            continue
        edge, position, layer = edge_of(shapes[0], width, height)
        if edge == "inside":
            fail(f"{name} is not on an edge")
        edges[edge].append((name, position, layer))

    lines = [
        f".. Generated by scripts/pin_order.py from {lef.name}. Do not edit.",
        "",
        f"``{macro}`` is {width:.3f} x {height:.3f} um. This table is generated by ``scripts/pin_order.py``"
        f" from the hand-off abstract ``{lef.name}`` when you run ``make handoff``. Positions are the"
        " centres of the pins along their edge, from the block's lower left corner.",
        "",
    ]
    for edge, direction in EDGES:
        edge_pins = sorted(edges[edge], key=lambda pin: pin[1])
        if not edge_pins:
            continue
        rows = []
        for label, group in rows_of(edge_pins):
            count = len(group)
            pitch = (group[-1][1] - group[0][1]) / (count - 1) if count > 1 else None
            rows.append((label, str(count), group[0][2], f"{group[0][1]:.3f}", f"{group[-1][1]:.3f}",
                         f"{pitch:.3f}" if pitch else ""))
        lines.append(f"{edge.capitalize()} edge, {len(edge_pins)} pins {direction}:")
        lines.append("")
        lines += table(("Pins", "Count", "Layer", "First (um)", "Last (um)", "Pitch (um)"), rows,
                       (52, 8, 8, 11, 11, 10))
        print(f"pin_order: {edge} edge, {len(edge_pins)} pins in {len(rows)} rows")

    if not supplies:
        fail(f"{lef} has no supply pins")
    rows = [(f"``{name}``", layer, direction, str(count), f"{thickness:.3f}", f"{pitch:.3f}", first)
            for name, layer, direction, count, thickness, pitch, first in supply_rows(supplies)]
    lines.append("Supply pins:")
    lines.append("")
    lines += table(("Net", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)", "First centre (um)"), rows,
                   (10, 8, 12, 8, 12, 12, 18))

    output.write_text("\n".join(lines))
    print(f"pin_order: wrote {output}")


if __name__ == "__main__":
    main()
