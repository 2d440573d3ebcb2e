#!/usr/bin/env python3
"""Read pattern bench of the SRAM on both ports, one corner, period and netlist."""

import argparse
import csv
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import spice  # noqa: E402

FIRST_RISE = 3.5
INPUT_DELAY = 2.0
TAIL = 8.0
WINDOW = 0.5
CLOCK_SLEW = 0.155
LOAD_PF = 0.020
# Release 1.3's read bench put these loads on groups of eight bits
LOAD_GRID = (0.002, 0.007, 0.020, 0.028)
MAX_STEP = int(os.environ.get("CHAR_MAX_STEP_PS", "50"))
WARMUP = 4

CHECKER = 0x55555555
INVERSE = 0xAAAAAAAA
ZEROS = 0x00000000
ONES = 0xFFFFFFFF

# Bench addresses 0 to 7 are the first four whole rows of the netlist, two columns a row
CONTENTS = {
    "patterns": {0: CHECKER, 1: INVERSE, 2: INVERSE, 3: CHECKER, 4: ZEROS, 5: ONES, 6: ONES, 7: ZEROS},
    "legacy": {0: CHECKER, 1: CHECKER, 2: INVERSE, 3: INVERSE, 4: CHECKER, 5: CHECKER, 6: INVERSE, 7: INVERSE},
}
CONTENTS["idle"] = CONTENTS["patterns"]


def read(address):
    return ("read", address, None)


def write(address, word):
    return ("write", address, word)


def unselected():
    return ("unselected", None, None)


def selected(cycles, port, cycle):
    if port == 0:
        return cycles[cycle][0][0] != "unselected"
    return cycles[cycle][1] is not None


def paused_class(count, column):
    return f"read after {count} unselected cycle{'s' if count > 1 else ''}, column {column}"


# One entry a cycle: the operation of port 0 and the address that port 1
# reads, or None where port 1 is not selected. Each port meets every column
# transition (same column 0, same column 1, 0 to 1, 1 to 0) with every bit
# going 1 after 0 and 0 after 1, first on alternating bits and then on all
# bits at once. Port 0 then writes, and reads a word of the same or the other
# column that holds the opposite of what it wrote, and the word it wrote. Port 1
# reads each written word in the next cycle.
PATTERNS = {
    "patterns": {
        "warmup": [(read(6), 5), (read(5), 6), (read(2), 1), (read(1), 2)],
        "measured": [
            (read(0), 3), (read(2), 1), (read(0), 3), (read(1), 2), (read(3), 0), (read(2), 1), (read(3), 0),
            (read(1), 2),
            (read(4), 5), (read(5), 4), (read(4), 6), (read(6), 7), (read(7), 5), (read(5), 7), (read(7), 6),
            (read(6), 4),
            (write(0, ZEROS), 5), (read(6), 0), (write(1, ONES), 7), (read(7), 1), (write(2, ZEROS), 4),
            (read(5), 2), (write(3, ONES), 6), (read(4), 3), (write(6, ZEROS), 5), (read(6), 6),
        ],
    },
    # Release 1.3's read bench: rows 0, 1, 0 on port 0 and 2, 3, 2 on port 1
    "legacy": {
        "warmup": [(read(0), 4), (read(3), 7), (read(0), 4), (read(3), 7)],
        "measured": [(read(0), 4), (read(3), 7), (read(0), 4)],
    },
    # Both ports pause for one and then three cycles before each read, and every read turns all 32 bits against
    # the last read before the pause. Each port reads column 1 with 1 after 0 and 0 after 1, then column 0 alike,
    # and the two ports never read one row in the same cycle.
    "idle": {
        "warmup": [(read(6), 5), (read(5), 6), (read(7), 4), (read(4), 7)],
        "measured": [entry for pause in (1, 3) for address0, address1 in ((5, 6), (7, 4), (6, 5), (4, 7))
                     for entry in [(unselected(), None)] * pause + [(read(address0), address1)]],
    },
}

# Classes in which every bit must go both ways
REQUIRED = {
    "patterns": {
        0: ["same column 0", "same column 1", "column 0 to 1", "column 1 to 0", "read after write, same column",
            "read after write, other column"],
        1: ["same column 0", "same column 1", "column 0 to 1", "column 1 to 0", "port 1 read of the word written"],
    },
    "idle": {port: [paused_class(count, column) for count in (1, 3) for column in (0, 1)] for port in (0, 1)},
}
PRESENT = {"patterns": {0: ["read of the word just written"], 1: []}}

# Node names of the wired netlist, in the form that the extracted netlist's node list takes
WIRED_NODES = {
    "kept_rows": [0, 1, 2, 3],
    "cells": spice.ARRAY + ".xbit_r{row}_c{column}",
    "folded_cells": [spice.ARRAY + ".xload_c{column}"],
    "bitline_nodes": ["xsram.xbank0.{line}_{column}"],
    "probes": {
        **{f"{net}{port}": f"xsram.{net}{port}" for net in ("clk_buf", "wl_en", "s_en", "p_en_bar", "rbl_bl")
           for port in (0, 1)},
        **{f"sel{port}_{side}": f"xsram.xbank0.sel{port}_{side}" for port in (0, 1) for side in (0, 1)},
        **{f"{node}{port}_{bit}": f"xsram.xbank0.xport_data{port}.{node}_{bit}" for node in ("bl_out", "br_out")
           for port in (0, 1) for bit in (0, 1)},
        **{f"{node}{port}_{bit}": f"xsram.xbank0.xport_data{port}.xsense_amp_array{port}.xsa_d{bit}.{node}"
           for node in ("dint", "dint_bar") for port in (0, 1) for bit in (0, 1)},
        **{f"{side}_{port}_{column}": f"xsram.xbank0.{side}_{port}_{column}" for side in ("bl", "br")
           for port in (0, 1) for column in range(4)},
        "w_en0": "xsram.w_en0",
    },
}


def load_nodes(path):
    if path is None:
        return WIRED_NODES
    with open(path) as source:
        nodes = json.load(source)
    for key in ("kept_rows", "cells", "folded_cells", "bitline_nodes", "probes"):
        if key not in nodes:
            raise spice.BenchError(f"{path}: no {key}")
    if len(nodes["kept_rows"]) < 4:
        raise spice.BenchError(f"{path}: {len(nodes['kept_rows'])} whole rows, the bench needs 4")
    for port in (0, 1):
        if f"s_en{port}" not in nodes["probes"]:
            raise spice.BenchError(f"{path}: no s_en{port} probe")
    return nodes


def macro_address(address, nodes):
    return 2 * nodes["kept_rows"][address >> 1] + (address & 1)


def sensed_bits(nodes, port):
    """Bits whose sense amplifier inputs the netlist names."""
    return [bit for bit in range(spice.BITS)
            if f"bl_out{port}_{bit}" in nodes["probes"] and f"br_out{port}_{bit}" in nodes["probes"]]


def schedule(pattern, warmup):
    cycles = PATTERNS[pattern]["measured"]
    if warmup:
        cycles = PATTERNS[pattern]["warmup"][-warmup:] + cycles
    return cycles, len(cycles) - len(PATTERNS[pattern]["measured"])


def edges(period, cycles):
    rises = [FIRST_RISE + cycle * period for cycle in range(cycles + 1)]
    falls = [rise + period / 2 for rise in rises[:-1]]
    return rises, falls


def expectations(pattern, cycles, warmup_cycles):
    """Expected word and class of every read, from a model of the array."""
    memory = dict(CONTENTS[pattern])
    reads = []
    previous = {0: None, 1: None}
    paused = {0: 0, 1: 0}
    for cycle, ((operation, address, word), port1_address) in enumerate(cycles):
        if operation == "write" and port1_address is not None and port1_address >> 1 == address >> 1:
            raise spice.BenchError(f"cycle {cycle}: port 1 reads row {address >> 1} while port 0 writes it")
        last = cycles[cycle - 1][0] if cycle else ("read", None, None)
        written = last[1] if last[0] == "write" else None
        port1_operation = "read" if port1_address is not None else "unselected"
        for port, kind, where in ((0, operation, address), (1, port1_operation, port1_address)):
            if kind == "unselected":
                paused[port] += 1
                continue
            if kind == "write":
                memory[where] = word
                previous[port] = ("write", where, word)
                paused[port] = 0
                continue
            before = previous[port]
            if cycle < warmup_cycles:
                label = "warm-up"
            elif before is None:
                label = "first read"
            elif paused[port]:
                if before[0] != "read":
                    raise spice.BenchError(f"cycle {cycle}: port {port} pauses after a write, which no class covers")
                label = paused_class(paused[port], where & 1)
            elif port == 1 and written == where:
                label = "port 1 read of the word written"
            elif before[0] == "write" and before[1] == where:
                label = "read of the word just written"
            elif before[0] == "write":
                label = "read after write, " + ("same column" if before[1] & 1 == where & 1 else "other column")
            elif before[1] & 1 == where & 1:
                label = f"same column {where & 1}"
            else:
                label = f"column {before[1] & 1} to {where & 1}"
            reads.append({"cycle": cycle, "port": port, "address": where, "word": memory[where], "pattern": label,
                          "before": before[2] if before else None})
            previous[port] = ("read", where, memory[where])
            paused[port] = 0
    return reads


def coverage(pattern, cycles, warmup_cycles):
    """Bits met by each port, class and data change; a class that the pattern set must cover and does not raises."""
    met = {}
    for entry in expectations(pattern, cycles, warmup_cycles):
        for bit in range(spice.BITS):
            key = (entry["port"], entry["pattern"], data_change(entry["word"], entry["before"], bit))
            met.setdefault(key, set()).add(bit)
    for port, labels in REQUIRED.get(pattern, {}).items():
        for label in labels:
            for change in ("1 after 0", "0 after 1"):
                missing = set(range(spice.BITS)) - met.get((port, label, change), set())
                if missing:
                    raise spice.BenchError(f"port {port} {label}: no {change} on bits {sorted(missing)}")
    for port, labels in PRESENT.get(pattern, {}).items():
        for label in labels:
            if not any(key[:2] == (port, label) for key in met):
                raise spice.BenchError(f"port {port}: no {label}")
    return met


def print_coverage(pattern, cycles, warmup_cycles):
    for (port, label, change), bits in sorted(coverage(pattern, cycles, warmup_cycles).items()):
        print(f"port {port}  {label:48s} {change:10s} {len(bits):3d} bits")


def data_change(expected, before, bit):
    now = (expected >> bit) & 1
    if before is None:
        return "first"
    then = (before >> bit) & 1
    if now == then:
        return f"{now} after {now}"
    return f"{now} after {then}"


def cell_conditions(vdd, memory, nodes):
    lines = []
    for index, row in enumerate(nodes["kept_rows"][:4]):
        for column in range(2 * spice.BITS):
            bit, side = divmod(column, 2)
            value = (memory[2 * index + side] >> bit) & 1
            node = nodes["cells"].format(row=row, column=column)
            lines.append(f".ic v({node}.q)={vdd * value:.3f} v({node}.q_bar)={vdd * (1 - value):.3f}")
    for column in range(2 * spice.BITS):
        for folded in nodes["folded_cells"]:
            node = folded.format(column=column)
            lines.append(f".ic v({node}.q)=0 v({node}.q_bar)={vdd:.3f}")
    for line in ("bl_0", "br_0", "bl_1", "br_1"):
        for column in range(2 * spice.BITS):
            for bitline in nodes["bitline_nodes"]:
                lines.append(f".ic v({bitline.format(line=line, column=column)})={vdd:.3f}")
    return lines


def saved_vectors(nodes):
    vectors = ["clk0", "clk1"] + [f"dout{port}_{bit}" for port in (0, 1) for bit in range(spice.BITS)]
    return vectors + sorted(set(nodes["probes"].values()))


def write_deck(path, waves, corner_name, netlist, devices, pattern, cycles, period, clock_slew, load_grid, nodes):
    vdd = spice.corner(corner_name)["vdd"]
    rises, falls = edges(period, len(cycles))
    lines = spice.header(f"SRAM read pattern bench, {corner_name}, {pattern}, period {period} ns",
                         corner_name, netlist, devices)

    # Clocks start high so that no word line opens before the bitlines are set
    for port in (0, 1):
        clock_edges = [(1.5, False)]
        for index, rise in enumerate(rises):
            # A closed clock gate holds the pin low for the whole unselected cycle
            if index < len(cycles) and not selected(cycles, port, index):
                continue
            clock_edges.append((rise, True))
            if index < len(falls):
                clock_edges.append((falls[index], False))
        lines.append(spice.clock_source(f"clk{port}", vdd, clock_edges, clock_slew))

    # Each cycle's inputs settle before its rising edge, after the last one
    times = [0.0] + [rise + INPUT_DELAY for rise in rises[:len(cycles) - 1]]
    port0 = [entry[0] for entry in cycles]
    port1 = [entry[1] for entry in cycles]

    # An unselected port keeps its last address, and its select is high as the wrapper drives it
    addresses0 = held_addresses([op[1] for op in port0], nodes)
    addresses1 = held_addresses(port1, nodes)
    for bit in range(8):
        lines.append(spice.bus_source(f"addr0_{bit}", vdd, [(t, (a >> bit) & 1) for t, a in zip(times, addresses0)]))
        lines.append(spice.bus_source(f"addr1_{bit}", vdd, [(t, (a >> bit) & 1) for t, a in zip(times, addresses1)]))
    lines.append(spice.bus_source("web0", vdd, [(t, int(op[0] == "read")) for t, op in zip(times, port0)]))
    for bit in range(spice.BITS):
        changes = [(t, (op[2] >> bit) & 1 if op[0] == "write" else 0) for t, op in zip(times, port0)]
        lines.append(spice.bus_source(f"din0_{bit}", vdd, changes))
    for port in (0, 1):
        changes = [(t, int(not selected(cycles, port, cycle))) for cycle, t in enumerate(times)]
        lines.append(spice.bus_source(f"csb{port}", vdd, changes))
    for bit in range(4):
        lines.append(f"Vwmask0_{bit} wmask0_{bit} 0 {vdd:.3f}")
    for port in (0, 1):
        for bit in range(spice.BITS):
            load = LOAD_GRID[bit * len(LOAD_GRID) // spice.BITS] if load_grid else LOAD_PF
            lines.append(f"Cload{port}_{bit} dout{port}_{bit} 0 {load}p")

    lines.append("Xsram " + " ".join(spice.macro_pins()) + f" {spice.MACRO}")
    lines += cell_conditions(vdd, CONTENTS[pattern], nodes)

    stop = rises[-1] + TAIL
    lines += [
        f".tran 20p {stop:.3f}n 0 {MAX_STEP}p uic",
        ".control",
        "set num_threads=1",
        "set wr_singlescale",
        "set wr_vecnames",
        "option numdgt=7",
        "run",
        "rusage time",
        f"wrdata {waves} " + " ".join(f"v({vector})" for vector in saved_vectors(nodes)),
        "quit",
        ".endc",
        ".end",
    ]
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


def held_addresses(addresses, nodes):
    held = []
    for address in addresses:
        if address is None:
            if not held:
                raise spice.BenchError("a port is unselected in the first cycle")
            held.append(held[-1])
        else:
            held.append(macro_address(address, nodes))
    return held


def restored_netlist(netlist, path):
    """A copy of the netlist whose sense amplifier inputs are pulled to the supply during precharge."""
    with open(netlist) as source:
        lines = source.read().splitlines()
    output = []
    added = 0
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].upper() == ".ENDS" and words[1] in ("port_data", "port_data_0"):
            for bit in range(spice.BITS):
                for side in ("bl_out", "br_out"):
                    output.append(f"Srestore_{side}_{bit} {side}_{bit} vdd vdd p_en_bar restore")
                    added += 1
        output.append(line)
    if added != 4 * spice.BITS:
        raise spice.BenchError(f"{netlist}: found {added // (2 * spice.BITS)} port data subcircuits, expected 2")
    output.append(".model restore sw vt=0.8 vh=0.05 ron=1k roff=1e12")
    with open(path, "w") as restored:
        restored.write("\n".join(output) + "\n")
    return path


def value_at(times, trace, when):
    for index in range(1, len(times)):
        if times[index] >= when:
            fraction = (when - times[index - 1]) / (times[index] - times[index - 1])
            return trace[index - 1] + fraction * (trace[index] - trace[index - 1])
    raise spice.BenchError(f"no waveform at {when:.3f} ns")


def measure(waves_path, corner_name, pattern, cycles, warmup_cycles, period, nodes):
    """One row per read bit: the level in the last 0.5 ns before the next rising edge of the port's clock."""
    vdd = spice.corner(corner_name)["vdd"]
    times, waves = spice.read_waves(waves_path)
    rises, falls = edges(period, len(cycles))
    if times[-1] < rises[-1] + 1.0:
        raise spice.BenchError(f"{waves_path}: waveform ends at {times[-1]:.3f} ns, before the last capture edge")
    for port in (0, 1):
        clock = waves[f"v(clk{port})"]
        for index, rise in enumerate(rises):
            if index == len(cycles) or selected(cycles, port, index):
                if spice.crossing(times, clock, vdd / 2, True, rise - 0.5, rise + 0.5) is None:
                    raise spice.BenchError(f"clk{port} has no rising edge at {rise:.3f} ns")
                continue
            idle = [v for t, v in zip(times, clock) if rise - period / 2 + 0.5 <= t <= rise + period / 2 + 0.5]
            if max(idle) > 0.1 * vdd:
                raise spice.BenchError(f"clk{port} leaves low in unselected cycle {index}, at {rise:.3f} ns")

    rows = []
    for entry in expectations(pattern, cycles, warmup_cycles):
        port, cycle = entry["port"], entry["cycle"]
        fall, capture = falls[cycle], rises[cycle + 1]

        # At a short low phase the next rising edge can cut off s_en, which fails the read
        probe = nodes["probes"][f"s_en{port}"]
        enable = spice.crossing(times, waves[f"v({probe})".lower()], vdd / 2, True, fall, capture + period / 2)

        internals = {}
        for bit in sensed_bits(nodes, port):
            for node in ("bl_out", "br_out"):
                trace = waves[f"v({nodes['probes'][f'{node}{port}_{bit}']})".lower()]
                internals[(bit, node)] = value_at(times, trace, fall)
                internals[(bit, node + "_at_s_en")] = value_at(times, trace, enable) if enable else None

        window_start = capture - WINDOW
        for bit in range(spice.BITS):
            trace = waves[f"v(dout{port}_{bit})"]
            window = [v for t, v in zip(times, trace) if window_start <= t <= capture]
            window += [value_at(times, trace, window_start), value_at(times, trace, capture)]
            expected = (entry["word"] >> bit) & 1
            if expected:
                margin = min(window) - 0.9 * vdd
                settled = spice.last_crossing(times, trace, 0.9 * vdd, True, fall, capture)
            else:
                margin = 0.1 * vdd - max(window)
                settled = None
            passed = margin >= 0
            if passed and expected and settled is None:
                raise spice.BenchError(f"dout{port}_{bit} holds a 1 in cycle {cycle} without crossing 90% after the falling edge")
            row = {
                "cycle": cycle,
                "port": port,
                "address": macro_address(entry["address"], nodes),
                "pattern": entry["pattern"],
                "bit": bit,
                "expected": expected,
                "change": data_change(entry["word"], entry["before"], bit),
                "margin_v": round(margin, 4),
                "settle_margin_ns": round(window_start - settled, 4) if settled is not None else "",
                "s_en_after_fall_ns": round(enable - fall, 4) if enable else "",
                "pass": int(passed),
            }
            if (bit, "bl_out") in internals:
                row.update({
                    "bl_out_at_fall_v": round(internals[(bit, "bl_out")], 4),
                    "br_out_at_fall_v": round(internals[(bit, "br_out")], 4),
                    "bl_out_at_s_en_v": round(internals[(bit, "bl_out_at_s_en")], 4) if enable else "",
                    "br_out_at_s_en_v": round(internals[(bit, "br_out_at_s_en")], 4) if enable else "",
                })
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--netlist", required=True, help="netlist kind, for the record")
    parser.add_argument("--netlist-file", required=True, help="netlist written by flatten_devices.py")
    parser.add_argument("--devices", required=True, help="device models written by flatten_devices.py")
    parser.add_argument("--nodes", help="node list of an extracted netlist (JSON); the wired netlist's names otherwise")
    parser.add_argument("--pattern", choices=sorted(PATTERNS), default="patterns")
    parser.add_argument("--clock-slew", type=float, default=CLOCK_SLEW, help="10-90%% clock slew in ns")
    parser.add_argument("--load-grid", action="store_true",
                        help="release 1.3's four dout loads on groups of eight bits instead of 0.020 pF on every bit")
    parser.add_argument("--restore-mux-outputs", action="store_true",
                        help="diagnostic: close a switch from each sense amplifier input to the supply during precharge")
    parser.add_argument("--warmup", type=int, default=WARMUP, help="cycles before the measured ones, 0 to 4")
    parser.add_argument("--run", required=True, help="run record row id")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=14400)
    parser.add_argument("--coverage", action="store_true", help="print the reads' classes and data changes and stop")
    parser.add_argument("--measure-only", action="store_true",
                        help="measure the waveforms of an earlier run of the same deck without running ngspice")
    arguments = parser.parse_args()

    try:
        spice.corner(arguments.corner)
        if not 0 <= arguments.warmup <= WARMUP:
            raise spice.BenchError(f"warm-up of {arguments.warmup} cycles, expected 0 to {WARMUP}")
        cycles, warmup_cycles = schedule(arguments.pattern, arguments.warmup)
        nodes = load_nodes(arguments.nodes)
        coverage(arguments.pattern, cycles, warmup_cycles)
        if arguments.coverage:
            print_coverage(arguments.pattern, cycles, warmup_cycles)
            return
        os.makedirs(arguments.work, exist_ok=True)
        # ngspice runs in the deck's folder, so a relative waveform path would land in a folder below it
        stem = os.path.join(os.path.abspath(arguments.work), arguments.run)
        netlist = arguments.netlist_file
        if arguments.restore_mux_outputs:
            if arguments.nodes:
                raise spice.BenchError("the restoring switches are written for the wired netlist only")
            netlist = restored_netlist(netlist, stem + "_netlist.spice")
        write_deck(stem + ".sp", stem + ".dat", arguments.corner, netlist, arguments.devices,
                   arguments.pattern, cycles, arguments.period, arguments.clock_slew, arguments.load_grid, nodes)
        if arguments.measure_only:
            elapsed = 0.0
        else:
            elapsed = spice.run(stem + ".sp", stem + ".log", arguments.timeout)
        if not os.path.exists(stem + ".dat"):
            raise spice.BenchError(f"no waveform {stem}.dat, see {stem}.log")
        rows = measure(stem + ".dat", arguments.corner, arguments.pattern, cycles, warmup_cycles, arguments.period,
                       nodes)
    except spice.BenchError as error:
        sys.exit(f"pattern bench failed: {error}")

    fields = ["corner", "period_ns", "netlist", "run"] + list(rows[0]) + [
        "bl_out_at_fall_v", "br_out_at_fall_v", "bl_out_at_s_en_v", "br_out_at_s_en_v"]
    fields = list(dict.fromkeys(fields))
    with open(arguments.output, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({"corner": arguments.corner, "period_ns": arguments.period, "netlist": arguments.netlist,
                             "run": arguments.run, **row})
    failures = sum(1 for row in rows if not row["pass"] and row["pattern"] != "warm-up")
    print(f"{stem}: {len(rows)} bits, {failures} failed outside the warm-up, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
