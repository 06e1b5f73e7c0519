#!/usr/bin/env python3
"""Registers and outputs whose logic differs between two synthesized netlists, and their new fan-in cones."""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import BUFFER, CLOCK_GATE, OUTPUT_PINS, Netlist, net_name  # noqa: E402

sys.setrecursionlimit(100000)

FLOP = re.compile(r"(DFF|SDFH)\w+_ASAP7_75t_\w+$")
MACRO = re.compile(r"fake\w+$")
TIE = re.compile(r"TIE(HI|LO)\w+_ASAP7_75t_\w+$")
DATA_PINS = ("D",)
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
SUPPORT_LIMIT = 20


def cell_functions(paths):
    """Output pin functions of every cell in the Liberty files, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell, body in re.findall(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            pins = {}
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                pins[pin] = compile(expression, f"{cell}.{pin}", "eval")
            functions[cell] = pins
    return functions


class Design(Netlist):
    """A flat netlist with the bit order of bus pins kept, and the value of every net under random patterns."""

    def __init__(self, path, functions):
        self.functions = functions
        self.bus_bits = {}
        self.macro_inputs = {}
        super().__init__(path)
        self.memo = {}
        self.supports = {}
        self.outputs = []
        for high, low, port in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", path.read_text(), re.M):
            if high:
                self.outputs.extend(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                self.outputs.append(port)

    def connection(self, name, kind, pin, nets):
        # A concatenation lists the most significant bit first
        if len(nets) > 1:
            for bit, net in enumerate(reversed(nets)):
                self.bus_bits[(name, pin, net)] = bit
        if MACRO.match(kind) and not (pin in OUTPUT_PINS or pin.endswith("_out")):
            for bit, net in enumerate(reversed(nets)):
                self.macro_inputs[(name, pin if len(nets) == 1 else f"{pin}[{bit}]")] = net

    def reference(self, net):
        """Where a cone leaf comes from, in names that both netlists share."""
        if re.match(r"^\d+'[bB]", net):
            return ("const", net[-1])
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        kind = self.cells[name][0]
        if FLOP.match(kind):
            return ("reg", name, pin)
        if MACRO.match(kind):
            bit = self.bus_bits.get((name, pin, net))
            return ("macro", name, pin if bit is None else f"{pin}[{bit}]")
        if TIE.match(kind):
            return ("const", "1" if kind.startswith("TIEHI") else "0")
        return None

    def value(self, net):
        """The net's value under PATTERNS random patterns at the leaves, which both netlists share."""
        return self.evaluate(net, lambda leaf: random.Random(":".join(leaf)).getrandbits(PATTERNS), MASK, self.memo)

    def evaluate(self, net, leaf_value, mask, memo):
        """The net's value for the leaf values that leaf_value gives, as a bit vector within mask."""
        net = self.alias.get(net, net)
        if net in memo:
            return memo[net]
        leaf = self.reference(net)
        if leaf is not None and leaf[0] == "const":
            result = mask if leaf[1] == "1" else 0
        elif leaf is not None:
            result = leaf_value(leaf)
        else:
            name, pin = self.driver[net]
            kind, pins = self.cells[name]
            inputs = {p: self.evaluate(n, leaf_value, mask, memo) for p, n in pins.items() if p not in OUTPUT_PINS}
            if CLOCK_GATE.match(kind):
                result = inputs.get("CLK", 0) & (inputs.get("ENA", 0) | inputs.get("SE", 0))
            else:
                function = self.functions.get(kind, {}).get(pin)
                if function is None:
                    raise ValueError(f"no function for {kind} pin {pin}")
                result = eval(function, {}, inputs) & mask
        memo[net] = result
        return result

    def support(self, net):
        """Leaves that the net depends on, or None past SUPPORT_LIMIT of them."""
        net = self.alias.get(net, net)
        if net in self.supports:
            return self.supports[net]
        leaf = self.reference(net)
        if leaf is not None:
            found = frozenset() if leaf[0] == "const" else frozenset([leaf])
        else:
            found = frozenset()
            name, _ = self.driver[net]
            for pin, input_net in self.cells[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                inner = self.support(input_net)
                found = None if inner is None else found | inner
                if found is None or len(found) > SUPPORT_LIMIT:
                    found = None
                    break
        self.supports[net] = found
        return found

    def registers(self):
        return {name: pins for name, (kind, pins) in self.cells.items() if FLOP.match(kind)}


def compare(base, new):
    """Registers, outputs and macro inputs whose logic differs under the same random patterns, and registers added or removed."""
    base_registers = base.registers()
    new_registers = new.registers()
    changed = []
    for name, pins in new_registers.items():
        if name not in base_registers:
            continue
        if any(base.value(base_registers[name][pin]) != new.value(pins[pin]) for pin in ("D", "CLK")):
            changed.append(name)
    added = sorted(set(new_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(new_registers))
    # The scan outputs are tied off in the RTL and driven by the chains in the layout
    outputs = [port for port in new.outputs if not port.startswith("scan_out")]
    changed_outputs = [port for port in outputs if base.value(port) != new.value(port)]
    changed_outputs += [f"{name}/{pin}" for (name, pin), net in sorted(new.macro_inputs.items())
                        if (name, pin) not in base.macro_inputs or base.value(base.macro_inputs[(name, pin)]) != new.value(net)]
    return sorted(changed), added, removed, changed_outputs


def existing_nets(base):
    """Nets of the layout by random value, the net nearest its logic gate first."""
    found = {}
    for net, (name, pin) in base.driver.items():
        kind = base.cells[name][0]
        if CLOCK_GATE.match(kind) or MACRO.match(kind) or TIE.match(kind) or FLOP.match(kind):
            continue
        value = base.value(net)
        if value not in found or BUFFER.match(base.cells[found[value][0]][0]):
            found[value] = (name, net)
    return {value: net for value, (name, net) in found.items()}


def same_function(new, new_net, base, base_net):
    """Whether two nets have the same function of the same leaves, by every assignment of them."""
    leaves = new.support(new_net)
    if leaves is None or leaves != base.support(base_net):
        return False
    order = sorted(leaves)
    size = 1 << len(order)
    mask = (1 << size) - 1
    # Leaf i takes the truth-table column that alternates every 2**i assignments
    columns = {}
    for index, leaf in enumerate(order):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        column = 0
        for start in range(0, size, 2 * block):
            column |= pattern << start
        columns[leaf] = column & mask
    return new.evaluate(new_net, columns.get, mask, {}) == base.evaluate(base_net, columns.get, mask, {})


class Patch:
    """The new netlist's cones, cut where the layout has a net of exactly the same function."""

    def __init__(self, new, base, prefix):
        self.new = new
        self.base = base
        self.existing = existing_nets(base)
        self.prefix = prefix
        self.cells = []
        self.reused = {}

    def reference(self, net):
        net = self.new.alias.get(net, net)
        leaf = self.new.reference(net)
        if leaf is not None:
            return leaf
        if net not in self.reused:
            candidate = self.existing.get(self.new.value(net))
            proved = candidate is not None and same_function(self.new, net, self.base, candidate)
            self.reused[net] = candidate if proved else None
        if self.reused[net] is not None:
            return ("net", self.reused[net])
        return ("new", self.prefix + net.lstrip("\\"))
    def copy(self, roots):
        seen = set()
        pending = list(roots)
        while pending:
            net = pending.pop()
            net = self.new.alias.get(net, net)
            if net in seen:
                continue
            seen.add(net)
            if self.reference(net)[0] != "new":
                continue
            name, _ = self.new.driver[net]
            kind, pins = self.new.cells[name]
            if CLOCK_GATE.match(kind):
                raise ValueError(f"cone reaches the clock gate {name}, which the ECO does not copy")
            if name not in self.cells:
                self.cells.append(name)
            pending.extend(input_net for pin, input_net in pins.items() if pin not in OUTPUT_PINS)


def tcl_list(words):
    return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="netlist of the layout")
    parser.add_argument("--new", type=Path, required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for the cells' functions")
    parser.add_argument("--prefix", default="eco_", help="prefix of the copied cells' and nets' names")
    parser.add_argument("--tcl", type=Path, required=True, help="the patch, as Tcl lists for the layout script")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    functions = cell_functions(args.liberty)
    base = Design(args.base, functions)
    new = Design(args.new, functions)
    changed, added, removed, changed_outputs = compare(base, new)
    if removed:
        sys.exit(f"registers removed by the change are not handled: {', '.join(removed[:5])}")
    if any("/" in output for output in changed_outputs):
        sys.exit(f"macro inputs changed by the change are not handled: {', '.join(changed_outputs[:5])}")

    patch = Patch(new, base, args.prefix)
    new_registers = new.registers()
    patch.copy([new_registers[name]["D"] for name in changed + added] + changed_outputs)

    lines = [f"# Generated by scripts/eco_cones.py from {args.base} and {args.new}"]
    lines.append("set eco_registers {")
    for name in changed + added:
        kind, pins = new.cells[name]
        status = "added" if name in added else "changed"
        data = tcl_list(patch.reference(pins["D"]))
        output = tcl_list(patch.reference(pins["QN"]))
        lines.append(f"    {{{tcl_list([name, kind, status])[1:-1]} {data} {output}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in patch.cells:
        kind, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections += [pin, tcl_list(patch.reference(net))]
        lines.append("    " + tcl_list([args.prefix + name.lstrip("\\"), kind, " ".join(connections)]))
    lines.append("}")
    lines.append("set eco_outputs {")
    for port in changed_outputs:
        lines.append(f"    {{{{{port}}} {tcl_list(patch.reference(port))}}}")
    lines.append("}")
    args.tcl.parent.mkdir(parents=True, exist_ok=True)
    args.tcl.write_text("\n".join(lines) + "\n")

    report = [
        f"registers changed  {len(changed)}",
        f"registers added    {len(added)}",
        f"outputs changed    {len(changed_outputs)}",
        f"cells copied       {len(patch.cells)}",
        f"nets reused        {sum(1 for net in patch.reused.values() if net)}",
    ]
    report += [f"changed {name}" for name in changed] + [f"added {name}" for name in added]
    report += [f"output {port}" for port in changed_outputs]
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report[:4]))


if __name__ == "__main__":
    main()
