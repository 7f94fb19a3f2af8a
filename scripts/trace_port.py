"""Count the pins that a port reaches through buffers in a flat Verilog netlist.

Usage: python3 scripts/trace_port.py NETLIST PORT

The specification's section "Timing exceptions" counts the pins that case analysis on scan_en and
test_mode leaves untimed with it, on the final netlist (build/rdb/6_final.v). The trace passes
through every buffer and inverter (BUF* and INV* cells, A to Y) and stops at any other cell's input,
which it counts by cell family and pin. It fails on a port that reaches no pin.
"""
import collections
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, port = sys.argv[1], sys.argv[2]
    with open(netlist) as handle:
        text = handle.read()
    cells = {}
    outputs = {}
    loads = collections.defaultdict(list)
    instance = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)')
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        cells[name] = cell
        for pin, net in connection.findall(body):
            if pin == 'Y':
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    buffers = collections.Counter()
    leaves = collections.Counter()
    seen = set()
    frontier = [port]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell = cells[name]
            if cell.startswith(('BUF', 'INV')) and pin == 'A' and name in outputs:
                buffers[cell] += 1
                frontier.append(outputs[name])
            else:
                family = re.sub(r'x\w*$', '', cell.split('_ASAP7')[0])
                leaves[(family, pin)] += 1
    if not leaves:
        sys.exit('trace_port: %s reaches no pin in %s' % (port, netlist))
    print('%s: %d pins through %d buffers and inverters' % (port, sum(leaves.values()), sum(buffers.values())))
    for (family, pin), count in sorted(leaves.items(), key=lambda item: (-item[1], item[0])):
        print('  %s/%s %d' % (family, pin, count))
    for cell, count in sorted(buffers.items()):
        print('  through %s %d' % (cell, count))


if __name__ == '__main__':
    main()
