#!/usr/bin/env python3
"""Duty of the valid bits that would load the estimator's and tracker's pipeline registers"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from saif import SaifError, read_saif  # noqa: E402

SCOPE = ["lugworm_power_tb", "dut"]

# Pipeline groups of the RTL: unit, instance, registers, the enable, and the valid registers whose duty is summed
# Where the enable is not itself a register, the valid register that carries it one cycle later stands in, with the
# same count of cycles.
# The estimator's word keeps loading at word_done as well as at scaled_valid, because its lower bits settle from
# its upper bits as registered one edge earlier.
GROUPS = [
    ("Midamble estimator", "u_midamble_estimator.", "e_p1_addr", "tone_midamble", ["e_p1_en"]),
    ("Midamble estimator", "u_midamble_estimator.", "capture_word", "read_pending", ["read_pending"]),
    ("Midamble estimator", "u_midamble_estimator.", "e_p0_addr e_p0_wdata pilot_index pilot_i pilot_q", "emit",
     ["e_p0_en"]),
    ("Midamble estimator", "u_midamble_estimator.",
     "next_i next_q previous_i previous_q product_first product_last", "emit and window_frequency[2]",
     ["product_enable"]),
    ("Midamble estimator", "u_midamble_estimator.", "term[0] term[1] term[2] term[3] term_first term_last",
     "product_enable", ["product_enable"]),
    ("Midamble estimator", "u_midamble_estimator.", "scaled_low scaled_high", "total_valid", ["total_valid"]),
    ("Midamble estimator", "u_midamble_estimator.", "scaled", "scaled_part_valid", ["scaled_part_valid"]),
    ("Midamble estimator", "u_midamble_estimator.", "word", "scaled_valid or word_done",
     ["scaled_valid", "word_done"]),
    ("Phase tracker", "u_phase_tracker.",
     "stage_pos stage_type stage_negate ic_high ic_low qs_high qs_low qc_high qc_low is_high is_low", "tone_valid",
     ["stage_valid"]),
    ("Phase tracker", "u_phase_tracker.", "rot_pos rot_type rot_i rot_q", "stage_valid", ["stage_valid"]),
    ("Phase tracker", "u_phase_tracker.",
     "operand_y operand_g operand_imaginary operand_negative operand_first operand_last", "sequence_active",
     ["sequence_active"]),
    ("Phase tracker", "u_phase_tracker.",
     "partial_low partial_high partial_imaginary partial_negative partial_first partial_last", "operand_valid",
     ["operand_valid"]),
    ("Phase tracker", "u_phase_tracker.",
     "product product_imaginary product_negative product_first product_last", "partial_valid", ["partial_valid"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        runs = [read_saif(path, SCOPE) for path in args.saif]
    except SaifError as error:
        sys.exit(f"FAIL valid duty: {error}")

    with open(args.out, "w", encoding="utf-8") as out:
        out.write("unit\tregisters\tenable\tvalid\t" + "\t".join(f"duty {os.path.basename(path).split('.')[0]}" for path in args.saif) + "\n")
        for unit, prefix, registers, enable, valids in GROUPS:
            valids = [prefix + valid for valid in valids]
            duties = []
            for path, (duration, nets) in zip(args.saif, runs):
                missing = [net for net in valids if net not in nets]
                if missing:
                    sys.exit(f"FAIL valid duty: {path} has no net {missing[0]}")
                duties.append(sum(nets[net][0] for net in valids) / duration)
            names = " ".join(prefix + register for register in registers.split())
            out.write(f"{unit}\t{names}\t{enable}\t{' '.join(valids)}\t"
                      + "\t".join(f"{duty:.4f}" for duty in duties) + "\n")
    print(f"valid duty: {len(GROUPS)} pipeline groups written to {args.out}")


if __name__ == "__main__":
    main()
