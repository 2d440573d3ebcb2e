#!/usr/bin/env python3
"""Collect the benches' result files into char/sram_timing.csv."""

import argparse
import csv
import glob
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
COLUMNS = ["corner", "quantity", "pin", "related", "clock_slew_ns", "pin_slew_ns", "load_pf", "value_ns", "netlist", "run"]
CORNERS = ("ss", "tt", "ff")
NETLISTS = ("whole", "reduced", "periphery", "extracted", "drawn", "wired", "scaled")
OUTPUT_QUANTITIES = ("access_rise", "access_fall", "slew_rise", "slew_fall", "valid_rise", "valid_fall",
                     "valid_slew_rise", "valid_slew_fall")
INPUT_QUANTITIES = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
PULSE_QUANTITIES = ("min_pulse_high", "min_pulse_low")
VALID_TIMES = ("valid_rise", "valid_fall")
INPUT_PINS = {"addr0": "clk0", "addr1": "clk1", "din0": "clk0", "wmask0": "clk0", "csb0": "clk0", "csb1": "clk1",
              "web0": "clk0"}


def number(text, positive):
    try:
        value = float(text)
    except ValueError:
        return None
    if positive and value <= 0:
        return None
    return value


def check(row):
    """The reason a row breaks the table's contract, or None."""
    if len(row) != len(COLUMNS):
        return f"{len(row)} fields"
    corner, quantity, pin, related, clock_slew, pin_slew, load, value, netlist, run = row
    if corner not in CORNERS:
        return f"corner {corner!r}"
    if netlist not in NETLISTS:
        return f"netlist {netlist!r}"
    if not run:
        return "no run id"
    if number(clock_slew, True) is None:
        return f"clock slew {clock_slew!r}"
    if number(value, False) is None:
        return f"value {value!r}"
    if quantity in OUTPUT_QUANTITIES:
        if pin not in ("dout0", "dout1") or related != "clk" + pin[-1]:
            return f"{quantity} on {pin} from {related}"
        if pin_slew or number(load, True) is None:
            return f"{quantity} needs a load and no pin slew"
        if number(value, True) is None:
            return f"{quantity} of {value} ns"
    elif quantity in INPUT_QUANTITIES:
        if INPUT_PINS.get(pin) != related:
            return f"{quantity} on {pin} to {related}"
        if load or number(pin_slew, True) is None:
            return f"{quantity} needs a pin slew and no load"
    elif quantity in PULSE_QUANTITIES:
        if pin not in ("clk0", "clk1") or related != pin:
            return f"{quantity} on {pin} from {related}"
        if load or pin_slew or number(value, True) is None:
            return f"{quantity} needs only a clock slew and a positive width"
    else:
        return f"quantity {quantity!r}"
    return None


def read_rows(path, errors):
    """Rows of one result file that pass the checks; the reasons of the others go to errors."""
    name = os.path.relpath(path, os.path.dirname(HERE))
    rows = []
    with open(path, newline="") as source:
        for line, row in enumerate(csv.reader(source), start=1):
            if not row or row[0].startswith("#") or row == COLUMNS:
                continue
            reason = check(row)
            if reason:
                errors.append(f"{name}:{line}: {reason}")
                continue
            rows.append((f"{name}:{line}", row))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unextracted-corners", default="",
                        help="corners whose read rows all come from the unextracted results, while their wired ones are missing")
    parser.add_argument("--basis", choices=("wired", "extracted", "drawn"), default="wired",
                        help="netlist whose results give the read rows; scaled rows join only the wired ones")
    parser.add_argument("--output", default=os.path.join(HERE, "sram_timing.csv"))
    arguments = parser.parse_args()
    fallback = [corner for corner in arguments.unextracted_corners.split(",") if corner]
    source = arguments.basis

    wired = sorted(glob.glob(os.path.join(HERE, "results", f"read_{source}_*.csv")))
    scaled = sorted(glob.glob(os.path.join(HERE, "results", "read_scaled_*.csv"))) if source == "wired" else []
    unextracted = [os.path.join(HERE, "results", f"read_{corner}.csv") for corner in CORNERS]
    inputs = sorted(glob.glob(os.path.join(HERE, "results", "inputs_*.csv")))
    corners = {os.path.basename(path)[len(f"read_{source}_"):-len(".csv")] for path in wired}
    scaled_corners = {os.path.basename(path)[len("read_scaled_"):-len(".csv")] for path in scaled}
    if corners & scaled_corners:
        sys.exit(f"collect failed: both {source} and scaled read results for {', '.join(sorted(corners & scaled_corners))}")
    corners |= scaled_corners
    if corners & set(fallback) or corners | set(fallback) != set(CORNERS):
        sys.exit(f"collect failed: {source} read results for {', '.join(sorted(corners)) or 'no corner'} and unextracted "
                 f"ones for {', '.join(fallback) or 'no corner'}, expected each of {', '.join(CORNERS)} once")
    missing = [path for path in unextracted if not os.path.exists(path)]
    if missing:
        sys.exit(f"collect failed: no {', '.join(os.path.relpath(path, HERE) for path in missing)}")

    errors = []
    candidates = []
    for path in wired + scaled:
        kind = source if path in wired else "scaled"
        for origin, row in read_rows(path, errors):
            if row[8] != kind:
                errors.append(f"{origin}: {row[8]} netlist in a {kind} result file")
            candidates.append((origin, row))
    for path in unextracted:
        for origin, row in read_rows(path, errors):
            if row[0] in fallback:
                candidates.append((origin, row))
    for path in inputs:
        candidates += read_rows(path, errors)

    # Every read figure, the valid time too, comes from one netlist. The unextracted netlist's valid time is shorter,
    # but for the same fault that makes its access too fast: its bit lines move dout before the sense enable. Each
    # parasitic that the wired netlist adds lengthens the valid time, and those it leaves out slow the sense enable
    # and the precharge further, so the wired figure is the lower bound that the hold of the capture registers needs.
    rows = []
    keys = {}
    for origin, row in candidates:
        key = tuple(row[:7])
        if row[1] in VALID_TIMES and row[8] not in (source, "scaled") and row[0] not in fallback and key not in keys:
            continue
        if key not in keys:
            keys[key] = (origin, len(rows))
            rows.append(row)
            continue
        first_origin, index = keys[key]
        first = rows[index]
        if row[1] in VALID_TIMES and first[8] in (source, "scaled") and row[8] not in (source, "scaled"):
            if float(row[7]) < float(first[7]):
                rows[index] = row
            continue
        errors.append(f"{origin}: repeats {first_origin}")
    if errors:
        sys.exit("collect failed, nothing written:\n" + "\n".join(errors))

    # Pulse widths measured at one clock slew stand for every clock slew of the corner's read grid: the searches
    # found no change with clock slew within their resolution
    for corner in CORNERS:
        grid = sorted({float(row[4]) for row in rows if row[0] == corner and row[1] == "access_rise"})
        for quantity in PULSE_QUANTITIES:
            for pin in ("clk0", "clk1"):
                present = [row for row in rows if row[:3] == [corner, quantity, pin]]
                if len(present) != 1:
                    continue
                for clock_slew in grid:
                    if clock_slew != float(present[0][4]):
                        rows.append(present[0][:4] + [f"{clock_slew:g}"] + present[0][5:])

    # Read figures never fall as the load grows: a dip of up to 50 ps, such as port 1's slew, which its bit line and not
    # the load sets, takes the figure before it
    series = {}
    for row in rows:
        if row[1] in OUTPUT_QUANTITIES:
            series.setdefault((row[0], row[1], row[2], row[4]), []).append(row)
    for points in series.values():
        points.sort(key=lambda row: float(row[6]))
        for before, after in zip(points, points[1:]):
            if float(after[7]) < float(before[7]):
                if float(before[7]) - float(after[7]) > 0.05:
                    sys.exit(f"collect failed, nothing written: {after[0]} {after[1]} {after[2]} at {after[4]} ns falls "
                             f"from {before[7]} to {after[7]} ns as the load grows")
                after[7] = before[7]

    order = {corner: index for index, corner in enumerate(CORNERS)}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2], row[3], float(row[4]),
                               float(row[5] or 0), float(row[6] or 0)))
    output = arguments.output
    with open(output, "w", newline="") as table:
        basis = f", and the read rows of {', '.join(fallback)} unextracted" if fallback else ""
        if scaled_corners:
            basis += f", and the read rows of {', '.join(sorted(scaled_corners))} scaled from another corner's wired ones"
        basis += "; pulse widths stand for every clock slew, and a read figure that dips by at most 50 ps as the load grows takes the figure before it"
        table.write(f"# Generated by char/collect.py from char/results/read_{arguments.basis}_*.csv, "
                    f"{'read_scaled_*.csv and ' if arguments.basis == 'wired' else ''}inputs_*.csv, every read row "
                    f"from the {arguments.basis} netlist's rows{basis}\n")
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    sources = len(wired) + len(scaled) + len(unextracted) + len(inputs)
    print(f"wrote {os.path.relpath(output, os.path.dirname(HERE))}: {len(rows)} rows from {sources} files")


if __name__ == "__main__":
    main()
