#!/usr/bin/env python3
"""Bit line split of one column with the array's rows folded, against the same column with every row whole."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
import assemble  # noqa: E402
import spice  # noqa: E402

# Each port reads its farthest row: port 0's sense amplifiers sit below row 0, port 1's above row 127
READ_ROWS = {0: 127, 1: 0}
DRIVER_OHM = 1000
PRECHARGE_END = 1.0
WORD_LINE_RISE = 1.2
STOP = 5.0
SPLITS = (0.05, 0.1, 0.2)


def deck(path, waves, corner_name, kept, fold, devices, netlist, driver_ohm=DRIVER_OHM):
    """One column and both replica columns; both ports open their word line at once on bits that hold 1."""
    vdd = spice.corner(corner_name)["vdd"]
    assemble.COLUMNS = 1
    array, ports, _, folded, positions = assemble.array_netlist(sorted(kept), fold)
    with open(netlist, "w") as output:
        output.write("\n".join(assemble.cell_definitions(assemble.kit_subcircuits()) + array) + "\n")
    subprocess.run([sys.executable, os.path.join(HERE, "..", "common", "hoist_models.py"), netlist, corner_name,
                    netlist + ".flat", devices], check=True, stdout=subprocess.DEVNULL)

    lines = spice.header(f"Folded array check, {corner_name}", corner_name, netlist + ".flat", devices)
    nodes = []
    for port, near, far in ports:
        nodes += [near, far]
    lines.append("Xarray " + " ".join(nodes) + " vccd1 0 array")

    # Both ends of every bit line are held at the supply until the precharge ends, as the periphery holds them
    lines.append(f"Vprecharge precharge 0 PWL(0 {vdd:.3f} {PRECHARGE_END}n {vdd:.3f} {PRECHARGE_END + 0.05}n 0)")
    lines.append(".model precharge_switch sw vt=0.9 vh=0.01 ron=50 roff=1e12")
    for port, near, far in ports:
        if not port.startswith(("wl_", "rbl_wl")):
            lines.append(f"Sprecharge_{near} {near} vccd1 precharge 0 precharge_switch")
            lines.append(f"Sprecharge_{far} {far} vccd1 precharge 0 precharge_switch")

    # The read word lines rise through a driver's resistance, every other word line stays low
    for port, row in READ_ROWS.items():
        name = f"wl_{port}_{row}"
        index = [entry[0] for entry in ports].index(name)
        driven = nodes[2 * index] if port == 0 else nodes[2 * index + 1]
        source = f"word{port}" if driver_ohm else driven
        lines.append(f"Vword{port} {source} 0 PWL(0 0 {WORD_LINE_RISE}n 0 {WORD_LINE_RISE + 0.1}n {vdd:.3f})")
        if driver_ohm:
            lines.append(f"Rword{port} word{port} {driven} {driver_ohm}")
    for port, near, far in ports:
        if port.startswith(("wl_", "rbl_wl")) and port not in [f"wl_{p}_{r}" for p, r in READ_ROWS.items()]:
            lines.append(f"Rlow_{port} {near} 0 1")

    # Ladder ends are the array's pins and so nodes of the deck; every other position is inside the array
    def ladder_node(name, position):
        return name if position in (0, assemble.ROWS + 1) else f"xarray.{name}"

    for row in sorted(kept):
        bit = 1 if row in READ_ROWS.values() else 0
        for column in (0,):
            node = f"xarray.xbit_r{row}_c{column}"
            lines.append(f".ic v({node}.q)={vdd * bit:.3f} v({node}.q_bar)={vdd * (1 - bit):.3f}")
    for group in folded:
        lines.append(f".ic v(xarray.xfold_r{group}_c0.q)=0 v(xarray.xfold_r{group}_c0.q_bar)={vdd:.3f}")
    for position in positions:
        for column in ("0", "rbl0", "rbl1"):
            for line in ("bl_0", "br_0", "bl_1", "br_1"):
                lines.append(f".ic v({ladder_node(f'{line}_{column}_k{position}', position)})={vdd:.3f}")

    probes = [f"v({line}_0_k0)" for line in ("bl_0", "br_0")]
    probes += [f"v({line}_0_k{assemble.ROWS + 1})" for line in ("bl_1", "br_1")]
    lines += [
        f".tran 2p {STOP}n 0 5p uic",
        ".control",
        "set num_threads=1",
        "set wr_singlescale",
        "set wr_vecnames",
        "option numdgt=7",
        "run",
        f"wrdata {waves} " + " ".join(probes),
        "quit",
        ".endc",
        ".end",
    ]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def splits(waves_path, vdd):
    """Time from the word line's start to each split between the bit lines at the sense amplifier's end."""
    times, waves = spice.read_waves(waves_path)
    figures = {}
    for port, (high, low) in ((0, ("bl_0_0_k0", "br_0_0_k0")), (1, ("bl_1_0_k129", "br_1_0_k129"))):
        difference = [a - b for a, b in zip(waves[f"v({high})"], waves[f"v({low})"])]
        for split in SPLITS:
            time = spice.crossing(times, difference, split, True, WORD_LINE_RISE)
            if time is None:
                raise spice.BenchError(f"port {port} bit lines never split by {split} V")
            figures[port, split] = time - WORD_LINE_RISE
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", default="tt")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fold", type=int, default=31)
    parser.add_argument("--driver-ohm", type=float, default=DRIVER_OHM,
                        help="word line driver's resistance, 0 for an ideal source at the ladder's end")
    arguments = parser.parse_args()

    try:
        vdd = spice.corner(arguments.corner)["vdd"]
        os.makedirs(arguments.work, exist_ok=True)
        results = {}
        for name, kept in (("whole", set(range(assemble.ROWS))), ("folded", set(READ_ROWS.values()) | {1, 126})):
            stem = os.path.join(arguments.work, f"fold_{name}_{arguments.corner}")
            deck(stem + ".sp", stem + ".dat", arguments.corner, kept, arguments.fold, stem + "_devices.spice",
                 stem + "_array.spice", arguments.driver_ohm)
            elapsed = spice.run(stem + ".sp", stem + ".log", 3600)
            results[name] = splits(stem + ".dat", vdd)
            print(f"{name}: {elapsed:.0f} s", flush=True)
    except spice.BenchError as error:
        sys.exit(f"fold check failed: {error}")

    print("port  split (V)  whole (ns)  folded (ns)  difference (ps)")
    for port in (0, 1):
        for split in SPLITS:
            whole, folded = results["whole"][port, split], results["folded"][port, split]
            print(f"{port:4d}  {split:9.2f}  {whole:10.4f}  {folded:11.4f}  {(folded - whole) * 1000:15.1f}")


if __name__ == "__main__":
    main()
