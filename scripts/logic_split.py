#!/usr/bin/env python3
"""Cells of one module of a hierarchical netlist, split by the registers and outputs
that each one feeds (its fan-out cone ends), as in: logic_split.py NETLIST MODULE."""
import collections
import re
import sys

from inverter_sites import FLOPS, OUTPUT_PINS, read_netlist


def group(name):
    name = re.sub(r"\$_.*", "", name.replace("\\", ""))
    return re.sub(r"\[\d+\]", "", name)


def main():
    path, module = sys.argv[1], sys.argv[2]
    cells, ports = read_netlist(path, module)
    text = open(path).read()
    body = re.search(r"^module " + re.escape(module) + r"\(.*?^endmodule", text, re.S | re.M).group(0)
    driver = {}
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index

    ends = collections.defaultdict(set)

    def mark(net, end):
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            index = driver[net]
            kind, name, pins = cells[index]
            if kind.startswith(FLOPS + ("ICG",)) or end in ends[index]:
                continue
            ends[index].add(end)
            stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)

    for kind, name, pins in cells:
        if kind.startswith(FLOPS):
            mark(pins.get("D"), "register " + group(name))
    for target, source in re.findall(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+);", body):
        mark(source, "output " + group(target))
    for net in list(driver):
        if re.sub(r"\[\d+\]$", "", net.replace("\\", "").strip()) in ports:
            mark(net, "output " + group(net))

    split = collections.Counter()
    for index, (kind, name, pins) in enumerate(cells):
        if kind.startswith(FLOPS):
            split["flops of " + group(name)] += 1
        elif len(ends[index]) > 3:
            split["logic shared by more than three"] += 1
        else:
            split["logic to " + " + ".join(sorted(ends[index]) or ["nothing"])] += 1
    for key, count in split.most_common(12):
        print(f"{count:>7}  {key}")
    print(f"{len(cells):>7}  cells in {module}")


if __name__ == "__main__":
    main()
