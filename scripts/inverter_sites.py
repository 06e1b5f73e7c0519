#!/usr/bin/env python3
"""Where the inverters of a flat netlist sit: what drives each one (a flop, logic or
a port) and what it feeds, with the unit of the driving flop."""
import collections
import re
import sys

FLOPS = ("DFF", "SDF")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def read_netlist(path, top):
    text = open(path).read()
    body = re.search(r"^module " + re.escape(top) + r"\(.*?^endmodule", text, re.S | re.M).group(0)
    cells = []
    for match in re.finditer(r"^\s+(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.S | re.M):
        kind, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections))
        cells.append((kind, name, pins))
    ports = set()
    for names in re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        ports.update(name.strip() for name in names.split(","))
    return cells, ports


def is_output(kind, pin):
    return pin in OUTPUT_PINS or (kind.startswith("fake") and pin.startswith("rd_out"))


def unit(name):
    return name.replace("\\", "").split(".")[0]


def main():
    cells, ports = read_netlist(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else "chiffchaff")
    driver = {}
    loads = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if is_output(kind, pin):
                driver[net] = index
            else:
                loads[net].append((index, pin))

    sites = collections.Counter()
    flop_units = collections.Counter()
    for kind, name, pins in cells:
        if not kind.startswith("INV"):
            continue
        source = driver.get(pins["A"])
        if source is None:
            source_kind = "port"
        elif cells[source][0].startswith(FLOPS):
            source_kind = "flop"
        elif cells[source][0].startswith("fake"):
            source_kind = "macro"
        else:
            source_kind = "logic"
        sinks = set()
        for load, pin in loads.get(pins["Y"], []):
            load_kind = cells[load][0]
            if load_kind.startswith(FLOPS):
                sinks.add("flop " + pin)
            elif load_kind.startswith("fake"):
                sinks.add("macro")
            else:
                sinks.add("logic")
        if re.sub(r"\[\d+\]$", "", pins["Y"]) in ports:
            sinks.add("port")
        sink_kind = " + ".join(sorted(sinks)) or "nothing"
        sites[(source_kind, sink_kind)] += 1
        if source_kind == "flop":
            flop_units[(unit(cells[source][1]), sink_kind)] += 1

    print(f"{'inverters':>9}  from   to")
    for (source_kind, sink_kind), count in sites.most_common():
        print(f"{count:>9}  {source_kind:<6} {sink_kind}")
    print(f"{sum(sites.values()):>9}  in all")
    print()
    print(f"{'inverters':>9}  after a flop of   to")
    for (name, sink_kind), count in flop_units.most_common(25):
        print(f"{count:>9}  {name:<16} {sink_kind}")


if __name__ == "__main__":
    main()
