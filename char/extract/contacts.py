#!/usr/bin/env python3
"""Diffusion strips and their contacts in every transistor cell of the kit's SRAM macro layout (Magic .mag cells)."""

import argparse
import collections
import csv
import math
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_CELLS = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/mag"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Gate layers by the device that Magic extracts from them (sky130A.tech)
GATES = {"nmos": "nfet_01v8", "scnmos": "nfet_01v8", "pmos": "pfet_01v8", "scpmos": "pfet_01v8",
         "npd": "special_nfet_latch", "npass": "special_nfet_pass", "ppu": "special_pfet_latch"}
# The bit cells draw part of their diffusion as srampvar and sramnvar, which the extraction takes as the
# latch transistors' terminals, so such a strip takes its type from its gate
DIFFUSIONS = {"ndiff": "n", "ndiffc": "n", "pdiff": "p", "pdiffc": "p", "sramnvar": None, "srampvar": None}
CONTACTS = {"ndiffc", "pdiffc"}

# Cells that must draw a transistor
EXPECTED = re.compile(r"_[np]mos_m\d+_w\d|openram_(dp_cell(_dummy|_replica)?|sense_amp|write_driver|dff|dp_nand[23]_dec)(_\d+)?$")

# Magic cuts a diffusion contact area into 0.17 um squares at 0.17 um spacing with no border
# (cifoutput of sky130A.tech, squares-grid 0 170 170)
CUT_UM = 0.17
CUT_SPACE_UM = 0.17

KNOWN = ("magic", "tech", "magscale", "timestamp", "<<", "rect", "tri", "use", "transform", "box", "rlabel",
         "flabel", "port", "string", "array")


class LayoutError(Exception):
    pass


def read_cell(folder, name):
    """Tiles by layer, placed subcells and the size of a unit in um of one .mag cell."""
    path = os.path.join(folder, name + ".mag")
    if not os.path.exists(path):
        raise LayoutError(f"cell {name} has no layout ({path})")
    tiles = collections.defaultdict(list)
    uses = []
    unit = 0.01
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword not in KNOWN:
                raise LayoutError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                if keyword == "magscale":
                    unit = 0.01 * int(words[1]) / int(words[2])
                elif keyword == "<<":
                    layer = words[1]
                elif keyword in ("rect", "tri"):
                    if len(words) != (5 if keyword == "rect" else 6):
                        raise ValueError
                    tiles[layer].append(tuple(int(word) for word in words[1:5]))
                elif keyword == "use":
                    uses.append([words[1], None])
                elif keyword == "transform":
                    uses[-1][1] = tuple(int(word) for word in words[1:7])
                elif keyword == "array":
                    raise LayoutError(f"{path}:{number}: arrayed use, which this listing does not expand")
            except (IndexError, ValueError):
                raise LayoutError(f"{path}:{number}: unparsed line: {line.strip()}")
    if any(transform is None for _, transform in uses):
        raise LayoutError(f"{path}: a use without a transform")
    return tiles, uses, unit


def place(rectangle, transform):
    a, b, c, d, e, f = transform
    left, bottom, right, top = rectangle
    xs = (a * left + b * bottom + c, a * right + b * top + c)
    ys = (d * left + e * bottom + f, d * right + e * top + f)
    return min(xs), min(ys), max(xs), max(ys)


class Layout:
    def __init__(self, folder):
        self.folder = folder
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            self.cells[name] = read_cell(self.folder, name)
        return self.cells[name]

    def has_gate_own(self, name):
        tiles, _, _ = self.cell(name)
        return any(tiles.get(layer) for layer in GATES)

    def device_tiles(self, name):
        """A cell's gate and diffusion tiles, with those of placed cells that draw no transistor of their own."""
        tiles, uses, _ = self.cell(name)
        found = [(layer, rectangle) for layer in list(GATES) + list(DIFFUSIONS) for rectangle in tiles.get(layer, ())]
        for child, transform in uses:
            if self.has_gate_own(child):
                continue
            for layer, rectangle in self.device_tiles(child):
                found.append((layer, place(rectangle, transform)))
        return found


def common_border(first, second):
    """Length of the border that two rectangles share, and whether it runs along y."""
    left, bottom, right, top = first
    other_left, other_bottom, other_right, other_top = second
    if right == other_left or other_right == left:
        return max(0, min(top, other_top) - max(bottom, other_bottom)), True
    if top == other_bottom or other_top == bottom:
        return max(0, min(right, other_right) - max(left, other_left)), False
    return 0, None


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def cuts(length_um):
    return max(0, math.floor((length_um + CUT_SPACE_UM + 1e-6) / (CUT_UM + CUT_SPACE_UM)))


def strips(layout, name):
    """Every diffusion strip of a cell: its type, the gates beside it, its width across them and its contacts."""
    _, _, unit = layout.cell(name)
    tiles = layout.device_tiles(name)
    gates = [(layer, rectangle) for layer, rectangle in tiles if layer in GATES]
    diffusion = [(layer, rectangle) for layer, rectangle in tiles if layer in DIFFUSIONS]
    if not gates:
        raise LayoutError(f"cell {name} draws no transistor")

    parent = list(range(len(diffusion)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i, (_, first) in enumerate(diffusion):
        for j in range(i + 1, len(diffusion)):
            second = diffusion[j][1]
            if common_border(first, second)[0] > 0 or overlap(first, second):
                parent[root(i)] = root(j)
    groups = collections.defaultdict(list)
    for index in range(len(diffusion)):
        groups[root(index)].append(diffusion[index])

    found = []
    for members in groups.values():
        kinds = {DIFFUSIONS[layer] for layer, _ in members} - {None}
        if len(kinds) > 1:
            raise LayoutError(f"cell {name}: a diffusion strip of both n and p types")

        # Width across each gate beside the strip, summed over the strip's tiles on that gate
        beside = collections.Counter()
        devices = set()
        for gate_layer, gate in gates:
            for _, rectangle in members:
                length, _ = common_border(rectangle, gate)
                if length > 0:
                    beside[gate] += length
                    devices.add(GATES[gate_layer])
        if not beside:
            continue
        if not kinds:
            kinds = {"p" if "pfet" in device else "n" for device in devices}

        # Contact areas: touching contact tiles of the strip, each cut into squares as Magic writes them
        contacts = [rectangle for layer, rectangle in members if layer in CONTACTS]
        area_parent = list(range(len(contacts)))

        def area_root(index):
            while area_parent[index] != index:
                index = area_parent[index]
            return index

        for i, first in enumerate(contacts):
            for j in range(i + 1, len(contacts)):
                if common_border(first, contacts[j])[0] > 0:
                    area_parent[area_root(i)] = area_root(j)
        areas = collections.defaultdict(list)
        for index, rectangle in enumerate(contacts):
            areas[area_root(index)].append(rectangle)
        sizes = []
        count = 0
        for pieces in areas.values():
            width = (max(r[2] for r in pieces) - min(r[0] for r in pieces)) * unit
            height = (max(r[3] for r in pieces) - min(r[1] for r in pieces)) * unit
            count += cuts(width) * cuts(height)
            sizes.append(f"{width:.3f}x{height:.3f}")

        left = min(r[0] for _, r in members)
        bottom = min(r[1] for _, r in members)
        found.append({
            "type": kinds.pop(), "device": "+".join(sorted(devices)), "gates": len(beside),
            "width_um": max(beside.values()) * unit, "x_um": left * unit, "y_um": bottom * unit,
            "contact_areas": len(areas), "cuts": count, "contact_sizes": " ".join(sorted(sizes)),
        })
    found.sort(key=lambda strip: (strip["x_um"], strip["y_um"]))
    return found


def hierarchy(layout, top):
    """Every cell under the top with the number of times it is placed in the macro."""
    counts = collections.Counter({top: 1})
    order = []

    def visit(name):
        if name in order:
            return
        _, uses, _ = layout.cell(name)
        for child, _ in uses:
            visit(child)
        order.append(name)

    visit(top)
    for name in reversed(order):
        _, uses, _ = layout.cell(name)
        for child, _ in uses:
            counts[child] += counts[name]
    return order, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=MACRO)
    parser.add_argument("--cells", default=KIT_CELLS, help="folder of the macro's .mag cells")
    parser.add_argument("--output", required=True, help="CSV of every strip")
    arguments = parser.parse_args()

    layout = Layout(arguments.cells)
    rows = []
    empty = []
    try:
        order, placed = hierarchy(layout, arguments.top)
        for name in sorted(order):
            if not layout.has_gate_own(name):
                # A few transistor cells are empty, their shapes drawn in the cell that places them
                if EXPECTED.search(name) and any(layout.cell(name)[:2]):
                    raise LayoutError(f"cell {name} draws no transistor")
                if EXPECTED.search(name):
                    empty.append(name)
                continue
            for index, strip in enumerate(strips(layout, name)):
                rows.append([name, placed[name], index, strip["type"], strip["device"], strip["gates"],
                             f"{strip['width_um']:.3f}", f"{strip['x_um']:.3f}", f"{strip['y_um']:.3f}",
                             strip["contact_areas"], strip["cuts"], strip["contact_sizes"]])
    except LayoutError as error:
        sys.exit(f"contacts failed: {error}")
    if not rows:
        sys.exit(f"contacts failed: no transistor cell under {arguments.top}")

    with open(arguments.output, "w", newline="") as output:
        output.write(f"# Generated by char/extract/contacts.py from the kit's layout of {arguments.top} "
                     f"(sky130_sram_macros/mag)\n")
        writer = csv.writer(output)
        writer.writerow(["cell", "placed", "strip", "type", "device", "gates", "width_um", "x_um", "y_um",
                         "contact_areas", "contacts", "contact_sizes_um"])
        writer.writerows(rows)

    # Summary
    cells = {row[0] for row in rows}
    single = [row for row in rows if row[10] == 1]
    widest = max(single, key=lambda row: float(row[6])) if single else None
    print(f"{len(cells)} transistor cells, {len(rows)} strips, {sum(row[1] for row in rows)} placed in the macro")
    print(f"{len(single)} strips carry one contact, {sum(row[1] for row in single)} placed, of widths "
          f"{min(float(row[6]) for row in single):.3f} to {float(widest[6]):.3f} um" if single else "no strip carries one contact")
    if widest:
        print(f"widest strip with one contact: {widest[6]} um in {widest[0]} (strip {widest[2]}, {widest[4]})")
    none = [row for row in rows if row[10] == 0]
    print(f"{len(none)} strips with no whole contact in their own cell")
    if empty:
        print(f"{len(empty)} transistor cells empty, drawn in the cell that places them: {', '.join(empty)}")


if __name__ == "__main__":
    main()
