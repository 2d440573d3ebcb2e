#!/usr/bin/env python3
"""Summary of the presetn window probe: which packets took the defaults against the CONFIG window rule."""

import re
import sys

DEFAULTS = "000c0240"
WRITTEN = "000d0452"
TAKEN_UP_TO = 60.0
NOT_TAKEN_FROM = 85.0

trial = re.compile(r"TRIAL rise (\S+) accept (\S+) write (\S+) taken (\S+)$")
print(f"{'pclk phase':>10} {'trials':>7} {'before':>7} {'written':>8} {'defaults':>9} {'against':>8} {'last against':>13} "
      f"{'first written':>14} {'late takes':>11}")
status = 0
for path in sys.argv[1:]:
    rows = []
    phase = None
    done = False
    for line in open(path):
        line = line.strip()
        match = trial.match(line)
        if match:
            rows.append((float(match[2]), float(match[3]), match[4]))
        elif line.startswith("PHASE "):
            phase = float(line.split()[1])
        elif line.startswith("DONE ") and line.endswith(", 0 with neither configuration"):
            done = True
    if not rows or not done or phase is None:
        print(f"{path}: no complete sweep")
        status = 1
        continue
    # Packets whose first tone is accepted after presetn ends, judged by the row without the presetn sentence
    before = [row for row in rows if row[0] < 0]
    before_written = [row for row in before if row[2] != DEFAULTS]
    after = [row for row in rows if row[0] >= 0]
    defaults = [row for row in after if row[2] == DEFAULTS]
    against = [row for row in defaults if row[1] - row[0] <= TAKEN_UP_TO]
    late = [row for row in after if row[2] == WRITTEN and row[1] - row[0] >= NOT_TAKEN_FROM]
    written = [row[0] for row in after if row[2] == WRITTEN]
    last = f"{max(row[0] for row in against):.2f}" if against else "-"
    first = f"{min(written):.2f}" if written else "-"
    print(f"{phase:>10.2f} {len(rows):>7} {len(before):>7} {len(before_written):>8} {len(defaults):>9} {len(against):>8} {last:>13} {first:>14} {len(late):>11}")
sys.exit(status)
