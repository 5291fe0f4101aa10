#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Floorplan targets of a placed level
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mfg_rules import (ParseError, Result, Netlist, at_point, um,  # noqa: E402
                       load_layout, load_rules)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.02
ASPECT = 6.0
ASPECT_TOLERANCE = 0.03
CHANNEL_MAX_UM = 12.0
CORRIDOR_UM = 8.0
CENTRE_TOLERANCE_UM = 5.0
PIN_CHANNEL_UM = 5.0
EDGE_TOLERANCE_UM = 0.05
TOP_LAYER = {"partition": "M6", "top": "M7"}
SUPPLY_TOP_LAYER = {"partition": "M6", "top": "M9"}
PARTITIONS = [f"u_partition_{index}" for index in range(4)]
PARTITION_MASTER = "mde_partition"
PARTITION_ORIENT = {"u_partition_0": "FN", "u_partition_1": "FN",
                    "u_partition_2": "N", "u_partition_3": "N"}
REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")
NOT_COUNTED = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
SCAN_FLOP = re.compile(r"^SDF")
TIE_CELL = re.compile(r"^TIE")
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = ("D", "SI", "SE", "CLK")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
# Flops with an asynchronous clear have no scan twin. Only the top's pin
# reset synchronizer may hold them (Specification, section 8.1).
CLEARED_FLOP = re.compile(r"^DFFASRHQN")
CLEARED_FLOP_OWNER = {"partition": None, "top": "u_host_pin_reset_sync."}
CLEARED_FLOP_COUNT = {"partition": 0, "top": 2}

# First match wins. Partition edges are in its own coordinates.
PARTITION_EDGES = [
    (r"^cand_", "south"),
    (r"^(spine_in|ctrl_in|recon_out|msg_own|msg_fwd)_", "west"),
    (r"^(spine_out|ctrl_out|recon_in|msg_in)_", "east"),
    (r"^(clk|reset_n|scan_en|scan_in|scan_out)$", "north"),
]
TOP_EDGES = [
    (r"^src_", "south"),
    (r"^cand[0-3]_", "south"),
    (r"^(recon|dec)_", "north"),
    (r"^(reg_|scan_|clk_reg$|rst_reg_n$)", "west"),
    (r"^(clk|rst_n)$", "north"),
]
SCAN_CHAINS = {"partition": 4, "top": 20}


def base_name(name):
    return name.split("[")[0]


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

MAKE_SETTING = re.compile(r"^\s*(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|=)\s*(.*?)\s*$")
TCL_SETTING = re.compile(r"^\s*set\s+(?:::env\()?([A-Za-z_]\w*)\)?\s+(.*?)\s*$")


def read_settings(paths, unparsed=None):
    settings = {}
    for path in paths:
        with open(path) as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                line = line.split("#", 1)[0]
                match = TCL_SETTING.match(line)
                if match:
                    name, value = match.groups()
                    # A braced value runs on until its braces balance
                    while value.count("{") > value.count("}"):
                        extra = next(lines, None)
                        if extra is None:
                            raise ParseError(f"{path}:{number}: braces of {name} never close")
                        value += "\n" + extra[1].split("#", 1)[0].rstrip()
                    if "\n" in value:
                        settings[name] = value.strip()[1:-1]
                    else:
                        settings[name] = value.strip("{}\"' ")
                    continue
                match = MAKE_SETTING.match(line)
                if match and not (match.group(2) == "?=" and match.group(1) in settings):
                    settings[match.group(1)] = match.group(3).strip("{}\"' ")
                elif not match and line.strip() and unparsed is not None:
                    unparsed.append(f"{path}:{number}: {line.strip()}")
    return settings


# The flow's own names first, then the ORFS ones
def setting_top_layer(settings):
    if "signal_layers" in settings:
        return settings["signal_layers"].split("-")[-1]
    return settings.get("MAX_ROUTING_LAYER")


def setting_halo(settings):
    value = settings.get("macro_halo") or settings.get("MACRO_PLACE_HALO")
    if not value:
        return None
    numbers = [float(v) for v in value.split()]
    return numbers[0], numbers[-1]


def setting_clock_layers(settings):
    value = settings.get("clock_layers")
    return value.split("-") if value else None


# ----------------------------------------------------------------------------
# Boxes, edges and instances
# ----------------------------------------------------------------------------

def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def pin_box(pin):
    return (min(s.x1 for s in pin.shapes), min(s.y1 for s in pin.shapes),
            max(s.x2 for s in pin.shapes), max(s.y2 for s in pin.shapes))


def pin_edge(box, die, tolerance):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
    edge, distance = min(distances.items(), key=lambda item: item[1])
    return edge if distance <= tolerance else None


def stated_edge(name, table):
    for pattern, edge in table:
        if re.search(pattern, base_name(name)) or re.search(pattern, name):
            return edge
    return None


def core_box(design):
    library = design.library
    boxes = []
    for row in design.rows:
        width, height = library.sites.get(row.site, (0, 0))
        boxes.append((row.x, row.y,
                      row.x + max(1, row.count_x) * (row.step_x or width),
                      row.y + max(1, row.count_y) * (row.step_y or height)))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def instances(design, blocks):
    for component in design.components.values():
        macro = design.library.macros[component.master]
        if macro.is_block == blocks and component.placed:
            yield component, macro, design.instance_box(component)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(design):
    result = Result("F-util", f"utilization {UTILIZATION:.0%} +-{UTILIZATION_TOLERANCE:.0%}")
    core = core_box(design)
    if core is None:
        result.unjudged.append("the DEF has no rows")
        return result
    # Unplaced cells and macros count by their size, as at the floorplan
    cells = 0
    macros = 0
    for component in design.components.values():
        macro = design.library.macros[component.master]
        if macro.is_block:
            macros += (overlap_area(design.instance_box(component), core) if component.placed
                       else macro.width * macro.height)
        elif not macro.kind.startswith(NOT_COUNTED):
            cells += macro.width * macro.height
    free = (core[2] - core[0]) * (core[3] - core[1]) - macros
    if free <= 0:
        result.unjudged.append("the macros cover the core")
        return result
    value = cells / free
    result.notes.append(f"{value:.2%} = {cells / design.dbu ** 2:.1f} um2 of cells over "
                        f"{free / design.dbu ** 2:.1f} um2 of core less macros")
    if abs(value - UTILIZATION) > UTILIZATION_TOLERANCE + 1e-9:
        result.breach(f"utilization {value:.2%} outside {UTILIZATION - UTILIZATION_TOLERANCE:.0%}"
                      f" to {UTILIZATION + UTILIZATION_TOLERANCE:.0%}")
    return result


def check_pins(design, level, spans):
    result = Result("F-pins", "ports on their stated edges")
    die = design.die
    dbu = design.dbu
    tolerance = int(EDGE_TOLERANCE_UM * dbu)
    table = PARTITION_EDGES if level == "partition" else TOP_EDGES
    checked = 0
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        checked += 1
        wanted = stated_edge(pin.name, table)
        if wanted is None:
            result.breach(f"{pin.name} has no stated edge")
            continue
        if not pin.shapes:
            result.breach(f"{pin.name} is not placed")
            continue
        box = pin_box(pin)
        edge = pin_edge(box, die, tolerance)
        if edge != wanted:
            result.breach(f"{at_point(box[0], box[1], dbu)} {pin.name} on the {edge or 'inside'} "
                          f"edge, stated {wanted}")
            continue
        if level == "top":
            centre = (box[0] + box[2]) // 2
            name = base_name(pin.name)
            if name in ("clk", "rst_n"):
                middle = (die[0] + die[2]) // 2
                if abs(centre - middle) > CENTRE_TOLERANCE_UM * dbu:
                    result.breach(f"{at_point(box[0], box[1], dbu)} {pin.name} is "
                                  f"{um(abs(centre - middle), dbu)} um from the north edge centre")
                continue
            span_name = None
            match = re.match(r"^cand([0-3])_", name)
            if match:
                span_name = f"u_partition_{match.group(1)}"
            elif name.startswith("src_"):
                span_name = "top region"
            if span_name:
                span = spans.get(span_name)
                if span is None:
                    result.unjudged.append(f"{span_name} is not placed, so the span of {pin.name} "
                                           f"is unknown")
                elif not (span[0] <= box[0] and box[2] <= span[1]):
                    result.breach(f"{at_point(box[0], box[1], dbu)} {pin.name} outside {span_name} "
                                  f"({um(span[0], dbu)} to {um(span[1], dbu)} um)")
    result.notes.append(f"{checked} signal ports")
    if not checked:
        result.unjudged.append("the DEF has no signal ports")
    return result


def check_macros(design, level):
    result = Result("F-macros", f"macro pins face a {PIN_CHANNEL_UM:g} um channel")
    dbu = design.dbu
    core = core_box(design) or design.die
    blocks = list(instances(design, blocks=True))
    sram = [(c, m, b) for c, m, b in blocks if m.name != PARTITION_MASTER]
    reach = int(PIN_CHANNEL_UM * dbu)
    for component, macro, box in sram:
        if overlap_area(box, core) != (box[2] - box[0]) * (box[3] - box[1]):
            result.breach(f"{at_point(box[0], box[1], dbu)} {component.name} is not inside the core")
        shapes = []
        for pin in macro.signal_pins:
            shapes.extend(design.instance_shapes(component, pin_name=pin.name))
        if not shapes:
            continue
        pins = (min(s.x1 for s in shapes), min(s.y1 for s in shapes),
                max(s.x2 for s in shapes), max(s.y2 for s in shapes))
        side = pin_edge(pins, box, int(EDGE_TOLERANCE_UM * dbu))
        strip = {"west": (box[0] - reach, pins[1], box[0], pins[3]),
                 "east": (box[2], pins[1], box[2] + reach, pins[3]),
                 "south": (pins[0], box[1] - reach, pins[2], box[1]),
                 "north": (pins[0], box[3], pins[2], box[3] + reach)}.get(side)
        if strip is None:
            result.unjudged.append(f"{component.name}: pins are not on one edge")
            continue
        if overlap_area(strip, core) != (strip[2] - strip[0]) * (strip[3] - strip[1]):
            result.breach(f"{at_point(box[0], box[1], dbu)} {component.name} ({component.orient}) "
                          f"pins face the {side} core edge")
        for other, _, other_box in blocks:
            if other is not component and overlap_area(strip, other_box):
                result.breach(f"{at_point(box[0], box[1], dbu)} {component.name} pins face "
                              f"{other.name} closer than {PIN_CHANNEL_UM:g} um")
    for index, (first, _, first_box) in enumerate(blocks):
        for second, _, second_box in blocks[index + 1:]:
            if overlap_area(first_box, second_box):
                result.breach(f"{at_point(first_box[0], first_box[1], dbu)} {first.name} "
                              f"overlaps {second.name}")
    result.notes.append(f"{len(sram)} memories")
    return result


def check_keepouts(design, level, settings, bands):
    result = Result("F-keepout", "halos, corridor and channels")
    dbu = design.dbu
    halo_setting = setting_halo(settings)
    blocks = list(instances(design, blocks=True))
    halos = []
    for component, macro, box in blocks:
        if component.halo:
            left, bottom, right, top = component.halo
        elif halo_setting:
            left = right = int(round(halo_setting[0] * dbu))
            bottom = top = int(round(halo_setting[1] * dbu))
        elif macro.name != PARTITION_MASTER:
            result.unjudged.append(f"no halo for {component.name}: neither a DEF HALO nor "
                                   f"macro_halo or MACRO_PLACE_HALO in the settings")
            continue
        else:
            left = bottom = right = top = 0
        halos.append((component, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    cells = 0
    for component, macro, box in instances(design, blocks=False):
        if macro.is_physical_only:
            continue
        cells += 1
        for block, area in halos:
            if overlap_area(box, area):
                result.breach(f"{at_point(box[0], box[1], dbu)} {component.name} inside the "
                              f"keep-out of {block.name}")
        for name, band in bands:
            if overlap_area(box, band) and not REPEATERS.search(macro.name):
                result.breach(f"{at_point(box[0], box[1], dbu)} {component.name} ({macro.name}) "
                              f"in the {name}, which holds repeaters and clock buffers only")
    result.notes.append(f"{len(halos)} macro keep-outs, {len(bands)} corridor and channel bands, "
                        f"{cells} cells")
    return result


def check_layers(design, level, settings, rules):
    limit = TOP_LAYER[level]
    result = Result("F-layers", f"signals up to {limit}")
    library = design.library
    dbu = design.dbu
    top = library.metal_index(limit)
    supply_top = library.metal_index(SUPPLY_TOP_LAYER[level])
    setting = setting_top_layer(settings)
    if setting is None:
        result.unjudged.append("neither signal_layers nor MAX_ROUTING_LAYER is in the settings")
    elif library.metal_index(setting) is None or library.metal_index(setting) > top:
        result.breach(f"signal layers up to {setting}, above {limit}")
    clock = setting_clock_layers(settings)
    wanted = rules["clock_layers"][level]
    if clock is None:
        result.notes.append(f"no clock_layers setting; R2 wants {'-'.join(wanted)} on the trunk")
    elif clock != wanted:
        result.breach(f"clock_layers {'-'.join(clock)}, R2 wants {'-'.join(wanted)} "
                      f"above the leaf buffers")
    for pin in design.pins.values():
        highest = supply_top if pin.use in ("POWER", "GROUND") else top
        for shape in pin.shapes:
            index = library.metal_index(shape.layer)
            if index is not None and index > highest:
                result.breach(f"{at_point(shape.x1, shape.y1, dbu)} port {pin.name} on {shape.layer}")
    for nets, highest, kind in ((design.nets, top, "net"),
                                (design.special_nets, supply_top, "special net")):
        for net in nets.values():
            for shape in net.shapes:
                index = library.metal_index(shape.layer)
                if index is not None and index > highest:
                    result.breach(f"{at_point(shape.x1, shape.y1, dbu)} {kind} {net.name} "
                                  f"on {shape.layer}")
    return result


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class ScanTracer:
    def __init__(self, design, rules):
        self.design = design
        self.netlist = Netlist(design, rules)
        self.drivers = {}
        for net in design.nets.values():
            for owner, pin in net.connections:
                if self.netlist.direction(owner, pin) == "OUTPUT":
                    self.drivers[net.name] = (owner, pin)

    def master(self, owner):
        return self.design.components[owner].master

    def clock_root(self, net_name, depth=0):
        driver = self.drivers.get(net_name)
        if driver is None or depth > 64:
            return None
        owner, pin = driver
        if owner == "PIN":
            return pin
        if not self.netlist.is_tree_cell(owner):
            return None
        macro = self.netlist.macro(owner)
        inputs = [name for name, lef_pin in macro.pins.items()
                  if lef_pin.direction == "INPUT" and (owner, name) in self.netlist.pin_net]
        entry = "CLK" if "CLK" in inputs else (inputs[0] if inputs else None)
        if entry is None:
            return None
        return self.clock_root(self.netlist.pin_net[(owner, entry)], depth + 1)

    def domain(self, owner, clock_pin):
        net = self.netlist.pin_net.get((owner, clock_pin))
        return self.clock_root(net) if net else None

    def next_steps(self, net_name, seen):
        """Scan inputs reached from a net, through repeaters."""
        found = []
        queue = [net_name]
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            for owner, pin in self.design.nets[name].connections:
                if owner == "PIN":
                    if base_name(pin) == "scan_out":
                        found.append((owner, pin))
                    continue
                master = self.master(owner)
                if pin == "SI" and SCAN_FLOP.search(master):
                    found.append((owner, pin))
                elif base_name(pin) == "scan_in" and self.netlist.is_hier_block(owner):
                    found.append((owner, pin))
                elif REPEATERS.search(master) and self.netlist.direction(owner, pin) == "INPUT":
                    queue.extend(self.netlist.pin_net[(owner, out)] for out in self.netlist.outputs(owner))
        return found

    def trace(self, port):
        """Elements of the chain from one scan_in port: (kind, name, domain)."""
        net = self.netlist.pin_net.get(("PIN", port))
        chain = []
        seen = set()
        while net:
            steps = self.next_steps(net, seen)
            if len(steps) != 1:
                return chain, None if not steps else f"forks to {len(steps)} scan inputs"
            owner, pin = steps[0]
            if owner == "PIN":
                return chain, pin
            if pin == "SI":
                chain.append(("flop", owner, self.domain(owner, "CLK")))
                outputs = self.netlist.outputs(owner)
                net = self.netlist.pin_net[(owner, outputs[0])] if outputs else None
            else:
                chain.append(("block", owner, self.domain(owner, "clk")))
                out_pin = pin.replace("scan_in", "scan_out")
                net = self.netlist.pin_net.get((owner, out_pin))
        return chain, None

    def tied_spare(self, component):
        """A spare flop with its inputs on tie cells and QN open."""
        pin_net = self.netlist.pin_net
        for pin in SPARE_TIED_PINS:
            driver = self.drivers.get(pin_net.get((component.name, pin)))
            if driver is None or driver[0] == "PIN" or not TIE_CELL.search(self.master(driver[0])):
                return False
        net = pin_net.get((component.name, "QN"))
        return net is None or len(self.design.nets[net].connections) == 1


def check_scan(design, level, rules):
    expected = SCAN_CHAINS[level]
    result = Result("F-scan", f"{expected} scan chains")
    tracer = ScanTracer(design, rules)
    ports = sorted((p for p in design.pins if base_name(p) == "scan_in"),
                   key=lambda name: int(re.sub(r"\D", "", name) or 0))
    scan_flops = [c for c in design.components.values() if SCAN_FLOP.search(c.master)]
    plain_flops = [c for c in design.components.values() if PLAIN_FLOP.search(c.master)]
    cleared_flops = [c for c in plain_flops if CLEARED_FLOP.search(c.master)]
    plain_flops = [c for c in plain_flops if not CLEARED_FLOP.search(c.master)]
    chains = []
    for port in ports:
        chain, end = tracer.trace(port)
        if chain:
            chains.append((port, chain, end))
    if not chains:
        result.unjudged.append(f"no scan chain is stitched yet ({len(ports)} scan_in ports, "
                               f"{len(scan_flops)} scan flops); this counts as a failure, not a pass")
        return result

    if len(ports) != expected:
        result.breach(f"{len(ports)} scan_in ports, {expected} stated")
    if len(chains) != expected:
        result.breach(f"{len(chains)} chains stitched, {expected} stated")
    on_chain = set()
    per_partition = {}
    top_domains = []
    for port, chain, end in chains:
        if end is None or not end.startswith("scan_out"):
            result.breach(f"chain from {port} does not reach a scan_out port ({end or 'open'})")
        domains = {domain for _, _, domain in chain}
        if len(domains) > 1:
            result.breach(f"chain from {port} mixes clock domains {sorted(map(str, domains))}")
        on_chain.update(name for kind, name, _ in chain if kind == "flop")
        blocks = [name for kind, name, _ in chain if kind == "block"]
        if level == "top":
            if blocks and (len(blocks) > 1 or len(chain) > 1):
                result.breach(f"chain from {port} runs through {', '.join(blocks)} and other elements")
            elif blocks:
                per_partition[blocks[0]] = per_partition.get(blocks[0], 0) + 1
            else:
                top_domains.append(next(iter(domains)) if domains else None)
    if level == "top":
        for name in PARTITIONS:
            if per_partition.get(name, 0) != 4:
                result.breach(f"{name} carries {per_partition.get(name, 0)} chains, 4 stated")
        if sorted(map(str, top_domains)) != ["clk", "clk", "clk", "clk_reg"]:
            result.breach(f"top chains by domain {sorted(map(str, top_domains))}, "
                          f"stated three clk and one clk_reg")
    off_chain = [c for c in scan_flops if c.name not in on_chain]
    spares = {c.name for c in off_chain if c.name.startswith(SPARE_PREFIX) and tracer.tied_spare(c)}
    missing = [c.name for c in off_chain if c.name not in spares]
    if missing:
        result.breach(f"{len(missing)} scan flops on no chain, e.g. {missing[0]}")
    if plain_flops:
        result.breach(f"{len(plain_flops)} flops without scan, e.g. {plain_flops[0].name}")
    owner = CLEARED_FLOP_OWNER[level]
    stray = [c.name for c in cleared_flops if not (owner and c.name.replace("\\", "").startswith(owner))]
    if stray:
        result.breach(f"{len(stray)} flops with an asynchronous clear outside the pin reset "
                      f"synchronizer, e.g. {stray[0]}")
    if len(cleared_flops) > CLEARED_FLOP_COUNT[level]:
        result.breach(f"{len(cleared_flops)} flops with an asynchronous clear, "
                      f"{CLEARED_FLOP_COUNT[level]} stated")
    if cleared_flops:
        result.notes.append(f"{len(cleared_flops)} flops with an asynchronous clear off the chains")
    result.notes.append(f"{len(chains)} chains, {len(on_chain)} flops on them")
    if spares:
        result.notes.append(f"{len(spares)} spare flops off the chains, their D, SI, SE and "
                            f"CLK tied and QN open")
    return result


# ----------------------------------------------------------------------------
# Top outline
# ----------------------------------------------------------------------------

def check_outline(design):
    result = Result("F-outline", f"{ASPECT:g}:1 outline, east-west")
    die = design.die
    dbu = design.dbu
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    result.notes.append(f"{um(width, dbu)} x {um(height, dbu)} um, {ratio:.3f}:1")
    if abs(ratio / ASPECT - 1) > ASPECT_TOLERANCE:
        result.breach(f"aspect {ratio:.3f}:1 outside {ASPECT:g}:1 +-{ASPECT_TOLERANCE:.0%}")
    return result


def check_partitions(design):
    result = Result("F-partitions", "order, mirror, channels, corridor")
    die = design.die
    dbu = design.dbu
    boxes = {}
    for name in PARTITIONS:
        component = design.components.get(name)
        if component is None or not component.placed:
            result.breach(f"{name} is missing or not placed")
            continue
        if component.master != PARTITION_MASTER:
            result.breach(f"{name} is a {component.master}")
        if component.orient != PARTITION_ORIENT[name]:
            result.breach(f"{name} orientation {component.orient}, stated {PARTITION_ORIENT[name]}")
        boxes[name] = design.instance_box(component)
    if len(boxes) != 4:
        return result, {}, []
    order = sorted(boxes, key=lambda name: boxes[name][0])
    if order != PARTITIONS:
        result.breach(f"partitions west to east are {', '.join(order)}")
    bands = []
    for west, east in ((0, 1), (2, 3)):
        first, second = boxes[PARTITIONS[west]], boxes[PARTITIONS[east]]
        gap = second[0] - first[2]
        result.notes.append(f"channel {west}-{east} {um(gap, dbu)} um")
        if gap < 0 or gap > CHANNEL_MAX_UM * dbu:
            result.breach(f"channel between partitions {west} and {east} is {um(gap, dbu)} um, "
                          f"at most {CHANNEL_MAX_UM:g} um")
        bands.append((f"channel {west}-{east}", (first[2], max(first[1], second[1]),
                                                 second[0], min(first[3], second[3]))))
    ceiling = max(box[3] for box in boxes.values())
    corridor = die[3] - ceiling
    result.notes.append(f"north corridor {um(corridor, dbu)} um")
    if corridor < CORRIDOR_UM * dbu:
        result.breach(f"north corridor {um(corridor, dbu)} um, at least {CORRIDOR_UM:g} um stated")
    bands.append(("north corridor", (die[0], ceiling, die[2], die[3])))
    spans = {name: (box[0], box[2]) for name, box in boxes.items()}
    spans["top region"] = (boxes["u_partition_1"][2], boxes["u_partition_2"][0])
    return result, spans, bands


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Floorplan targets of a placed level")
    parser.add_argument("--level", required=True, choices=("partition", "top"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="block abstracts")
    parser.add_argument("--settings", action="append", default=[],
                        help="flow settings, make or Tcl assignments")
    parser.add_argument("--floorplan-def", help="floorplan-stage DEF for the utilization, default --def")
    parser.add_argument("--rules", help="rules.json from mfg_rules.py derive")
    parser.add_argument("--platform")
    arguments = parser.parse_args(argv)

    try:
        rules = load_rules(arguments.rules)
        design, _ = load_layout(arguments.def_file, arguments.lef, arguments.platform)
        settings = read_settings(arguments.settings)
        early = design
        if arguments.floorplan_def:
            early, _ = load_layout(arguments.floorplan_def, arguments.lef, arguments.platform)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"floorplan: cannot judge: {error}")
        return 2
    if design.die is None:
        print("floorplan: cannot judge: the DEF has no DIEAREA")
        return 2
    print(f"floorplan: {arguments.level} {design.name} from {arguments.def_file}")

    results = []
    spans, bands = {}, []
    if arguments.level == "partition":
        results.append(check_utilization(early))
    else:
        results.append(check_outline(design))
        partitions, spans, bands = check_partitions(design)
        results.append(partitions)
    results.append(check_pins(design, arguments.level, spans))
    results.append(check_macros(design, arguments.level))
    results.append(check_keepouts(design, arguments.level, settings, bands))
    results.append(check_layers(design, arguments.level, settings, rules))
    results.append(check_scan(design, arguments.level, rules))

    for result in results:
        result.report()
    failed = [r.rule for r in results if r.status() == "FAIL"]
    unjudged = [r.rule for r in results if r.status() == "NOT JUDGED"]
    if failed:
        print(f"floorplan: FAIL in {', '.join(failed)}")
        return 1
    if unjudged:
        print(f"floorplan: NOT JUDGED, {', '.join(unjudged)} could not be judged")
        return 2
    print("floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
