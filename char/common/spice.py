"""Deck pieces, the ngspice run and waveform reading of the SRAM benches."""

import fcntl
import os
import re
import subprocess
import threading
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MODELS = f"{PDK_ROOT}/sky130A/libs.tech/combined/sky130.lib.spice"
KIT_NETLIST = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_32x256_8.spice"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"

CORNERS = {
    "ss": {"model": "ss", "vdd": 1.60, "temp": 100},
    "tt": {"model": "tt", "vdd": 1.80, "temp": 25},
    "ff": {"model": "ff", "vdd": 1.95, "temp": -40},
}

ROWS = 128
BITS = 32
ARRAY = "xsram.xbank0.xbitcell_array.xbitcell_array"


class BenchError(Exception):
    pass


def corner(name):
    if name not in CORNERS:
        raise BenchError(f"unknown corner {name!r}, expected one of {', '.join(CORNERS)}")
    return CORNERS[name]


def macro_pins():
    with open(KIT_NETLIST) as kit:
        for line in kit:
            if line.startswith(f".SUBCKT {MACRO} "):
                return [pin.replace("[", "_").replace("]", "") for pin in line.split()[2:]]
    raise BenchError(f"no {MACRO} in {KIT_NETLIST}")


def ramp(slew_ns):
    """Full-swing time of a linear edge whose 10-90% transition is slew_ns."""
    return slew_ns / 0.8


def clock_source(name, vdd, edges, slew_ns):
    """PWL clock from a list of (time of the 50% point, level after the edge)."""
    full = ramp(slew_ns)
    level = 0.0 if edges[0][1] else vdd
    points = [(0.0, level)]
    for center, high in edges:
        target = vdd if high else 0.0
        points.append((center - full / 2, level))
        points.append((center + full / 2, target))
        level = target
    text = " ".join(f"{t:.4f}n {v:.3f}" for t, v in points)
    return f"V{name} {name} 0 PWL({text})"


def bus_source(name, vdd, changes, slew_ns=0.05):
    """PWL logic input from (time of the 50% point, 0 or 1) pairs, the first at time 0."""
    full = ramp(slew_ns)
    level = vdd * changes[0][1]
    points = [(0.0, level)]
    for center, bit in changes[1:]:
        target = vdd * bit
        if target == level:
            continue
        points.append((center - full / 2, level))
        points.append((center + full / 2, target))
        level = target
    if len(points) == 1:
        return f"V{name} {name} 0 {level:.3f}"
    text = " ".join(f"{t:.4f}n {v:.3f}" for t, v in points)
    return f"V{name} {name} 0 PWL({text})"


def header(title, corner_name, netlist, devices):
    settings = corner(corner_name)
    return [
        f"* {title}",
        f".lib {MODELS} {settings['model']}",
        f".include {devices}",
        f".include {netlist}",
        f".temp {settings['temp']}",
        ".option klu",
        f"Vvdd vccd1 0 {settings['vdd']:.3f}",
        "Vvss vssd1 0 0",
    ]


def cell_conditions(vdd, data, whole):
    """Initial conditions of the data cells: data maps a row to its 32-bit word, other rows hold 0."""
    lines = []
    for row in range(ROWS) if whole else sorted(data):
        word = data.get(row, 0)
        for column in range(2 * BITS):
            bit = (word >> (column // 2)) & 1
            node = f"{ARRAY}.xbit_r{row}_c{column}"
            lines.append(f".ic v({node}.q)={vdd * bit:.3f} v({node}.q_bar)={vdd * (1 - bit):.3f}")
    for column in range(0 if whole else 2 * BITS):
        node = f"{ARRAY}.xload_c{column}"
        lines.append(f".ic v({node}.q)=0 v({node}.q_bar)={vdd:.3f}")
    return lines


def take_slot(folder, slots, priority):
    """Hold one of a fixed number of lock files, so that all benches together run at most that many ngspice.
    Waiting runs queue by priority (lower first) and then by their ticket's time, so that a bench that has just
    released a slot cannot take it straight back from one that has waited."""
    queue = os.path.join(folder, "queue")
    os.makedirs(queue, exist_ok=True)
    ticket = os.path.join(queue, f"{priority:02d}_{time.time_ns()}_{os.getpid()}_{threading.get_ident()}")
    open(ticket, "w").close()
    try:
        while True:
            waiting = []
            for name in sorted(os.listdir(queue)):
                pid = int(name.split("_")[2])
                if os.path.exists(f"/proc/{pid}"):
                    waiting.append(name)
                else:
                    try:
                        os.remove(os.path.join(queue, name))
                    except FileNotFoundError:
                        pass
            if waiting and waiting[0] == os.path.basename(ticket):
                for index in range(slots):
                    handle = open(os.path.join(folder, f"slot{index}"), "w")
                    try:
                        fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                        return handle
                    except BlockingIOError:
                        handle.close()
            time.sleep(0.5)
    finally:
        if os.path.exists(ticket):
            os.remove(ticket)


def run(deck_path, log_path, timeout):
    """Run ngspice in batch mode; any error or a missing result raises BenchError. With CHAR_SLOTS naming a
    folder, at most CHAR_SLOT_COUNT ngspice run at once over every bench that shares it, CHAR_PRIORITY first."""
    slot = None
    if os.environ.get("CHAR_SLOTS"):
        slot = take_slot(os.environ["CHAR_SLOTS"], int(os.environ.get("CHAR_SLOT_COUNT", "4")),
                         int(os.environ.get("CHAR_PRIORITY", "1")))
    start = time.time()
    try:
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(
                    ["ngspice", "-b", os.path.abspath(deck_path)], stdout=log, stderr=subprocess.STDOUT,
                    timeout=timeout, cwd=os.path.dirname(os.path.abspath(deck_path)),
                )
            except subprocess.TimeoutExpired:
                raise BenchError(f"{deck_path}: ngspice ran past {timeout} s")
    finally:
        if slot is not None:
            slot.close()
    elapsed = time.time() - start
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        raise BenchError(f"{deck_path}: ngspice exit {result.returncode}, see {log_path}")
    for pattern in (r"^\s*Error", r"[Ee]rror:", r"Timestep too small", r"singular matrix", r"simulation\(s\) aborted"):
        found = re.search(pattern, text, re.MULTILINE)
        if found:
            line = text[text.rfind("\n", 0, found.start()) + 1 : text.find("\n", found.start())]
            raise BenchError(f"{deck_path}: {line.strip()}")
    return elapsed


def read_waves(path):
    """Read a wrdata file written with a single scale and vector names; times in ns."""
    with open(path) as data:
        names = data.readline().split()
        columns = [[] for _ in names]
        for line in data:
            values = line.split()
            if len(values) != len(names):
                continue
            for index, value in enumerate(values):
                columns[index].append(float(value))
    if not names or not columns[0]:
        raise BenchError(f"{path}: no waveform data")
    waves = {name.lower(): column for name, column in zip(names[1:], columns[1:])}
    return [t * 1e9 for t in columns[0]], waves


def crossing(times, values, level, rising, after, before=None):
    """Time of the first crossing of level in the given direction after a time, by linear interpolation."""
    for index in range(1, len(times)):
        if times[index] < after:
            continue
        if before is not None and times[index - 1] > before:
            return None
        previous = values[index - 1]
        current = values[index]
        if rising and previous < level <= current or not rising and previous > level >= current:
            fraction = (level - previous) / (current - previous)
            return times[index - 1] + fraction * (times[index] - times[index - 1])
    return None


def last_crossing(times, values, level, rising, after, before):
    """Time of the last crossing of level in the given direction between two times."""
    found = None
    for index in range(1, len(times)):
        if times[index] < after:
            continue
        if times[index - 1] > before:
            break
        previous = values[index - 1]
        current = values[index]
        if rising and previous < level <= current or not rising and previous > level >= current:
            fraction = (level - previous) / (current - previous)
            time = times[index - 1] + fraction * (times[index] - times[index - 1])
            if after <= time <= before:
                found = time
    return found
