#!/usr/bin/env python3
"""Bit line split of a read in Magic's resistive extraction of the column strip, for comparison with the ladder."""

import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
import assemble  # noqa: E402
import fold_check  # noqa: E402
import spice  # noqa: E402


def base(node):
    return re.sub(r"\.[nt]\d+$", "", node).rstrip("#")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("column", help="folder of the column strip, with column_rc.spice and column.res.ext")
    parser.add_argument("--line", default="a_40462_395", help="port 0 bit line that the read pulls down")
    parser.add_argument("--corner", default="tt")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    vdd = spice.corner(arguments.corner)["vdd"]
    _, devices, resistors, capacitors = assemble.elements(os.path.join(arguments.column, "column_rc.spice"))
    positions = assemble.resistive_nets(os.path.join(arguments.column, "column.res.ext"))

    # Supplies: the bulk of the n and p transistors
    bulks = collections.Counter((words[5], base(words[4])) for words in devices)
    ground = max((count, net) for (device, net), count in bulks.items() if "nfet" in device)[1]
    supply = max((count, net) for (device, net), count in bulks.items() if "pfet" in device)[1]

    # Bit lines carry the access transistors' drains or sources; their gates are the word line pieces
    access = [words for words in devices if "nfet" in words[5] and "l=0.15" in words and base(words[2]) != ground]
    terminals = collections.Counter(base(node) for words in access for node in (words[1], words[3]))
    lines = {net for net, count in terminals.items() if count >= 128 and net not in (ground, supply)}
    word_lines = {base(words[2]) for words in access if {base(words[1]), base(words[3])} & lines}

    # The read cell is the topmost on the line, the farthest from port 0's sense amplifiers at the bottom
    def storage(words):
        return words[3] if base(words[1]) == arguments.line else words[1]

    def line_node(words):
        return words[1] if base(words[1]) == arguments.line else words[3]

    # The read cell is the topmost data cell on the line, the farthest from port 0's sense amplifiers at the
    # bottom. A data cell's other storage node drives the pull-down beside the low one, and its own access
    # transistor on the same word line sits on the complementary line; the dummy rows' cells have neither.
    def partner(read):
        low = base(storage(read))
        for words in access:
            if base(words[2]) != base(read[2]) or words is read:
                continue
            for side, other in ((words[1], words[3]), (words[3], words[1])):
                if base(side) in lines and base(side) != arguments.line and any(
                        base(cell[2]) == base(other) and low in (base(cell[1]), base(cell[3])) for cell in devices):
                    return base(side), base(other)
        return None

    on_line = sorted((words for words in access if arguments.line in (base(words[1]), base(words[3]))),
                     key=lambda words: -positions[line_node(words)][1])
    for read in on_line:
        if partner(read):
            break
    else:
        sys.exit("strip check failed: no data cell on the line")
    word_line = base(read[2])
    low_node = base(storage(read))
    complement, high_node = partner(read)

    def ends(net):
        placed = [(positions[node][1], node) for node in positions if base(node) == net and ".t" not in node]
        return min(placed)[1], max(placed)[1]

    os.makedirs(arguments.work, exist_ok=True)
    stem = os.path.join(arguments.work, f"strip_{arguments.corner}")
    netlist = stem + "_column.spice"
    # Each supply becomes one ideal node; Magic gave both resistance
    members = collections.defaultdict(set)
    for words in devices:
        for node in words[1:5]:
            members[base(node)].add(node)
    for first, second, _ in resistors:
        members[base(first)].add(first)
        members[base(second)].add(second)
    body = []
    for line in assemble.logical_lines(os.path.join(arguments.column, "column_rc.spice")):
        words = line.split()
        if not words or line.startswith((".subckt", ".ends", "*")):
            continue
        if "$" in words:
            words = words[:words.index("$")]
        count = 5 if words[0].startswith("X") else 3
        for index in range(1, count):
            if base(words[index]) == ground:
                words[index] = "0"
            elif base(words[index]) == supply:
                words[index] = "supply"
        if words[0][0] in "RC" and words[1] == words[2]:
            continue
        body.append(" ".join(words))
    with open(netlist, "w") as output:
        output.write("\n".join(body) + "\n")
    subprocess.run([sys.executable, os.path.join(HERE, "..", "common", "hoist_models.py"), netlist, arguments.corner,
                    netlist + ".flat", stem + "_devices.spice"], check=True, stdout=subprocess.DEVNULL)

    deck = [f"* Column strip read, {arguments.corner}", f".lib {spice.MODELS} {spice.corner(arguments.corner)['model']}",
            f".include {stem}_devices.spice", f".include {netlist}.flat", f".temp {spice.corner(arguments.corner)['temp']}",
            ".option klu", f"Vsupply supply 0 {vdd:.3f}"]
    # The extracted transistors' junctions start at zero volts, which would drain a storage node set by an
    # initial condition, so the row is first written through its bit lines: the read line low, its complement high
    write_end = 0.6
    rise = fold_check.WORD_LINE_RISE
    deck.append(f"Vwrite write 0 PWL(0 {vdd:.3f} {write_end}n {vdd:.3f} {write_end + 0.05}n 0)")
    deck.append(f"Vprecharge precharge 0 PWL(0 0 {write_end + 0.1}n 0 {write_end + 0.15}n {vdd:.3f} "
                f"{fold_check.PRECHARGE_END}n {vdd:.3f} {fold_check.PRECHARGE_END + 0.05}n 0)")
    deck.append(".model switch sw vt=0.9 vh=0.01 ron=50 roff=1e12")
    for net in sorted(lines):
        bottom, _ = ends(net)
        deck.append(f"Sprecharge_{net} {bottom} supply precharge 0 switch")
    deck.append(f"Swrite_low {ends(arguments.line)[0]} 0 write 0 switch")
    deck.append(f"Swrite_high {ends(complement)[0]} supply write 0 switch")
    for net in sorted(word_lines):
        node = sorted(members[net])[0]
        if net == word_line:
            deck.append(f"Vword {node} 0 PWL(0 0 0.05n {vdd:.3f} {write_end - 0.05}n {vdd:.3f} {write_end}n 0 "
                        f"{rise}n 0 {rise + 0.1}n {vdd:.3f})")
        elif net not in (ground, supply):
            deck.append(f"Vlow_{net} {node} 0 0")
    probes = [ends(arguments.line)[0], ends(complement)[0]]
    deck += [f".tran 2p {fold_check.STOP}n 0 5p uic", ".control", "set num_threads=1", "set wr_singlescale",
             "set wr_vecnames", "option numdgt=7", "run", f"wrdata {stem}.dat " + " ".join(f"v({node})" for node in probes),
             "quit", ".endc", ".end"]
    with open(stem + ".sp", "w") as output:
        output.write("\n".join(deck) + "\n")

    try:
        elapsed = spice.run(stem + ".sp", stem + ".log", 3600)
        times, waves = spice.read_waves(stem + ".dat")
        difference = [a - b for a, b in zip(waves[f"v({probes[1]})".lower()], waves[f"v({probes[0]})".lower()])]
        print(f"read line {arguments.line}, complement {complement}, word line {word_line}, {elapsed:.0f} s")
        for split in fold_check.SPLITS:
            time = spice.crossing(times, difference, split, True, rise)
            if time is None:
                raise spice.BenchError(f"bit lines never split by {split} V")
            print(f"split {split * 1000:.0f} mV after {time - rise:.4f} ns")
    except spice.BenchError as error:
        sys.exit(f"strip check failed: {error}")


if __name__ == "__main__":
    main()
