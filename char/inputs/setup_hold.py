#!/usr/bin/env python3
"""Setup and hold of the SRAM macro's inputs at one corner, by bisection on the input registers' outputs."""

import argparse
import os
import subprocess
import sys
import time

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import spice  # noqa: E402

CLOCK_SLEWS = [0.02, 0.05, 0.1, 0.2, 0.3]
PIN_SLEWS = [0.02, 0.05, 0.1, 0.2]

PERIOD = 2.5
FIRST_EDGE = 1.0
EDGES = 8
STOP = FIRST_EDGE + (EDGES - 1) * PERIOD + 1.5
WINDOW = 0.4

# Offsets are searched in this range, in ns from the clock pin's 50% point
LOWEST = -0.7
HIGHEST = 0.9
RESOLUTION = 0.002
PUSHOUT = 1.10

# Test edges and the register output each one must give; the edges between them preset the register
TESTS = [
    ("setup_rise", 1, "rise"),
    ("setup_fall", 3, "fall"),
    ("hold_fall", 5, "rise"),
    ("hold_rise", 7, "fall"),
]

PINS = {
    "addr0": {"port": 0, "cell": "address_registers", "bits": 8},
    "din0": {"port": 0, "cell": "data_register", "bits": 1},
    "wmask0": {"port": 0, "cell": "mask_register", "bits": 1},
    "csb0": {"port": 0, "cell": "select_register_rw", "bits": 1},
    "web0": {"port": 0, "cell": "write_register", "bits": 1},
    "addr1": {"port": 1, "cell": "address_registers", "bits": 8},
    "csb1": {"port": 1, "cell": "select_register_r", "bits": 1},
}


def edge(index):
    return FIRST_EDGE + index * PERIOD


def output_node(pin, bit):
    cell = PINS[pin]["cell"]
    if cell == "address_registers":
        return f"x{pin}.q_{bit}"
    if cell in ("address_column_register", "data_register", "mask_register"):
        return f"x{pin}.q"
    return f"x{pin}.xregister.qint"


def output_name(pin, bit):
    if PINS[pin]["bits"] > 1:
        return f"{pin}[{bit}]"
    if PINS[pin]["cell"] in ("address_column_register", "data_register", "mask_register"):
        return f"{pin}[0]"
    return pin


def ramp(slew):
    """Full ramp of a linear edge whose 10% to 90% transition is the slew."""
    return slew / 0.8


def data_wave(supply, slew, offsets):
    """PWL of one input: presets between the four test edges, each change placed by its 50% point."""
    half = PERIOD / 2
    changes = [
        (edge(1) - offsets["setup_rise"], 1),
        (edge(3) - offsets["setup_fall"], 0),
        (edge(4) + half, 1),
        (edge(5) + offsets["hold_fall"], 0),
        (edge(5) + half, 1),
        (edge(6) + half, 0),
        (edge(7) + offsets["hold_rise"], 1),
    ]
    width = ramp(slew)
    points = [(0.0, 0.0)]
    level = 0
    for moment, new in changes:
        points.append((moment - width / 2, level * supply))
        points.append((moment + width / 2, new * supply))
        level = new
    points.append((STOP, level * supply))
    for (first, _), (second, _) in zip(points, points[1:]):
        if second <= first:
            raise spice.BenchError(f"input changes overlap at {first:.3f} ns")
    return points


def clock_wave(supply, slew):
    width = ramp(slew)
    points = [(0.0, 0.0)]
    for index in range(EDGES + 1):
        rise = edge(index)
        fall = rise + PERIOD / 2
        points += [(rise - width / 2, 0.0), (rise + width / 2, supply),
                   (fall - width / 2, supply), (fall + width / 2, 0.0)]
    return [point for point in points if point[0] < STOP] + [(STOP, 0.0)]


def simplify(times, values, tolerance):
    """Few enough points of the waveform for a PWL source, each segment within the tolerance (V)."""
    kept = [0]
    anchor = 0
    index = 2
    while index < len(times):
        span = slice(anchor + 1, index)
        slope = (values[index] - values[anchor]) / (times[index] - times[anchor])
        line = values[anchor] + slope * (times[span] - times[anchor])
        if numpy.any(numpy.abs(line - values[span]) > tolerance):
            anchor = index - 1
            kept.append(anchor)
        index += 1
    kept.append(len(times) - 1)
    return [(float(times[index]), float(values[index])) for index in kept]


def pwl_vector(points):
    return "[ " + " ".join(f"{moment:.5f}n {value:.5f}" for moment, value in points) + " ]"


def pwl_source(name, node, points):
    return f"{name} {node} 0 pwl(" + " ".join(f"{moment:.5f}n {value:.5f}" for moment, value in points) + ")"


class Session:
    """One ngspice process in pipe mode, so that the models are read once per corner."""

    def __init__(self, deck, log):
        self.log = open(log, "w")
        # ngspice writes its model parameter checks into the working folder
        self.process = subprocess.Popen(["ngspice", "-p", deck], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, bufsize=1,
                                        cwd=os.path.dirname(deck))
        self.count = 0
        self.command("set num_threads=1")

    def command(self, *lines):
        self.count += 1
        marker = f"bench_marker_{self.count}"
        for line in lines:
            self.process.stdin.write(line + "\n")
        self.process.stdin.write(f"echo {marker}\n")
        self.process.stdin.flush()
        text = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise spice.BenchError("ngspice stopped: " + "".join(text[-5:]))
            if line.strip() == marker:
                break
            text.append(line)
        output = "".join(text)
        self.log.write(output)
        problems = spice.errors(output)
        if problems:
            raise spice.BenchError("ngspice: " + " | ".join(problems[:5]))
        return output

    def close(self):
        if self.log.closed:
            return
        if self.process.poll() is None:
            self.process.stdin.write("quit\n")
            self.process.stdin.flush()
            self.process.wait(timeout=60)
        self.log.close()


def read_waves(path, names, stop=STOP):
    table = numpy.loadtxt(path, skiprows=1)
    if table.ndim != 2 or table.shape[1] != len(names) + 1 or table.shape[0] < 100:
        raise spice.BenchError(f"{path}: unexpected table {table.shape}")
    if table[-1, 0] < stop * 1e-9 * 0.999:
        raise spice.BenchError(f"{path}: transient ended at {table[-1, 0]:.3e} s")
    return table[:, 0], {name: table[:, column + 1] for column, name in enumerate(names)}


def crossings(times, values, level, direction):
    above = values >= level
    if direction == "rise":
        indices = numpy.nonzero(~above[:-1] & above[1:])[0]
    else:
        indices = numpy.nonzero(above[:-1] & ~above[1:])[0]
    first = values[indices]
    second = values[indices + 1]
    return times[indices] + (level - first) / (second - first) * (times[indices + 1] - times[indices])


def register_delay(times, wave, supply, moment, direction):
    """Clock-to-output delay of one test edge, or None if the register did not store the right value."""
    start = moment * 1e-9
    check = (moment + PERIOD - 0.1) * 1e-9
    wanted = crossings(times, wave, supply / 2, direction)
    wanted = wanted[(wanted > start) & (wanted < check)]
    if len(wanted) == 0:
        return None
    opposite = crossings(times, wave, supply / 2, "fall" if direction == "rise" else "rise")
    if numpy.any((opposite > wanted[0]) & (opposite < check)):
        return None
    level = numpy.interp(check, times, wave)
    if (direction == "rise" and level < 0.9 * supply) or (direction == "fall" and level > 0.1 * supply):
        return None
    return (wanted[0] - start) * 1e9


def clock_delay(times, wave, supply, moment):
    start = moment * 1e-9
    found = crossings(times, wave, supply / 2, "rise")
    found = found[found > start]
    if len(found) == 0:
        raise spice.BenchError(f"no clk_buf edge after {moment} ns")
    return (found[0] - start) * 1e9


class Bench:

    def __init__(self, corner, build, pins):
        self.corner = corner
        self.settings = spice.CORNERS[corner]
        self.supply = self.settings["supply"]
        self.build = build
        self.pins = pins
        self.library = os.path.join(build, "periphery_kit.sp")
        spice.extract(spice.KIT_NETLIST, spice.PERIPHERY_CELLS, self.library)
        self.transients = 0

    def periphery_session(self):
        """Whole periphery of both ports, whose clk_buf waveforms the register decks replay."""
        lines = spice.header("periphery clock buffers", self.corner)
        lines.append(f".include {self.library}")
        lines.append(f".include {os.path.join(HERE, 'periphery.sp')}")
        lines.append(pwl_source("vclk0", "clk0", clock_wave(self.supply, 0.1)))
        lines.append(pwl_source("vclk1", "clk1", clock_wave(self.supply, 0.1)))
        toggle = [(0.0, 0.0)]
        width = 0.05
        for index in range(EDGES):
            moment = edge(index) + PERIOD / 2
            level = self.supply * ((index + 1) % 2)
            toggle += [(moment - width / 2, self.supply - level), (moment + width / 2, level)]
        lines.append(pwl_source("vtoggle", "toggle", toggle + [(STOP, toggle[-1][1])]))
        lines.append("vlow low 0 0")
        data = " ".join(["toggle"] * 44)
        lines.append(f"xport0 clk0 low toggle {data} vdd 0 periphery_rw")
        lines.append(f"xport1 clk1 low {' '.join(['toggle'] * 8)} vdd 0 periphery_r")
        lines.append(".end")
        deck = os.path.join(self.build, "periphery.sp")
        with open(deck, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return Session(deck, os.path.join(self.build, "periphery.log"))

    def clock_buffers(self, session, clock_slew):
        """clk_buf0 and clk_buf1 of the whole periphery for one clock slew, one period tiled over the test."""
        wave = pwl_vector(clock_wave(self.supply, clock_slew))
        names = ["xport0.clk_buf", "xport1.clk_buf", "xport0.a_0", "xport0.a_5", "xport0.bank_din_0",
                 "xport1.a_0"]
        path = os.path.join(self.build, f"periphery_{clock_slew:.3f}.txt")
        session.command(f"alter @vclk0[pwl] = {wave}", f"alter @vclk1[pwl] = {wave}",
                        f"tran 10p {edge(2) + 1.5}n 0 10p",
                        "set wr_singlescale", "set wr_vecnames",
                        f"wrdata {path} " + " ".join(f"v({name})" for name in names),
                        "destroy all")
        self.transients += 1
        times, waves = read_waves(path, names, edge(2) + 1.5)
        start = edge(1) - WINDOW
        period = (times >= start * 1e-9) & (times < (start + PERIOD) * 1e-9)
        buffers = {}
        for port in (0, 1):
            sample_times = times[period] * 1e9 - start
            values = waves[f"xport{port}.clk_buf"][period]
            points = simplify(sample_times, values, 0.002)
            tiled = [(0.0, values[0])]
            for index in range(EDGES):
                offset = edge(index) - WINDOW
                tiled += [(offset + moment, value) for moment, value in points if offset + moment < STOP]
            tiled.append((STOP, tiled[-1][1]))
            buffers[port] = tiled
        reference = {
            "clk_buf0": clock_delay(times, waves["xport0.clk_buf"], self.supply, edge(1)),
            "clk_buf1": clock_delay(times, waves["xport1.clk_buf"], self.supply, edge(1)),
        }
        for name in ("xport0.a_0", "xport0.a_5", "xport0.bank_din_0", "xport1.a_0"):
            rise = register_delay(times, waves[name], self.supply, edge(1), "rise")
            fall = register_delay(times, waves[name], self.supply, edge(2), "fall")
            if rise is None or fall is None:
                raise spice.BenchError(f"periphery register {name} did not toggle")
            reference[name] = (rise, fall)
        return buffers, reference

    def register_session(self):
        lines = spice.header("input registers on a replayed clk_buf", self.corner)
        lines.append(f".include {self.library}")
        lines.append(f".include {os.path.join(HERE, 'registers.sp')}")
        flat = [(0.0, 0.0), (STOP, 0.0)]
        lines.append(pwl_source("vbuffer0", "buffer0", flat))
        lines.append(pwl_source("vbuffer1", "buffer1", flat))
        lines.append("vlow low 0 0")
        for pin in self.pins:
            settings = PINS[pin]
            lines.append(pwl_source(f"vd_{pin}", f"d_{pin}", flat))
            inputs = " ".join([f"d_{pin}"] * settings["bits"])
            lines.append(f"x{pin} buffer{settings['port']} {inputs} vdd 0 {settings['cell']}")
        lines.append(".end")
        deck = os.path.join(self.build, "registers.sp")
        with open(deck, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return Session(deck, os.path.join(self.build, "registers.log"))

    def trial(self, session, pin_slew, offsets, tag):
        commands = []
        for pin in self.pins:
            commands.append(f"alter @vd_{pin}[pwl] = {pwl_vector(data_wave(self.supply, pin_slew, offsets[pin]))}")
        names = [(pin, bit) for pin in self.pins for bit in range(PINS[pin]["bits"])]
        path = os.path.join(self.build, f"trial_{tag}.txt")
        commands += [f"tran 10p {STOP}n 0 20p", "set wr_singlescale", "set wr_vecnames",
                     f"wrdata {path} " + " ".join(f"v({output_node(pin, bit)})" for pin, bit in names),
                     "destroy all"]
        session.command(*commands)
        self.transients += 1
        times, waves = read_waves(path, [output_node(pin, bit) for pin, bit in names])
        delays = {}
        for pin, bit in names:
            for quantity, index, direction in TESTS:
                delays[pin, bit, quantity] = register_delay(times, waves[output_node(pin, bit)], self.supply,
                                                            edge(index), direction)
        return delays

    def grid_point(self, session, buffers, pin_slew, tag):
        session.command(f"alter @vbuffer0[pwl] = {pwl_vector(buffers[0])}",
                        f"alter @vbuffer1[pwl] = {pwl_vector(buffers[1])}")
        high = {pin: {quantity: HIGHEST for quantity, _, _ in TESTS} for pin in self.pins}
        low = {pin: {quantity: LOWEST for quantity, _, _ in TESTS} for pin in self.pins}
        nominal = self.trial(session, pin_slew, high, f"{tag}_nominal")
        for key, value in nominal.items():
            if value is None:
                raise spice.BenchError(f"{key} fails with the input {HIGHEST} ns away from the edge")
        limiting = {}
        while max(high[pin][quantity] - low[pin][quantity] for pin in self.pins for quantity, _, _ in TESTS) \
                > RESOLUTION:
            middle = {pin: {quantity: (high[pin][quantity] + low[pin][quantity]) / 2 for quantity, _, _ in TESTS}
                      for pin in self.pins}
            delays = self.trial(session, pin_slew, middle, tag)
            for pin in self.pins:
                for quantity, _, _ in TESTS:
                    failing = [bit for bit in range(PINS[pin]["bits"])
                               if delays[pin, bit, quantity] is None
                               or delays[pin, bit, quantity] > PUSHOUT * nominal[pin, bit, quantity]]
                    if failing:
                        low[pin][quantity] = middle[pin][quantity]
                        limiting[pin, quantity] = failing
                    else:
                        high[pin][quantity] = middle[pin][quantity]
        results = {}
        for pin in self.pins:
            for quantity, _, _ in TESTS:
                if (pin, quantity) not in limiting:
                    raise spice.BenchError(f"{pin} {quantity} passes down to {LOWEST} ns, outside the range")
                if high[pin][quantity] >= HIGHEST:
                    raise spice.BenchError(f"{pin} {quantity} fails up to {HIGHEST} ns, outside the range")
                bits = [output_name(pin, bit) for bit in limiting[pin, quantity]]
                delay = max(nominal[pin, bit, quantity] for bit in range(PINS[pin]["bits"]))
                results[pin, quantity] = (high[pin][quantity], bits, delay)
        return results, nominal


def related(pin):
    return f"clk{PINS[pin]['port']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", required=True, help="row of the run record")
    parser.add_argument("--clock-slews", default=",".join(str(value) for value in CLOCK_SLEWS))
    parser.add_argument("--pin-slews", default=",".join(str(value) for value in PIN_SLEWS))
    parser.add_argument("--pins", default=",".join(PINS))
    parser.add_argument("--models", default=spice.MODELS, help="the kit's combined model library")
    parser.add_argument("--address-bits", choices=["column", "all"], default="column",
                        help="the column bit alone, or every bit with the row predecoders")
    arguments = parser.parse_args()

    if arguments.address_bits == "column":
        for pin in ("addr0", "addr1"):
            PINS[pin].update(cell="address_column_register", bits=1)

    spice.MODELS = arguments.models
    arguments.build = os.path.abspath(arguments.build)
    clock_slews = [float(value) for value in arguments.clock_slews.split(",")]
    pin_slews = [float(value) for value in arguments.pin_slews.split(",")]
    pins = arguments.pins.split(",")
    started = time.time()
    rows = []
    sessions = []
    try:
        if arguments.corner not in spice.CORNERS:
            raise spice.BenchError(f"unknown corner {arguments.corner}")
        for pin in pins:
            if pin not in PINS:
                raise spice.BenchError(f"unknown pin {pin}")
        os.makedirs(arguments.build, exist_ok=True)
        bench = Bench(arguments.corner, arguments.build, pins)
        periphery = bench.periphery_session()
        sessions.append(periphery)
        clocks = {}
        for clock_slew in clock_slews:
            buffers, reference = bench.clock_buffers(periphery, clock_slew)
            clocks[clock_slew] = buffers
            print(f"{arguments.corner} clock slew {clock_slew}: " +
                  " ".join(f"{name} {value:.4f}" if isinstance(value, float) else
                           f"{name} {value[0]:.4f}/{value[1]:.4f}" for name, value in reference.items()),
                  flush=True)
        periphery.close()
        registers = bench.register_session()
        sessions.append(registers)
        for clock_slew in clock_slews:
            for pin_slew in pin_slews:
                tag = f"{clock_slew:.3f}_{pin_slew:.3f}"
                results, nominal = bench.grid_point(registers, clocks[clock_slew], pin_slew, tag)
                print(f"  {tag} replayed clock-to-output " +
                      " ".join(f"{output_name(pin, bit)} {nominal[pin, bit, 'setup_rise']:.4f}"
                               f"/{nominal[pin, bit, 'setup_fall']:.4f}"
                               for pin in pins for bit in range(PINS[pin]["bits"])), flush=True)
                for (pin, quantity), (value, bits, delay) in results.items():
                    rows.append((arguments.corner, quantity, pin, related(pin), clock_slew, pin_slew, value))
                    print(f"  {tag} {pin} {quantity} {value:+.4f} limited by {' '.join(bits)}"
                          f" (clock-to-output {delay:.4f})", flush=True)
    except (spice.BenchError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    finally:
        for session in sessions:
            session.close()

    with open(arguments.output + ".part", "w") as handle:
        handle.write("# generated by char/inputs/setup_hold.py\n")
        handle.write("corner,quantity,pin,related,clock_slew_ns,pin_slew_ns,load_pf,value_ns,netlist,run\n")
        for corner, quantity, pin, clock, clock_slew, pin_slew, value in rows:
            handle.write(f"{corner},{quantity},{pin},{clock},{clock_slew:g},{pin_slew:g},,{value:.4f},"
                         f"periphery,{arguments.run}\n")
    os.replace(arguments.output + ".part", arguments.output)
    print(f"{arguments.corner}: {len(rows)} rows, {bench.transients} transients, "
          f"{time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
