#!/usr/bin/env python3
"""The supply case's netlist split in two: the supply nets alone (source diffusion and contacts shorted), or the
source contacts alone (the metal side of every contact on the ideal supplies)."""

import argparse
import collections
import csv
import json
import re
import statistics
import sys

SUPPLY_NETS = ("vccd1", "vssd1")
SUPPLY_NODE = re.compile(r"^(vccd1|vssd1)_\S+$")
DIFFUSION = {"ndiff", "pdiff"}
CONTACT = {"ndiffc", "pdiffc"}
GRID = 400

# Magic's contact figures for one 0.17 um cut (sky130A.tech, ohms)
CUT_OHM = {"ndiffc": 185.0, "pdiffc": 585.0}


class SplitError(Exception):
    pass


def layout_tiles(path):
    """Tiles of the flattened layout by layer, indexed on a coarse grid."""
    index = collections.defaultdict(list)
    layer = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("<< "):
                layer = line.split()[1]
            elif line.startswith("rect "):
                left, bottom, right, top = (int(word) for word in line.split()[1:5])
                for column in range(left // GRID, right // GRID + 1):
                    for row in range(bottom // GRID, top // GRID + 1):
                        index[(column, row)].append((layer, left, bottom, right, top))
    if not index:
        raise SplitError(f"{path}: no tiles")
    return index


def layers_at(index, point):
    x, y = point
    return {layer for layer, left, bottom, right, top in index.get((x // GRID, y // GRID), ())
            if left <= x <= right and bottom <= y <= top}


def resistance_file(path):
    """Each node's first position and each resistor's ends, in file order, as the supply case numbers them."""
    positions = {}
    resistors = []
    with open(path) as source:
        for line in source:
            if line.startswith("rnode "):
                words = line.split()
                positions.setdefault(words[1].strip('"'), (int(words[4]), int(words[5])))
            elif line.startswith("resist "):
                first, second = re.findall(r'"([^"]*)"', line)
                resistors.append((first, second, float(line.split()[-1])))
    return positions, resistors


def classify(lines, positions, resistors, tiles):
    """Side of every supply node of the netlist, the layers found under each, and the source terminals. The
    resistance file gives no layer for a resistor and merges resistors in series, so a node takes its layer
    from the layout under its position."""
    layout_names = {}
    neighbours = collections.defaultdict(set)
    for line in lines:
        if line.startswith("Rsupply"):
            words = line.split()
            first, second, _ = resistors[int(words[0][len("Rsupply"):])]
            layout_names[words[1]] = first
            layout_names[words[2]] = second
            neighbours[words[1]].add((words[2], float(words[3])))
            neighbours[words[2]].add((words[1], float(words[3])))

    terminals = set()
    for line in lines:
        words = line.split()
        if words and words[0].startswith("X") and len(words) > 5 and words[5].startswith("sky130_fd_pr__"):
            terminals.update(node for node in (words[1], words[3]) if SUPPLY_NODE.match(node))
    missing = sorted(node for node in terminals if node not in layout_names)
    if missing:
        raise SplitError(f"{len(missing)} source terminals on no supply resistor, {missing[0]} first")

    # From each source terminal, the diffusion side reaches on over diffusion or contact tiles through resistors
    # under half a cut's resistance, and stops at the resistor that holds the contact
    found = {node: layers_at(tiles, positions[name]) for node, name in layout_names.items()}
    side = {node: "diffusion" for node in terminals}
    reach = list(terminals)
    while reach:
        node = reach.pop()
        for other, value in neighbours[node]:
            if other in side or not found[other] & (DIFFUSION | CONTACT):
                continue
            cut = "pdiffc" if (found[node] | found[other]) & {"pdiff", "pdiffc"} else "ndiffc"
            if value < CUT_OHM[cut] / 2:
                side[other] = "diffusion"
                reach.append(other)
    for node in layout_names:
        side.setdefault(node, "metal")
    return side, found, terminals


def collect(runs, output):
    """The reads of the split cases, one row each, from the pulse bench's records."""
    rows = []
    for path in runs:
        with open(path, newline="") as source:
            reader = csv.DictReader(source)
            if not reader.fieldnames or "step" not in reader.fieldnames:
                sys.exit(f"split failed: {path} is not a record of the pulse bench")
            trials = [row for row in reader if row["step"] == "trial"]
        if len(trials) != 1:
            sys.exit(f"split failed: {path} holds {len(trials)} reads, expected one")
        row = trials[0]
        rows.append([row["run"].replace("split_", ""), row["corner"], row["netlist"], row["clock_slew_ns"],
                     row["high_ns"], row["low_ns"], row["outcome"], row["ones_late_at_edge"],
                     row["latest_one_after_edge_ns"], row["run_time_s"]])
    with open(output, "w", newline="") as target:
        target.write("# Generated by char/margin/split.py --results from the pulse bench's records of the split reads\n")
        writer = csv.writer(target)
        writer.writerow(["case", "corner", "netlist", "clock_slew_ns", "high_ns", "low_ns", "outcome",
                         "ones_late_at_edge", "latest_one_after_edge_ns", "run_time_s"])
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="the supply case's netlist")
    parser.add_argument("--map", help="its node map")
    parser.add_argument("--resistance", help="the periphery's .res.ext file")
    parser.add_argument("--layout", help="the flattened periphery layout that was extracted (.mag)")
    parser.add_argument("--case", choices=("rails", "contacts"))
    parser.add_argument("--results", nargs="+", help="the pulse bench's records of the split reads, to be joined")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.results:
        collect(arguments.results, arguments.output)
        return
    needed = [name for name in ("netlist", "map", "resistance", "layout", "case") if getattr(arguments, name) is None]
    if needed:
        sys.exit(f"split failed: --{', --'.join(needed)} needed to write a case")

    try:
        with open(arguments.netlist) as source:
            lines = source.read().splitlines()
        if not lines[0].startswith("* Generated by char/margin/supply.py"):
            raise SplitError(f"{arguments.netlist} is not the supply case's netlist")
        positions, resistors = resistance_file(arguments.resistance)
        tiles = layout_tiles(arguments.layout)
        side, found, terminals = classify(lines, positions, resistors, tiles)
    except (SplitError, OSError) as error:
        sys.exit(f"split failed: {error}")

    # Resistors by the sides that they join
    kinds = collections.defaultdict(list)
    for line in lines:
        if line.startswith("Rsupply"):
            words = line.split()
            ends = sorted((side[words[1]], side[words[2]]))
            kinds["contact" if ends == ["diffusion", "metal"] else ends[0]].append((words[1], words[2], float(words[3])))
    counts = collections.Counter(side.values())
    print(f"{len(terminals)} source terminals; {counts['diffusion']} supply nodes on the diffusion side, "
          f"{counts['metal']} on the metal side")
    for kind, label in (("contact", "contact"), ("diffusion", "diffusion"), ("metal", "metal side")):
        values = [value for _, _, value in kinds[kind]]
        print(f"{len(values)} {label} resistors" + (f", {min(values):.3g} to {max(values):.4g} ohm, median "
                                                   f"{statistics.median(values):.4g}" if values else ""))

    # Each contact resistor's cut, from the contact layer under its diffusion end or under its metal end
    cuts = collections.Counter()
    below_one_cut = 0
    values = collections.defaultdict(list)
    for first, second, value in kinds["contact"]:
        diffusion = first if side[first] == "diffusion" else second
        metal = second if diffusion == first else first
        layer = sorted((found[diffusion] | found[metal]) & CONTACT)
        cut = layer[0] if len(layer) == 1 else ("pdiffc" if "pdiff" in found[diffusion] else "ndiffc")
        cuts[cut] += 1
        if value < 0.99 * CUT_OHM[cut]:
            below_one_cut += 1
        values[cut].append(value)
    print("contacts: " + ", ".join(f"{cuts[cut]} {cut} ({min(values[cut]):.0f} to {max(values[cut]):.0f} ohm)"
                                   for cut in sorted(cuts))
          + f"; {below_one_cut} below one cut's resistance, as a strip with several cuts gives")

    rename = {}
    if arguments.case == "rails":
        # Diffusion and contacts shorted: every diffusion node joins the metal node that its contact reaches
        parent = {}

        def root(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second, _ in kinds["diffusion"] + kinds["contact"]:
            parent[root(first)] = root(second)
        groups = collections.defaultdict(set)
        for node in parent:
            groups[root(node)].add(node)
        joined = 0
        for members in groups.values():
            metal = sorted(node for node in members if side[node] == "metal")
            if not metal:
                sys.exit(f"split failed: source diffusion of {sorted(members)[0]} reaches no metal")
            joined += len(metal) > 1
            for node in members:
                rename[node] = metal[0]
        print(f"{len(groups)} source diffusions shorted to their metal, {joined} of them joining several metal nodes")
        dropped = {"Rsupply": len(kinds["diffusion"]) + len(kinds["contact"])}
    else:
        # The metal side and the array's rails tied to the ideal supplies
        for node, kind in side.items():
            if kind == "metal":
                rename[node] = node.split("_")[0]
        rename["array_vdd"] = "vccd1"
        rename["array_gnd"] = "vssd1"
        dropped = {"Rsupply": len(kinds["metal"])}

    output = []
    removed = collections.Counter()
    for line in lines:
        words = line.split()
        if words and words[0][0] in "RXC" and not line.startswith((".", "*")):
            last = len(words) if words[0].startswith("Xarray") else (3 if words[0][0] in "RC" else 5)
            words[1:last] = [rename.get(word, word) for word in words[1:last]]
            if words[0][0] == "R" and words[1] == words[2]:
                removed[re.match(r"^R[a-z]+", words[0]).group(0)] += 1
                continue
            if arguments.case == "contacts" and words[0].startswith(("Rarray", "Rrail")):
                removed[re.match(r"^R[a-z]+", words[0]).group(0)] += 1
                continue
            line = " ".join(words)
        output.append(line)
    if removed["Rsupply"] != dropped["Rsupply"]:
        sys.exit(f"split failed: {removed['Rsupply']} supply resistors removed, {dropped['Rsupply']} expected")
    print("removed: " + ", ".join(f"{count} {kind}" for kind, count in sorted(removed.items())))
    output[0] = f"* Generated by char/margin/split.py, case {arguments.case}, from" + lines[0][1:]
    with open(arguments.output, "w") as netlist:
        netlist.write("\n".join(output) + "\n")

    # The node map's supply probes follow their nodes, and go where a node is now the ideal supply
    with open(arguments.map) as source:
        names = json.load(source)
    for key, value in list(names["probes"].items()):
        node = value.split(".", 1)[1]
        if rename.get(node) in SUPPLY_NETS:
            del names["probes"][key]
        elif node in rename:
            names["probes"][key] = "xsram." + rename[node]
    with open(re.sub(r"\.sp$", "", arguments.output) + "_map.json", "w") as record:
        json.dump(names, record, indent=1)


if __name__ == "__main__":
    main()
