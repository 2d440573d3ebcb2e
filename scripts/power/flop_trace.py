#!/usr/bin/env python3
"""Every scan flop of a final netlist at each falling edge of clk, to compare two simulations of the power top.

flop_trace.py top NETLIST OUT_DIR writes OUT_DIR/flop_trace_tb.sv, the power top with a trace of every flop into
the file given by +trace_file (7,000 edges, or +trace_to), and OUT_DIR/flops.txt, the flops' names.
flop_trace.py compare OUT_DIR TRACE_A TRACE_B [SHIFT] prints the first edges at which the two traces differ,
taking an unknown bit in either as equal. TRACE_B's edge n + SHIFT pairs with TRACE_A's edge n."""
import re
import sys
from pathlib import Path


def write_top(netlist, out):
    flops = []
    text = netlist.read_text()
    for cell, name, body in re.findall(r'^ *(sky130_fd_sc_hd__sdf[rsx]tp_\d+) (\S+) \s*\((.*?)\);', text, re.S | re.M):
        match = re.search(r'\.Q\(([^()]*)\)', body)
        if not match:
            continue
        net = match.group(1).strip()
        if net.startswith('\\'):
            net += ' '
        flops.append((cell.split('__')[1] + ' ' + name.lstrip('\\'), net))
    if not flops:
        sys.exit(f'FAIL no scan flops found in {netlist}')
    out.mkdir(parents=True, exist_ok=True)
    (out / 'flops.txt').write_text(''.join(f'{label}\n' for label, _ in flops))

    # One display call takes at most 8,192 bits in the cycle-based simulator, so the flops go out in parts
    width = len(flops)
    parts = [(high, max(high - 4095, 0)) for high in range(width - 1, -1, -4096)]
    trace = [f'  localparam int TRACE_FLOPS = {width};',
             '  wire [TRACE_FLOPS-1:0] trace_q = {',
             ',\n'.join(f'    dut.{net}' for _, net in reversed(flops)) + '};',
             '  int trace_file;',
             '  int trace_to;',
             '  int trace_edge = 0;',
             '  string trace_name;',
             '',
             '  initial begin',
             '    if (!$value$plusargs("trace_file=%s", trace_name))',
             '      trace_name = "flop_trace.txt";',
             '    if (!$value$plusargs("trace_to=%d", trace_to))',
             '      trace_to = 7000;',
             '    trace_file = $fopen(trace_name, "w");',
             '  end',
             '',
             '  always @(negedge clk) begin',
             '    trace_edge++;',
             '    if (trace_edge <= trace_to) begin',
             '      $fwrite(trace_file, "%0d ", trace_edge);']
    trace += [f'      $fwrite(trace_file, "%b", trace_q[{high}:{low}]);' for high, low in parts]
    trace += ['      $fwrite(trace_file, "\\n");',
              '    end',
              '  end',
              '']
    root = Path(__file__).resolve().parents[2]
    top = (root / 'scripts/power/lugworm_power_tb.sv').read_text()
    marker = '  // Stream source of the testbench\n'
    if marker not in top:
        sys.exit('FAIL the power top no longer has the line that this script inserts before')
    top = top.replace(marker, '\n'.join(trace) + '\n' + marker, 1)
    (out / 'flop_trace_tb.sv').write_text(top)
    print(f'{width} flops traced')


def compare(out, first, second, shift):
    names = (out / 'flops.txt').read_text().splitlines()
    width = len(names)
    with open(first) as a, open(second) as b:
        for _ in range(shift):
            next(b)
        shown = 0
        edges = 0
        for line_a, line_b in zip(a, b):
            edge_a, bits_a = line_a.split()
            edge_b, bits_b = line_b.split()
            edges += 1
            if len(bits_a) != width or len(bits_b) != width:
                sys.exit(f'FAIL edge {edge_a}: a trace has another width than the {width} flops')
            differ = [width - 1 - position for position, (x, y) in enumerate(zip(bits_a, bits_b))
                      if x != y and x in '01' and y in '01']
            if differ:
                print(f'edge {edge_a} / {edge_b}: {len(differ)} flops differ')
                for index in differ[:30]:
                    print(f'  {names[index]}: {bits_a[width - 1 - index]} / {bits_b[width - 1 - index]}')
                shown += 1
                if shown == 3:
                    return 1
    if edges == 0:
        sys.exit('FAIL the traces hold no edges')
    print(f'no flop differs in {edges} edges')
    return 0 if shown == 0 else 1


if __name__ == '__main__':
    if len(sys.argv) == 4 and sys.argv[1] == 'top':
        write_top(Path(sys.argv[2]), Path(sys.argv[3]))
    elif len(sys.argv) in (5, 6) and sys.argv[1] == 'compare':
        sys.exit(compare(Path(sys.argv[2]), sys.argv[3], sys.argv[4], int(sys.argv[5]) if len(sys.argv) == 6 else 0))
    else:
        sys.exit(__doc__)
