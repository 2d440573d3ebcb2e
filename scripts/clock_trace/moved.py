"""Compare two placement lists from placement.tcl: clock sinks, and how far the registers moved."""

import re
import sys


def read(path):
    sinks = set()
    cells = {}
    header = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "sink":
                sinks.add((fields[1], fields[2]))
            elif fields[0] == "cell":
                cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            else:
                header.append(line.strip())
    return header, sinks, cells


def is_register(master):
    return re.search(r"__s?e?df", master) is not None


if len(sys.argv) != 3:
    sys.exit("usage: moved.py BEFORE AFTER")

before_header, before_sinks, before_cells = read(sys.argv[1])
after_header, after_sinks, after_cells = read(sys.argv[2])

print("before: " + "; ".join(before_header))
print("after: " + "; ".join(after_header))
print(f"clk sinks before {len(before_sinks)}, after {len(after_sinks)}, "
      f"only before {len(before_sinks - after_sinks)}, only after {len(after_sinks - before_sinks)}")

# Registers in both, by distance moved
moves = []
for name, (master, x, y) in before_cells.items():
    if not is_register(master) or name.startswith("spare_") or name not in after_cells:
        continue
    _, after_x, after_y = after_cells[name]
    moves.append(abs(after_x - x) + abs(after_y - y))
moved = [move for move in moves if move > 0]
print(f"registers in both {len(moves)}, moved {len(moved)}, "
      f"over 5 um {sum(move > 5 for move in moves)}, over 20 um {sum(move > 20 for move in moves)}, "
      f"farthest {max(moves, default=0):.1f} um, mean of the moved {sum(moved) / max(len(moved), 1):.2f} um")

# Cells only in one placement
only_before = sorted(set(before_cells) - set(after_cells))
only_after = sorted(set(after_cells) - set(before_cells))
print(f"cells only before {len(only_before)}, only after {len(only_after)}")
