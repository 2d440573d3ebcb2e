#!/usr/bin/env python3
"""Two copies of a final netlist in one power top, one with the kit's models of the flops with a reset or set and
one with ours, compared flop by flop at every falling edge of clk: model_compare.py NETLIST OUT_DIR"""
import re
import sys
from pathlib import Path

netlist, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
root = Path(__file__).resolve().parents[2]

# Netlist copies, without decap and fill cells
lines = [line for line in netlist.read_text().splitlines(True)
         if not re.match(r'^ *sky130_fd_sc_hd__(decap|fill)_\d+ \S+ \(\);$', line)]
kit = ''.join(lines)
own = re.sub(r'^( *)sky130_fd_sc_hd__sdfrtp_\d+ ', r'\1lugworm_power_flop_reset ', kit, flags=re.M)
own = re.sub(r'^( *)sky130_fd_sc_hd__sdfstp_\d+ ', r'\1lugworm_power_flop_set ', own, flags=re.M)
own = own.replace('module lugworm (', 'module lugworm_own (', 1)
(out / 'netlist_kit.v').write_text(kit)
(out / 'netlist_own.v').write_text(own)

# Q net of every scan flop
flops = []
for cell, name, body in re.findall(r'^ *(sky130_fd_sc_hd__sdf[rsx]tp_\d+) (\S+) \s*\((.*?)\);', kit, re.S | re.M):
    match = re.search(r'\.Q\(([^()]*)\)', body)
    if not match:
        continue
    net = match.group(1).strip()
    if net.startswith('\\'):
        net += ' '
    label = cell.split('__')[1] + ' ' + name.lstrip('\\').replace('"', '')
    flops.append((label, net))
if not flops:
    sys.exit(f'FAIL no scan flops found in {netlist}')

with open(out / 'compare.svh', 'w') as table:
    table.write(f'localparam int FLOPS = {len(flops)};\n')
    table.write('wire [FLOPS-1:0] kit_q = {\n' + ',\n'.join(f'    dut.{n}' for _, n in reversed(flops)) + '};\n')
    table.write('wire [FLOPS-1:0] own_q = {\n' + ',\n'.join(f'    dut_own.{n}' for _, n in reversed(flops)) + '};\n')
    table.write('string flop_name [FLOPS] = {\n' + ',\n'.join(f'    "{label}"' for label, _ in flops) + '};\n')

# Power top with the second copy beside the first, its outputs left unread
second = '''
  wire [7:0] own_scan_out;
  wire own_in_ready, own_out_valid, own_out_last, own_osc_valid, own_pready, own_pslverr;
  wire [11:0] own_out_i, own_out_q, own_out_csi;
  wire [5:0] own_out_tone;
  wire [15:0] own_osc_word;
  wire [31:0] own_prdata;

  lugworm_own dut_own (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in),
    .scan_out(own_scan_out), .in_valid(in_valid), .in_ready(own_in_ready), .in_i(in_i), .in_q(in_q),
    .in_ant(in_ant), .in_tone(in_tone), .in_type(in_type), .in_last(in_last), .out_valid(own_out_valid),
    .out_ready(out_ready), .out_i(own_out_i), .out_q(own_out_q), .out_csi(own_out_csi), .out_tone(own_out_tone),
    .out_last(own_out_last), .osc_valid(own_osc_valid), .osc_word(own_osc_word), .pclk(pclk), .presetn(presetn),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata), .prdata(own_prdata),
    .pready(own_pready), .pslverr(own_pslverr));

  // First 60 differences from edge +diff_from on
  int shown = 0;
  int diff_from = 0;
  initial void'($value$plusargs("diff_from=%d", diff_from));

  always @(negedge clk)
    if (kit_q !== own_q && shown < 60 && edge_count >= diff_from)
      for (int i = 0; i < FLOPS; i++)
        if (kit_q[i] !== own_q[i] && shown < 60) begin
          $display("DIFF edge %0d t=%0t rst_n=%b in_ready=%b/%b %s kit=%b own=%b", edge_count, $time, rst_n,
                   in_ready, own_in_ready, flop_name[i], kit_q[i], own_q[i]);
          shown++;
        end
'''
top = (root / 'scripts/power/lugworm_power_tb.sv').read_text()
top = top.replace('module lugworm_power_tb;', 'module lugworm_power_tb;\n  `include "compare.svh"', 1)
top = top.replace('  lugworm_tb_source source (', second + '\n  lugworm_tb_source source (', 1)

if 'dut_own' not in top:
    sys.exit('FAIL the power top no longer has the lines that this script edits')
(out / 'model_compare_tb.sv').write_text(top)
print(f'{len(flops)} flops compared')
