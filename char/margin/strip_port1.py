#!/usr/bin/env python3
"""Port 1's bit line split of a read in Magic's resistive extraction of the column strip and on the ladder."""

import argparse
import collections
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
sys.path.insert(0, os.path.join(HERE, "..", "extract"))
import assemble  # noqa: E402
import fold_check  # noqa: E402
import spice  # noqa: E402
import strip_check  # noqa: E402
from search import take_slot  # noqa: E402

base = strip_check.base


def strip_deck(column, line, corner, work):
    """The column strip read as strip_check.py reads port 0, turned round for port 1: the bottom data cell of a
    port 1 line is read, and the lines are measured at the top, where port 1's sense amplifiers sit."""
    vdd = spice.corner(corner)["vdd"]
    _, devices, resistors, _ = assemble.elements(os.path.join(column, "column_rc.spice"))
    positions = assemble.resistive_nets(os.path.join(column, "column.res.ext"))
    bulks = collections.Counter((words[5], base(words[4])) for words in devices)
    ground = max((count, net) for (device, net), count in bulks.items() if "nfet" in device)[1]
    supply = max((count, net) for (device, net), count in bulks.items() if "pfet" in device)[1]
    access = [words for words in devices if "nfet" in words[5] and "l=0.15" in words and base(words[2]) != ground]
    terminals = collections.Counter(base(node) for words in access for node in (words[1], words[3]))
    lines = {net for net, count in terminals.items() if count >= 128 and net not in (ground, supply)}
    word_lines = {base(words[2]) for words in access if {base(words[1]), base(words[3])} & lines}

    def storage(words):
        return words[3] if base(words[1]) == line else words[1]

    def line_node(words):
        return words[1] if base(words[1]) == line else words[3]

    def partner(read):
        low = base(storage(read))
        for words in access:
            if base(words[2]) != base(read[2]) or words is read:
                continue
            for side, other in ((words[1], words[3]), (words[3], words[1])):
                if base(side) in lines and base(side) != line and any(
                        base(cell[2]) == base(other) and low in (base(cell[1]), base(cell[3])) for cell in devices):
                    return base(side), base(other)
        return None

    on_line = sorted((words for words in access if line in (base(words[1]), base(words[3]))),
                     key=lambda words: positions[line_node(words)][1])
    for read in on_line:
        if partner(read):
            break
    else:
        raise spice.BenchError("no data cell on the line")
    word_line = base(read[2])
    complement, _ = partner(read)

    def ends(net):
        placed = [(positions[node][1], node) for node in positions if base(node) == net and ".t" not in node]
        return min(placed)[1], max(placed)[1]

    os.makedirs(work, exist_ok=True)
    stem = os.path.join(work, f"strip_port1_{corner}")
    netlist = stem + "_column.spice"
    body = []
    for text in assemble.logical_lines(os.path.join(column, "column_rc.spice")):
        words = text.split()
        if not words or text.startswith((".subckt", ".ends", "*")):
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
    subprocess.run([sys.executable, os.path.join(HERE, "..", "common", "hoist_models.py"), netlist, corner,
                    netlist + ".flat", stem + "_devices.spice"], check=True, stdout=subprocess.DEVNULL)

    members = collections.defaultdict(set)
    for words in devices:
        for node in words[1:5]:
            members[base(node)].add(node)
    for first, second, _ in resistors:
        members[base(first)].add(first)
        members[base(second)].add(second)
    deck = [f"* Column strip read of port 1, {corner}", f".lib {spice.MODELS} {spice.corner(corner)['model']}",
            f".include {stem}_devices.spice", f".include {netlist}.flat", f".temp {spice.corner(corner)['temp']}",
            ".option klu", f"Vsupply supply 0 {vdd:.3f}"]
    write_end = 0.6
    rise = fold_check.WORD_LINE_RISE
    deck.append(f"Vwrite write 0 PWL(0 {vdd:.3f} {write_end}n {vdd:.3f} {write_end + 0.05}n 0)")
    deck.append(f"Vprecharge precharge 0 PWL(0 0 {write_end + 0.1}n 0 {write_end + 0.15}n {vdd:.3f} "
                f"{fold_check.PRECHARGE_END}n {vdd:.3f} {fold_check.PRECHARGE_END + 0.05}n 0)")
    deck.append(".model switch sw vt=0.9 vh=0.01 ron=50 roff=1e12")
    for net in sorted(lines):
        _, top = ends(net)
        deck.append(f"Sprecharge_{net} {top} supply precharge 0 switch")
    deck.append(f"Swrite_low {ends(line)[1]} 0 write 0 switch")
    deck.append(f"Swrite_high {ends(complement)[1]} supply write 0 switch")
    for net in sorted(word_lines):
        node = sorted(members[net])[0]
        if net == word_line:
            deck.append(f"Vword {node} 0 PWL(0 0 0.05n {vdd:.3f} {write_end - 0.05}n {vdd:.3f} {write_end}n 0 "
                        f"{rise}n 0 {rise + 0.1}n {vdd:.3f})")
        elif net not in (ground, supply):
            deck.append(f"Vlow_{net} {node} 0 0")
    probes = [ends(line)[1], ends(complement)[1]]
    deck += [f".tran 2p {fold_check.STOP}n 0 5p uic", ".control", "set num_threads=1", "set wr_singlescale",
             "set wr_vecnames", "option numdgt=7", "run", f"wrdata {stem}.dat " + " ".join(f"v({node})" for node in probes),
             "quit", ".endc", ".end"]
    with open(stem + ".sp", "w") as output:
        output.write("\n".join(deck) + "\n")
    return stem, probes, word_line, complement


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("column", help="folder of the column strip, with column_rc.spice and column.res.ext")
    parser.add_argument("--line", default="a_40462_687", help="port 1 bit line that the read pulls down")
    parser.add_argument("--corner", default="tt")
    parser.add_argument("--work", required=True)
    parser.add_argument("--slots", help="folder of the lock files that limit ngspice runs")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    vdd = spice.corner(arguments.corner)["vdd"]
    figures = {}
    try:
        stem, probes, word_line, complement = strip_deck(arguments.column, arguments.line, arguments.corner, arguments.work)
        slot = take_slot(arguments.slots, arguments.jobs) if arguments.slots else None
        try:
            elapsed = spice.run(stem + ".sp", stem + ".log", 3600)
        finally:
            if slot:
                slot.close()
        times, waves = spice.read_waves(stem + ".dat")
        difference = [a - b for a, b in zip(waves[f"v({probes[1]})".lower()], waves[f"v({probes[0]})".lower()])]
        print(f"strip: read line {arguments.line}, complement {complement}, word line {word_line}, {elapsed:.0f} s")
        for split in fold_check.SPLITS:
            time = spice.crossing(times, difference, split, True, fold_check.WORD_LINE_RISE)
            if time is None:
                raise spice.BenchError(f"strip bit lines never split by {split} V")
            figures["strip", split] = time - fold_check.WORD_LINE_RISE

        # The ladder column with an ideal word line source, as fold_check.py --driver-ohm 0 runs it
        stem = os.path.join(arguments.work, f"ladder_{arguments.corner}")
        kept = set(fold_check.READ_ROWS.values()) | {1, 126}
        fold_check.deck(stem + ".sp", stem + ".dat", arguments.corner, kept, 31, stem + "_devices.spice",
                        stem + "_array.spice", 0)
        slot = take_slot(arguments.slots, arguments.jobs) if arguments.slots else None
        try:
            elapsed = spice.run(stem + ".sp", stem + ".log", 3600)
        finally:
            if slot:
                slot.close()
        ladder = fold_check.splits(stem + ".dat", vdd)
        print(f"ladder: {elapsed:.0f} s")
        for split in fold_check.SPLITS:
            figures["ladder", split] = ladder[1, split]
    except spice.BenchError as error:
        sys.exit(f"port 1 strip check failed: {error}")

    print("split (mV)  strip (ns)  ladder (ns)  ladder slower by")
    for split in fold_check.SPLITS:
        strip, ladder = figures["strip", split], figures["ladder", split]
        print(f"{split * 1000:10.0f}  {strip:10.4f}  {ladder:11.4f}  {(ladder - strip) / strip * 100:6.1f}%")


if __name__ == "__main__":
    main()
