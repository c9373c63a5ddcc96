#!/usr/bin/env python3
"""The metal stepping's synthesized netlist: the base's, with the fan-in cone of every
register that the stepping changes or adds taken from the new RTL's synthesis."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
STOP_TYPES = re.compile(r"^(DFF|SDF|ICG|fakeram|fakeregfile)")
REGISTER_TYPES = re.compile(r"^(DFF|SDF)")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        start = text.index("module ")
        end = text.rindex("endmodule")
        body = text[start:end]
        header_end = body.index(";") + 1
        self.header = body[:header_end]
        self.declarations = []
        self.cells = {}
        self.order = []
        self.inputs = set()
        self.outputs = set()
        for statement in body[header_end:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declarations.append(statement + " ;")
                for name, width in self.declared(statement):
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in width]
                    if keyword == "input":
                        self.inputs.update(bits)
                    elif keyword == "output":
                        self.outputs.update(bits)
                continue
            if keyword == "assign":
                sys.exit(f"hybrid_netlist: {path} has an assign, which this script does not take")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                sys.exit(f"hybrid_netlist: cannot read the statement '{statement[:80]}' of {path}")
            cell_type, name, pins = match.groups()
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins, re.S):
                connections[pin] = self.bits(value)
            self.cells[name] = (cell_type, connections)
            self.order.append(name)
        self.drivers = {}
        self.loads = {}
        for name, (cell_type, connections) in self.cells.items():
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    if pin in OUTPUT_PINS:
                        self.drivers[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))

    @staticmethod
    def declared(statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        width = None
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            width = range(min(high, low), max(high, low) + 1)
        for name in match.group(4).split(","):
            yield name.strip(), width

    @staticmethod
    def bits(value):
        value = value.strip()
        if not value:
            return []
        if value.startswith("{"):
            parts = [part.strip() for part in value[1:-1].split(",")]
            return [Netlist.one_bit(part) for part in parts]
        return [Netlist.one_bit(value)]

    @staticmethod
    def one_bit(value):
        value = value.strip()
        if re.match(r"^\d+'[bh][01xz]+$", value):
            return None if value.endswith("x") else value
        return value


def cone(netlist, net):
    """Combinational cells behind a net, and the nets where the cone stops"""
    cells = []
    boundary = set()
    seen = set()
    pending = [net]
    while pending:
        bit = pending.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        if re.match(r"^\d+'", bit) or bit in netlist.inputs:
            boundary.add(bit)
            continue
        if bit not in netlist.drivers:
            sys.exit(f"hybrid_netlist: no driver for {bit} in the new netlist")
        name, pin, index = netlist.drivers[bit]
        cell_type, connections = netlist.cells[name]
        if STOP_TYPES.match(cell_type):
            boundary.add(bit)
            continue
        if name not in cells:
            cells.append(name)
        for input_pin, bits in connections.items():
            if input_pin not in OUTPUT_PINS:
                pending.extend(bits)
    return cells, boundary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("output")
    parser.add_argument("--changed", action="append", default=[],
                        help="regular expression for registers whose next state the new RTL changes")
    arguments = parser.parse_args()
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)

    # Registers by their RTL name: Yosys appends the kind that it inferred ($_DFF_P_,
    # $_SDFF_PP0_), which a change of the logic in front can alter
    def register_key(name):
        return re.sub(r"\$_\w+_$", "", name)

    registers_old = {register_key(name): name for name, (kind, _) in old.cells.items() if REGISTER_TYPES.match(kind)}
    registers_new = {register_key(name): name for name, (kind, _) in new.cells.items() if REGISTER_TYPES.match(kind)}
    added = sorted(registers_new[key] for key in set(registers_new) - set(registers_old))
    removed = sorted(set(registers_old) - set(registers_new))
    if removed:
        sys.exit(f"hybrid_netlist: the new netlist lacks {len(removed)} registers of the old one: {removed[:5]}")
    changed = sorted(key for key in set(registers_new) & set(registers_old)
                     if any(re.search(pattern, key) for pattern in arguments.changed))
    for pattern in arguments.changed:
        if not any(re.search(pattern, key) for key in changed):
            sys.exit(f"hybrid_netlist: no register matches {pattern}")

    # Cones of the changed and added registers' data inputs in the new netlist
    copied = []
    boundary = set()
    for name in [registers_new[key] for key in changed] + added:
        cells, stops = cone(new, new.cells[name][1]["D"][0])
        copied.extend(cell for cell in cells if cell not in copied)
        boundary |= stops

    # A boundary net of the new netlist is the same signal in the old one where the
    # same cell drives it from the same pin, or the same port
    def old_net(bit):
        if bit in new.inputs or re.match(r"^\d+'", bit):
            return bit
        name, pin, index = new.drivers[bit]
        if name in added:
            return f"metal_synth_{bit.lstrip(chr(92))}"
        if REGISTER_TYPES.match(new.cells[name][0]):
            name = registers_old[register_key(name)]
        if name not in old.cells:
            sys.exit(f"hybrid_netlist: {name}, which drives {bit}, is not in the old netlist")
        return old.cells[name][1][pin][index]

    mapping = {}
    for bit in boundary:
        mapping[bit] = old_net(bit)

    def renamed(bit):
        if bit is None:
            return None
        if bit in mapping:
            return mapping[bit]
        name = "metal_synth_" + bit.lstrip("\\")
        mapping[bit] = name
        return name

    new_wires = set()
    cells = dict(old.cells)
    order = list(old.order)
    for name in copied + added:
        cell_type, connections = new.cells[name]
        copy = {}
        for pin, bits in connections.items():
            if pin == "CLK" and name in added:
                copy[pin] = [old_net(bit) for bit in bits]
                continue
            copy[pin] = [renamed(bit) for bit in bits]
        copy_name = name if name in added else "\\metal_synth_" + name.lstrip("\\") + " "
        cells[copy_name] = (cell_type, copy)
        order.append(copy_name)
        for bits in copy.values():
            new_wires.update(bit for bit in bits if bit and bit.startswith("metal_synth_"))
    for key in changed:
        name = registers_old[key]
        cell_type, connections = old.cells[name]
        connections = dict(connections)
        connections["D"] = [renamed(new.cells[registers_new[key]][1]["D"][0])]
        cells[name] = (cell_type, connections)

    # Sweep the old logic that now drives nothing
    swept = 0
    while True:
        loads = {}
        for name, (cell_type, connections) in cells.items():
            for pin, bits in connections.items():
                if pin not in OUTPUT_PINS:
                    for bit in bits:
                        loads[bit] = loads.get(bit, 0) + 1
        dead = [name for name, (cell_type, connections) in cells.items()
                if not STOP_TYPES.match(cell_type) and not cell_type.startswith("TIE")
                and all(bit is None or (loads.get(bit, 0) == 0 and bit not in old.outputs)
                        for pin, bits in connections.items() if pin in OUTPUT_PINS for bit in bits)]
        if not dead:
            break
        for name in dead:
            del cells[name]
        swept += len(dead)

    # An escaped name ends at white space
    def text(bit):
        if bit is None:
            return "1'bx"
        if bit.startswith("metal_synth_"):
            return "\\" + bit + " "
        if bit.startswith("\\"):
            return bit + " "
        return bit

    with open(arguments.output, "w") as handle:
        handle.write("// Generated by eco/metal/hybrid_netlist.py from the base's and the new RTL's synthesis\n")
        handle.write(old.header + "\n")
        for declaration in old.declarations:
            handle.write("  " + declaration + "\n")
        for wire in sorted(new_wires):
            handle.write(f"  wire \\{wire} ;\n")
        for name in order:
            if name not in cells:
                continue
            cell_type, connections = cells[name]
            pins = []
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins.append(f".{pin}({text(bits[0])})")
                else:
                    pins.append(f".{pin}({{ {' , '.join(text(bit) for bit in bits)} }})")
            handle.write(f"  {cell_type} {name} (\n    " + ",\n    ".join(pins) + "\n  );\n")
        handle.write("endmodule\n")
    print(f"hybrid_netlist: {len(changed)} changed and {len(added)} added registers, {len(copied)} cells of their "
          f"cones taken from the new netlist, {swept} cells of the old one swept")


if __name__ == "__main__":
    main()
