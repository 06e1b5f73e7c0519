#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist, for the scan-shift simulation."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"SDFH\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF\w*|HB\d\w*)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV\w*|CKINV\w*)_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w+_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|[().,;={}]")


def net_name(token):
    # Escaped names keep their backslash, so that \a[3] and the bus bit a[3] stay apart
    token = token.strip()
    return token if token.startswith("\\") else re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.alias = {}
        self.parse(path.read_text())

    def parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def statement(self, tokens):
        if not tokens or tokens[0] in ("module", "input", "output", "wire"):
            return
        if tokens[0] == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                raise ValueError(f"assign not understood: {' '.join(tokens)}")
            self.alias[net_name(tokens[1])] = net_name(tokens[3])
            return
        if len(tokens) < 3 or tokens[2] != "(":
            return
        kind, name = tokens[0], net_name(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != "." or index + 2 >= len(tokens) or tokens[index + 2] != "(":
                index += 1
                continue
            pin = tokens[index + 1]
            end = tokens.index(")", index + 3)
            nets = [net_name(token) for token in tokens[index + 3:end] if token not in "{},"]
            index = end + 1
            self.connection(name, kind, pin, nets)
            # A bus of a macro is a concatenation, and only single-bit pins are traced
            if len(nets) == 1:
                pins[pin] = nets[0]
            for net in nets:
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.cells[name] = (kind, pins)

    def connection(self, name, kind, pin, nets):
        """A pin of a cell and the nets on it, most significant bit first, for netlists that keep more."""

    def port_net(self, port):
        # An output port is driven by an assign or straight by a cell pin
        return self.alias.get(port, port)

    def follow(self, net):
        """Scan inputs and nets reached from net through buffers and inverters, with the inverters passed."""
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            reached.append(("net", net, inverters))
            for name, pin in self.loads.get(net, []):
                kind = self.cells[name][0]
                if pin == "SI" and SCAN_FLOP.match(kind):
                    reached.append(("flop", name, inverters))
                elif pin == "A" and BUFFER.match(kind):
                    pending.append((self.cells[name][1]["Y"], inverters))
                elif pin == "A" and INVERTER.match(kind):
                    pending.append((self.cells[name][1]["Y"], inverters + 1))
        return reached

    def source(self, net):
        """Port behind net through buffers, inverters and clock gates, with its inversion."""
        inversion = 0
        for _ in range(200):
            if net not in self.driver:
                return net, inversion
            name, pin = self.driver[net]
            kind, pins = self.cells[name]
            if BUFFER.match(kind):
                net = pins["A"]
            elif INVERTER.match(kind):
                net = pins["A"]
                inversion ^= 1
            elif CLOCK_GATE.match(kind) and pin == "GCLK":
                net = pins["CLK"]
            else:
                return f"{kind} {name}", inversion
        raise ValueError(f"no source found behind {net}")


def chain_clocks(settings):
    """Chain index to clock, from the scan settings of the flow."""
    text = settings.read_text()
    body = re.search(r"set\s+scan_chains\s*\{(.*?)\n\}", text, re.S)
    if not body:
        raise ValueError(f"{settings}: no scan_chains")
    clocks = {}
    for clock, first, last in re.findall(r"(\w+)\s*\{\s*(\d+)\s+(\d+)\s*\}", body.group(1)):
        for index in range(int(first), int(last) + 1):
            clocks[index] = clock
    return clocks


def stitch_log(path):
    """Length and end flops of each chain, as the stitching step printed them."""
    chains = {}
    pattern = re.compile(r"^scan chain\s+(\d+) on (\S+)\s+(\d+) flops, from (\S+) to (\S+)$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            index, clock, length, first, last = match.groups()
            chains[int(index)] = (clock, int(length), first.replace("\\", ""), last.replace("\\", ""))
    return chains


def trace(netlist, index):
    """Flops of chain index in shift order, and the inverters between them."""
    target = netlist.port_net(f"scan_out[{index}]")
    net = f"scan_in[{index}]"
    flops = []
    inverters = 0
    members = set()
    while True:
        reached = netlist.follow(net)
        next_flops = [(name, count) for what, name, count in reached if what == "flop"]
        ends = [count for what, name, count in reached if what == "net" and name == target]
        if len(next_flops) > 1:
            names = ", ".join(name for name, _ in next_flops)
            raise ValueError(f"chain {index}: {net} feeds several scan inputs ({names})")
        if next_flops and ends:
            raise ValueError(f"chain {index}: {net} feeds both scan_out and a scan input")
        if ends:
            return flops, inverters + ends[0]
        if not next_flops:
            raise ValueError(f"chain {index}: {net} after {len(flops)} flops reaches neither a scan input nor scan_out")
        name, count = next_flops[0]
        if name in members:
            raise ValueError(f"chain {index}: loops back to {name}")
        members.add(name)
        flops.append(name)
        inverters += count
        net = netlist.cells[name][1]["QN"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True, help="scan settings of the flow")
    parser.add_argument("--stitch-log", type=Path, required=True, help="log of the stitching step")
    parser.add_argument("--include", type=Path, required=True, help="SystemVerilog include to write")
    parser.add_argument("--report", type=Path, required=True, help="chain table to write")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    clocks = chain_clocks(args.settings)
    stitched = stitch_log(args.stitch_log)
    if sorted(stitched) != sorted(clocks):
        sys.exit(f"{args.stitch_log}: chains {sorted(stitched)}, settings have {sorted(clocks)}")

    errors = []
    rows = []
    on_chain = defaultdict(list)
    for index in sorted(clocks):
        try:
            flops, inverters = trace(netlist, index)
        except ValueError as error:
            errors.append(str(error))
            continue
        for name in flops:
            on_chain[name].append(index)

        # Every flop shifts on the chain's clock, with scan_en at its scan enable
        sources = {netlist.source(netlist.cells[name][1]["CLK"]) for name in flops}
        enables = {netlist.source(netlist.cells[name][1]["SE"]) for name in flops}
        if sources != {(clocks[index], 0)}:
            errors.append(f"chain {index}: clocked by {sorted(sources)}, not {clocks[index]}")
        if enables != {("scan_en", 0)}:
            errors.append(f"chain {index}: scan enables from {sorted(enables)}")

        clock, length, first, last = stitched[index]
        plain = [name.lstrip("\\") for name in (flops[0], flops[-1])]
        if (clock, length, first, last) != (clocks[index], len(flops), *plain):
            errors.append(f"chain {index}: traced {clocks[index]} {len(flops)} flops {plain[0]} .. {plain[1]}, "
                          f"stitched {clock} {length} flops {first} .. {last}")
        # A scan flop drives only QN, so it inverts like an inverter
        inversion = (len(flops) + inverters) % 2
        rows.append((index, clocks[index], len(flops), inverters, inversion, flops[0], flops[-1]))

    scan_flops = [name for name, (kind, _) in netlist.cells.items() if SCAN_FLOP.match(kind)]
    missing = [name for name in scan_flops if name not in on_chain]
    twice = [name for name, indices in on_chain.items() if len(indices) > 1]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if twice:
        errors.append(f"{len(twice)} scan flops on two chains, such as {twice[0]}")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    with args.report.open("w") as report:
        report.write("chain\tclock\tlength\tinverters\tpolarity\tfirst\tlast\n")
        for index, clock, length, inverters, inversion, first, last in rows:
            polarity = "inverted" if inversion else "true"
            report.write(f"{index}\t{clock}\t{length}\t{inverters}\t{polarity}\t{first}\t{last}\n")
    print(f"{len(rows)} chains, {sum(row[2] for row in rows)} of {len(scan_flops)} scan flops")

    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        sys.exit(1)

    clock_numbers = {"core_clk": 0, "rclk_a": 1, "rclk_b": 2}
    count = len(rows)
    lengths = ", ".join(str(row[2]) for row in rows)
    inversions = ", ".join(f"1'b{row[4]}" for row in rows)
    chain_clock = ", ".join(str(clock_numbers[row[1]]) for row in rows)
    args.include.write_text(
        f"// Generated by scripts/scan_chains.py from {args.netlist}\n"
        f"localparam int CHAIN_COUNT = {count};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inversions}}};\n"
        f"// 0 core_clk, 1 rclk_a, 2 rclk_b\n"
        f"localparam int CHAIN_CLOCK [CHAIN_COUNT] = '{{{chain_clock}}};\n")


if __name__ == "__main__":
    main()
