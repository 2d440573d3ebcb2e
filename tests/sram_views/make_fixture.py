#!/usr/bin/env python3
"""Writes fixture.csv, the SRAM view generator's test table, from the kit's typical figures."""

import sys
from pathlib import Path

CLOCK_SLEWS = [0.02, 0.05, 0.1, 0.2, 0.3]
PIN_SLEWS = [0.02, 0.05, 0.1, 0.2]
LOADS = [0.002, 0.007, 0.028, 0.06]

# The kit's typical read tables, by load; they do not change with clock slew
KIT_LOADS = [0.0017225, 0.00689, 0.02756]
KIT_ACCESS = [0.339, 0.368, 0.484]
KIT_SLEW = [0.002, 0.005, 0.016]
KIT_SETUP = 0.103
KIT_HOLD = -0.056
KIT_PULSE = 0.8955

INPUTS = {"addr0": "clk0", "din0": "clk0", "wmask0": "clk0", "csb0": "clk0", "web0": "clk0",
          "addr1": "clk1", "csb1": "clk1"}


# Linear in load, and on from the last two points beyond the kit's table
def kit_figure(figures, load):
    for i in range(len(KIT_LOADS) - 1):
        if load <= KIT_LOADS[i + 1] or i == len(KIT_LOADS) - 2:
            share = (load - KIT_LOADS[i]) / (KIT_LOADS[i + 1] - KIT_LOADS[i])
            return figures[i] + share * (figures[i + 1] - figures[i])


def rows():
    for corner in ("ss", "tt", "ff"):
        for output, clock in (("dout0", "clk0"), ("dout1", "clk1")):
            # The kit has no valid time; its access time stands in, falling only
            for quantity, figures in (("access_rise", KIT_ACCESS), ("access_fall", KIT_ACCESS),
                                      ("slew_rise", KIT_SLEW), ("slew_fall", KIT_SLEW),
                                      ("valid_fall", KIT_ACCESS)):
                for clock_slew in CLOCK_SLEWS:
                    for load in LOADS:
                        yield corner, quantity, output, clock, clock_slew, "", load, kit_figure(figures, load)
        for pin, clock in INPUTS.items():
            for quantity, figure in (("setup_rise", KIT_SETUP), ("setup_fall", KIT_SETUP),
                                     ("hold_rise", KIT_HOLD), ("hold_fall", KIT_HOLD)):
                for clock_slew in CLOCK_SLEWS:
                    for pin_slew in PIN_SLEWS:
                        yield corner, quantity, pin, clock, clock_slew, pin_slew, "", figure
        for clock in ("clk0", "clk1"):
            for quantity in ("min_pulse_high", "min_pulse_low"):
                for clock_slew in CLOCK_SLEWS:
                    yield corner, quantity, clock, clock, clock_slew, "", "", KIT_PULSE


def main():
    lines = [
        "# Fixture of the SRAM view generator's tests, not a measurement: the kit's typical figures at every corner,"
        " its access time standing in for the valid time, written by tests/sram_views/make_fixture.py",
        "corner,quantity,pin,related,clock_slew_ns,pin_slew_ns,load_pf,value_ns,netlist,run",
    ]
    for corner, quantity, pin, related, clock_slew, pin_slew, load, value in rows():
        fields = [corner, quantity, pin, related, f"{clock_slew:g}", f"{pin_slew:g}" if pin_slew != "" else "",
                  f"{load:g}" if load != "" else "", f"{value:.4f}", "whole", "fixture"]
        lines.append(",".join(fields))
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).with_name("fixture.csv")
    target.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
