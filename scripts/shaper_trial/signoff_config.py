#!/usr/bin/env python3
"""Sign-off configuration for the shaper trial: the trial's layout and the declared clocks added to func."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    text = open(args.config).read()
    replacements = {
        'def = "$build/results/sky130hd/lugworm/base/6_final.def"': f'def = "{args.layout}"',
        'sdc = ["constraints/func.sdc"]': f'sdc = ["constraints/func.sdc", "{args.constraints}"]',
    }
    for old, new in replacements.items():
        if text.count(old) != 1:
            sys.exit(f"signoff_config: '{old}' not found once in {args.config}")
        text = text.replace(old, new)
    text += """
# Trial: the shaped SRAM clocks in functional mode
[[timing.clock]]
name = "u_*_shaper"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]
"""
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
