#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py    Patched netlist with the routed level's scan
# ============================================================================

"""The patched netlist as the routed level holds its flops.

A flop that the routed level has keeps its scan cell, size and flavour
there, and its scan input comes from the same register, port or block pin
as in the routed chains. New flops get a scan cell with the scan input held
low until the ECO stitches them.
"""

import argparse
import collections
import re

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[{}(),.;]|\S")
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Pin directions of every master in the LEF files."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def unescape(name):
    """The database's name: an escaped identifier keeps its brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    """One flat module: ports and instances, with every pin bit's net."""

    def __init__(self, path, lef):
        self.lef = lef
        self.ports = {}
        self.buses = {}
        self.insts = {}
        self.masters = {}
        self.parse(open(path).read())
        self.index()

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expression_bits(self, tokens):
        """Bits of a connection, most significant first."""
        out = []
        for token in tokens:
            if token in "{},":
                continue
            match = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)$", token)
            if match:
                width = int(match.group(1))
                value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
                out += [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
                continue
            name = unescape(token)
            match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
            if match:
                base, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
                step = -1 if msb >= lsb else 1
                out += [f"{base}[{i}]" for i in range(msb, lsb + step, step)]
            else:
                out += self.bits(name)
        return out

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            tokens = [t for t in TOKEN.findall(statement + " ") if t.strip()]
            if not tokens or tokens[0] in ("module", "endmodule"):
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                rest = statement.split(head, 1)[1].strip()
                match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", rest, re.S)
                ranged = None
                if match:
                    ranged = (int(match.group(1)), int(match.group(2)))
                    rest = match.group(3)
                for name in rest.split(","):
                    name = unescape(name)
                    if not name:
                        continue
                    if ranged:
                        self.buses[name] = ranged
                    if head != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = head
                continue
            if head == "assign":
                raise SystemExit(f"eco_netlist: assign statements are not supported: {statement.strip()[:80]}")
            if len(tokens) < 3 or tokens[2] != "(":
                raise SystemExit(f"eco_netlist: unparsed statement: {statement.strip()[:80]}")
            master = tokens[0]
            name = unescape(tokens[1])
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] != ".":
                    position += 1
                    continue
                pin = tokens[position + 1]
                depth = 0
                expression = []
                position += 2
                while position < len(tokens):
                    token = tokens[position]
                    position += 1
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                pins[pin] = self.expression_bits(expression)
            self.masters[name] = master
            self.insts[name] = pins

    def direction(self, master, pin):
        table = self.lef.get(master)
        if table is None:
            raise SystemExit(f"eco_netlist: no LEF view of {master}")
        for key in (pin, f"{pin}[0]"):
            if key in table:
                return table[key]
        raise SystemExit(f"eco_netlist: {master} has no pin {pin}")

    def index(self):
        """Driver, loads and inputs of every net, by pin bit."""
        self.driver = {}
        self.pins = {}
        self.inputs = collections.defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
        for name, pins in self.insts.items():
            master = self.masters[name]
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                width = len(nets)
                for offset, net in enumerate(nets):
                    bit = pin if width == 1 and pin in self.lef[master] else f"{pin}[{width - 1 - offset}]"
                    self.pins[(name, bit)] = net
                    if direction != "OUTPUT":
                        self.inputs[name].append((bit, net))
                    elif not net.startswith("1'b"):
                        self.driver[net] = (name, bit)

    def is_boundary(self, name):
        master = self.masters[name]
        return bool(BOUNDARY.match(master)) or not re.search(r"_ASAP7_75t_(L|R|SL)$", master)

FLOP = re.compile(r"^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$")
REPEATER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")


def verilog_name(name):
    """An escaped identifier for a database name with escaped brackets."""
    if "\\[" in name or not re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name):
        return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "
    return name


def source(netlist, net):
    """The register output, port or block pin behind a net, and the inversions on the way."""
    inversions = 0
    for _ in range(64):
        if net.startswith("1'b"):
            return ("const", net), inversions
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net), inversions
        inst, bit = driver
        if inst == "port":
            return ("port", bit), inversions
        master = netlist.masters[inst]
        if REPEATER.match(master) or INVERTER.match(master):
            if INVERTER.match(master):
                inversions += 1
            net = netlist.inputs[inst][0][1]
            continue
        if master.startswith("TIELO"):
            return ("const", "1'b0"), inversions
        if master.startswith("TIEHI"):
            return ("const", "1'b1"), inversions
        return ("pin", inst, bit), inversions
    raise SystemExit(f"eco_netlist: no source found behind {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef_pins(args.lef)
    new = Netlist(args.new, lef)
    layout = Netlist(args.layout, lef)
    text = open(args.new).read()
    extra_cells = []
    extra_wires = []

    def new_net(origin):
        """The patched netlist's net for a source of the routed level."""
        kind = origin[0]
        if kind == "const":
            return origin[1]
        if kind == "port":
            return origin[1]
        if kind == "pin":
            _, inst, bit = origin
            if (inst, bit) not in new.pins:
                raise SystemExit(f"eco_netlist: {inst}/{bit} of the routed chains is not in the patched netlist")
            return new.pins[(inst, bit)]
        raise SystemExit(f"eco_netlist: unusable scan source {origin}")

    def with_parity(net, inversions, name):
        if inversions % 2 == 0:
            return net
        wire = f"eco_scan_inverse_{name}"
        extra_wires.append(wire)
        extra_cells.append(f"  INVx1_ASAP7_75t_R eco_scan_inverter_{name} (\n    .A({verilog_name(net)}),\n"
                           f"    .Y({wire})\n  );\n")
        return wire

    # Flops: scan cell and chain link of the routed level
    statement = re.compile(r"(DFFHQNx[0-9]_ASAP7_75t_(?:L|R|SL))(\s+)(\\\S+\s|\S+)(\s*\()(.*?)(\);)", re.S)
    kept = 0
    added = 0

    def rewrite(match):
        nonlocal kept, added
        master, space, raw_name, opening, pins, closing = match.groups()
        name = raw_name.strip()
        name = name[1:].replace("[", "\\[").replace("]", "\\]") if name.startswith("\\") else name
        if name in layout.insts:
            scan_master = layout.masters[name]
            origin, inversions = source(layout, layout.pins[(name, "SI")])
            scan_input = with_parity(new_net(origin), inversions, f"si_{kept}")
            kept += 1
        else:
            drive, flavour = FLOP.match(master).groups()
            scan_master = f"SDFHx{drive}_ASAP7_75t_{flavour}"
            scan_input = "1'b0"
            added += 1
        scan_text = scan_input if scan_input.startswith("1'b") else verilog_name(scan_input)
        pins = pins.rstrip() + f",\n    .SE({args.scan_enable}),\n    .SI({scan_text})\n  "
        return f"{scan_master}{space}{raw_name}{opening}{pins}{closing}"

    text = statement.sub(rewrite, text)

    # Scan outputs take the chain ends of the routed level
    for port, kind in sorted(layout.ports.items()):
        if kind != "output" or not port.startswith("scan_out"):
            continue
        routed = source(layout, port)
        patched = source(new, port)
        if routed == patched:
            continue
        driver = new.driver.get(port)
        if driver is None or driver[0] == "port" or not REPEATER.match(new.masters[driver[0]]):
            raise SystemExit(f"eco_netlist: {port} is not driven by a buffer in the patched netlist")
        origin, inversions = routed
        net = with_parity(new_net(origin), inversions, f"so_{port.strip(']').replace('[', '_')}")
        old_input = new.inputs[driver[0]][0][1]
        cell = re.compile(r"(\S+\s+" + re.escape(verilog_name(driver[0]).strip()) + r"\s*\((?:.*?))\.A\(" +
                          re.escape(verilog_name(old_input).strip()) + r"\s*\)", re.S)
        text, count = cell.subn(lambda m: m.group(1) + f".A({verilog_name(net)})", text, count=1)
        if count != 1:
            raise SystemExit(f"eco_netlist: could not reconnect the buffer of {port}")

    # Scan inputs of hardened blocks must already agree
    for (inst, bit), net in layout.pins.items():
        if not bit.startswith("scan_in") or not layout.masters[inst].startswith("mde_"):
            continue
        if source(layout, net) != source(new, new.pins[(inst, bit)]):
            raise SystemExit(f"eco_netlist: scan input {inst}/{bit} differs between the netlists")

    if extra_cells:
        wires = "".join(f"  wire {wire};\n" for wire in extra_wires)
        text = text.replace("endmodule", wires + "".join(extra_cells) + "endmodule", 1)
    with open(args.out, "w") as out:
        out.write(f"/* Generated by scripts/eco_netlist.py from {args.new} and {args.layout} */\n")
        out.write(text)
    print(f"eco_netlist: {kept} flops take their routed scan cell and link, {added} new flops")


if __name__ == "__main__":
    main()
