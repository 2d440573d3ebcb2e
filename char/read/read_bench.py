#!/usr/bin/env python3
"""Read access, output slew and the valid time after the next rising edge, one corner and clock slew."""

import argparse
import csv
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import spice  # noqa: E402

PERIOD = 12.5
FIRST_RISE = 3.5
ADDRESS_DELAY = 2.0
# The extracted netlist at ss holds dout for over 8 ns after the last rising edge, and the drawn one up to 12.5 ns
TAIL = 12.0
WORD_A = 0x55555555
WORD_B = 0xAAAAAAAA
LOADS = (0.002, 0.007, 0.020, 0.028)
MAX_STEP = int(os.environ.get("CHAR_MAX_STEP_PS", "50"))

# Reads before the two that are measured, so that no node of the macro starts a measured read from the deck's
# initial conditions. Each port reads its two words by turns, with a column change at every read.
WARMUP = 3

# Each port reads two addresses by turns (row times two plus column), so that each bit alternates between a 1
# and a 0 and each word uses the other column. The kit's netlists keep rows 0 to 3 whole. The extracted
# netlist keeps the rows farthest from each port's sense amplifiers (port 0's are at row 0, port 1's at row 127).
READS = {
    "kit": ({0: (0, 3), 1: (4, 7)}, {0: WORD_A, 1: WORD_B, 2: WORD_A, 3: WORD_B}),
    "extracted": ({0: (254, 253), 1: (0, 3)}, {127: WORD_A, 126: WORD_B, 0: WORD_B, 1: WORD_A}),
}

KIT_PROBES = {f"{net}{port}": f"xsram.{net}{port}" for net in ("clk_buf", "wl_en", "s_en", "p_en_bar", "rbl_bl")
              for port in (0, 1)}
KIT_PROBES.update({f"{side}_{port}_{column}": f"xsram.xbank0.{side}_{port}_{column}"
                   for side in ("bl", "br") for port in (0, 1) for column in (0, 1)})


class Netlist:
    """Naming of one netlist kind: the reads, the data, the probed nodes and the initial conditions."""

    def __init__(self, kind, map_path=None):
        self.kind = kind
        # The drawn netlist is the extracted one with the supply nets and every source contact as drawn; it has the
        # same nodes, rows and data
        self.extracted = kind in ("extracted", "drawn")
        self.reads, self.data = READS["extracted" if self.extracted else "kit"]
        self.names = None
        if self.extracted:
            if not map_path:
                raise spice.BenchError(f"the {kind} netlist needs its map (--map)")
            with open(map_path) as source:
                self.names = json.load(source)
            self.probes = dict(self.names["probes"])
        elif kind in ("whole", "reduced", "wired"):
            self.probes = dict(KIT_PROBES)
        else:
            raise spice.BenchError(f"unknown netlist {kind!r}, expected whole, reduced, wired, extracted or drawn")

    def address(self, port, cycle, warmup):
        """Address of a port in a read cycle; the measured reads are cycles warmup and warmup + 1."""
        return self.reads[port][(cycle - warmup) % 2]

    def expected(self, port, cycle, warmup, bit):
        return (self.data[self.address(port, cycle, warmup) >> 1] >> bit) & 1

    def conditions(self, vdd):
        if not self.extracted:
            lines = spice.cell_conditions(vdd, self.data, self.kind == "whole")
            for port in (0, 1):
                for column in range(2 * spice.BITS):
                    for side in ("bl", "br"):
                        lines.append(f".ic v(xsram.xbank0.{side}_{port}_{column})={vdd:.3f}")
            return lines

        # Rows that the bench does not read hold zeros, as the folded cells do
        lines = []
        for row in self.names["kept_rows"]:
            word = self.data.get(row, 0)
            for column in range(2 * spice.BITS):
                bit = (word >> (column // 2)) & 1
                node = self.names["cells"].format(row=row, column=column)
                lines.append(f".ic v({node}.q)={vdd * bit:.3f} v({node}.q_bar)={vdd * (1 - bit):.3f}")
        for folded in self.names["folded_cells"]:
            for column in range(2 * spice.BITS):
                node = folded.format(column=column)
                lines.append(f".ic v({node}.q)=0 v({node}.q_bar)={vdd:.3f}")
        columns = list(range(2 * spice.BITS)) + self.names["replica_columns"]
        for pattern in self.names["bitline_nodes"]:
            for column in columns:
                for line in ("bl_0", "br_0", "bl_1", "br_1"):
                    lines.append(f".ic v({pattern.format(line=line, column=column)})={vdd:.3f}")
        return lines


def load_of(bit):
    return LOADS[bit * len(LOADS) // spice.BITS]


def edges(period=PERIOD, warmup=WARMUP, high=None):
    """Rising and falling edges of the warm-up reads, the two measured reads and the rising edge after them. Every
    high phase is half the period, or high where it is given."""
    rises = [FIRST_RISE + cycle * period for cycle in range(warmup + 3)]
    if high is None:
        falls = [rise + period / 2 for rise in rises[:-1]]
    else:
        falls = [rise + high for rise in rises[:-1]]
    return rises, falls


def write_deck(path, waves, corner_name, netlist, netlist_file, devices, clock_slew, rises, falls, stop, warmup):
    vdd = spice.corner(corner_name)["vdd"]
    lines = spice.header(f"SRAM read bench, {corner_name}, clock slew {clock_slew} ns", corner_name, netlist_file, devices)

    # Clocks start high so that no word line opens before the bitlines are set
    clock_edges = [(1.5, False)]
    for index, rise in enumerate(rises):
        clock_edges.append((rise, True))
        if index < len(falls):
            clock_edges.append((falls[index], False))
    for port in (0, 1):
        lines.append(spice.clock_source(f"clk{port}", vdd, clock_edges, clock_slew))

    for port in (0, 1):
        for bit in range(8):
            changes = [(0.0, (netlist.address(port, 0, warmup) >> bit) & 1)]
            for cycle in range(1, len(falls)):
                changes.append((rises[cycle - 1] + ADDRESS_DELAY, (netlist.address(port, cycle, warmup) >> bit) & 1))
            lines.append(spice.bus_source(f"addr{port}_{bit}", vdd, changes))

    lines.append("Vcsb0 csb0 0 0")
    lines.append("Vcsb1 csb1 0 0")
    lines.append(f"Vweb0 web0 0 {vdd:.3f}")
    for bit in range(spice.BITS):
        lines.append(f"Vdin0_{bit} din0_{bit} 0 0")
    for bit in range(4):
        lines.append(f"Vwmask0_{bit} wmask0_{bit} 0 0")
    for port in (0, 1):
        for bit in range(spice.BITS):
            lines.append(f"Cload{port}_{bit} dout{port}_{bit} 0 {load_of(bit)}p")

    lines.append("Xsram " + " ".join(spice.macro_pins()) + f" {spice.MACRO}")
    lines += netlist.conditions(vdd)

    vectors = ["clk0", "clk1"] + [f"dout{port}_{bit}" for port in (0, 1) for bit in range(spice.BITS)]
    vectors += sorted(netlist.probes.values())
    lines += [
        f".tran 20p {stop}n 0 {MAX_STEP}p uic",
        ".control",
        "set num_threads=1",
        "set wr_singlescale",
        "set wr_vecnames",
        "option numdgt=7",
        "run",
        "rusage time",
        f"wrdata {waves} " + " ".join(f"v({vector})" for vector in vectors),
        "quit",
        ".endc",
        ".end",
    ]
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


def check_reads(times, waves, netlist, vdd, rises, falls, warmup):
    """Every read after the first holds its word at the next rising edge: each 1 above 90% of the supply and each
    0 under 10%."""
    for cycle in range(1, len(falls)):
        edge = max(index for index, time in enumerate(times) if time <= rises[cycle + 1])
        for port in (0, 1):
            for bit in range(spice.BITS):
                value = waves[f"v(dout{port}_{bit})"][edge]
                if netlist.expected(port, cycle, warmup, bit):
                    if value < 0.9 * vdd:
                        raise spice.BenchError(f"dout{port}_{bit} at {value:.3f} V for a 1 at rising edge {cycle + 1} (read {cycle})")
                elif value > 0.1 * vdd:
                    raise spice.BenchError(f"dout{port}_{bit} at {value:.3f} V for a 0 at rising edge {cycle + 1} (read {cycle})")


def measure(waves_path, corner_name, period, netlist, warmup, high=None):
    vdd = spice.corner(corner_name)["vdd"]
    times, waves = spice.read_waves(waves_path)
    rises, falls = edges(period, warmup, high)
    check_reads(times, waves, netlist, vdd, rises, falls, warmup)
    samples = []

    for port in (0, 1):
        for bit in range(spice.BITS):
            trace = waves[f"v(dout{port}_{bit})"]
            for cycle in (warmup, warmup + 1):
                fall = falls[cycle]
                rise = rises[cycle + 1]
                if not netlist.expected(port, cycle, warmup, bit):
                    # A read of 0 leaves dout low, as the last rising edge left it
                    window = [v for t, v in zip(times, trace) if fall <= t <= rise]
                    if max(window) > 0.1 * vdd:
                        raise spice.BenchError(f"dout{port}_{bit} rose to {max(window):.3f} V reading 0 in read {cycle}")
                    continue
                # dout follows the bitline through the open sense amplifier before
                # s_en latches it, so the rise can stall or dip; the last crossings count
                end = spice.last_crossing(times, trace, 0.9 * vdd, True, fall, rise)
                middle = spice.last_crossing(times, trace, 0.5 * vdd, True, fall, rise)
                if None in (end, middle):
                    raise spice.BenchError(f"dout{port}_{bit} did not rise after falling edge {cycle}")
                start = spice.last_crossing(times, trace, 0.1 * vdd, True, fall, end)
                if start is None or min(v for t, v in zip(times, trace) if end <= t <= rise) < 0.9 * vdd:
                    raise spice.BenchError(f"dout{port}_{bit} did not hold its 1 until rising edge {cycle + 1}")
                drop_start = spice.crossing(times, trace, 0.9 * vdd, False, rise)
                drop_middle = spice.crossing(times, trace, 0.5 * vdd, False, rise)
                drop_end = spice.crossing(times, trace, 0.1 * vdd, False, rise)
                if None in (drop_start, drop_middle, drop_end):
                    raise spice.BenchError(f"dout{port}_{bit} did not fall after rising edge {cycle + 1}")
                samples.append(
                    {
                        "port": port,
                        "bit": bit,
                        "load": load_of(bit),
                        "access": middle - fall,
                        "slew": end - start,
                        "valid": drop_middle - rise,
                        "valid_slew": drop_end - drop_start,
                    }
                )

    # Internal events of the measured reads, from the falling edge that starts each
    events = []
    for port in (0, 1):
        for cycle in (warmup, warmup + 1):
            for net in ("wl_en", "s_en"):
                name = netlist.probes.get(f"{net}{port}")
                if name is None:
                    continue
                time = spice.crossing(times, waves[f"v({name})".lower()], 0.5 * vdd, True, falls[cycle], rises[cycle + 1])
                if time is None:
                    raise spice.BenchError(f"{net}{port} did not rise after falling edge {cycle}")
                events.append({"port": port, "read": cycle, "event": f"{net} rises", "after_fall": time - falls[cycle]})
    return samples, events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--clock-slew", type=float, required=True)
    parser.add_argument("--netlist", required=True, help="whole, reduced, wired, extracted or drawn")
    parser.add_argument("--netlist-file", required=True, help="netlist written by flatten_devices.py or hoist_models.py")
    parser.add_argument("--devices", required=True, help="device models written with the netlist")
    parser.add_argument("--map", help="node map of the extracted netlist, written by char/extract/assemble.py")
    parser.add_argument("--run", required=True, help="run record row id")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--period", type=float,
                        help="clock period in ns, longer than the design's where a read outlasts its low phase")
    parser.add_argument("--high-phase", type=float, help="high phase of every cycle in ns, with --low-phase")
    parser.add_argument("--low-phase", type=float, help="low phase of every cycle in ns; the period is the sum")
    parser.add_argument("--warmup", type=int, default=WARMUP, help="reads on both ports before the measured two")
    parser.add_argument("--tail", type=float, default=TAIL, help="simulated time in ns after the last rising edge")
    parser.add_argument("--measure-only", action="store_true",
                        help="measure the waveforms of an earlier run of the same deck without running ngspice")
    arguments = parser.parse_args()

    try:
        spice.corner(arguments.corner)
        netlist = Netlist(arguments.netlist, arguments.map)
        os.makedirs(arguments.work, exist_ok=True)
        stem = os.path.join(arguments.work, f"read_{arguments.corner}_{arguments.netlist}_{arguments.clock_slew}")
        if (arguments.high_phase is None) != (arguments.low_phase is None):
            raise spice.BenchError("--high-phase and --low-phase go together")
        if arguments.high_phase is not None:
            if arguments.period is not None:
                raise spice.BenchError("--period is the sum of --high-phase and --low-phase, not a third figure")
            arguments.period = arguments.high_phase + arguments.low_phase
            stem += f"_{arguments.period:g}_high{arguments.high_phase:g}"
        else:
            if arguments.period is None:
                arguments.period = PERIOD
            stem += f"_{arguments.period:g}"
        rises, falls = edges(arguments.period, arguments.warmup, arguments.high_phase)
        write_deck(stem + ".sp", stem + ".dat", arguments.corner, netlist, arguments.netlist_file,
                   arguments.devices, arguments.clock_slew, rises, falls, rises[-1] + arguments.tail, arguments.warmup)
        if arguments.measure_only:
            elapsed = 0.0
        else:
            elapsed = spice.run(stem + ".sp", stem + ".log", arguments.timeout)
        samples, events = measure(stem + ".dat", arguments.corner, arguments.period, netlist, arguments.warmup,
                                  arguments.high_phase)
    except spice.BenchError as error:
        sys.exit(f"read bench failed: {error}")

    with open(stem + "_bits.csv", "w", newline="") as detail:
        writer = csv.DictWriter(detail, fieldnames=list(samples[0]))
        writer.writeheader()
        writer.writerows(samples)
    with open(stem + "_events.csv", "w", newline="") as detail:
        writer = csv.DictWriter(detail, fieldnames=["port", "read", "event", "after_fall"])
        writer.writeheader()
        writer.writerows(events)

    rows = []
    for port in (0, 1):
        for load in LOADS:
            group = [s for s in samples if s["port"] == port and s["load"] == load]
            if not group:
                sys.exit(f"read bench failed: no samples for port {port} load {load}")
            slowest = max(group, key=lambda s: s["access"])
            fastest = min(group, key=lambda s: s["valid"])
            figures = {
                "access_rise": slowest["access"],
                "slew_rise": max(s["slew"] for s in group),
                "valid_fall": fastest["valid"],
                "valid_slew_fall": max(s["valid_slew"] for s in group),
            }
            for quantity, value in figures.items():
                rows.append(
                    [arguments.corner, quantity, f"dout{port}", f"clk{port}", arguments.clock_slew, "", load,
                     f"{value:.4f}", arguments.netlist, arguments.run]
                )

    with open(arguments.output, "w", newline="") as output:
        csv.writer(output).writerows(rows)
    print(f"{stem}: {len(rows)} rows, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
