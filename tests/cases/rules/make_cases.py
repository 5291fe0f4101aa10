#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Small DEF and LEF cases for the layout checks
# ============================================================================

import os
import sys

OUT = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))

BUF = "BUFx2_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
AND = "AND2x2_ASAP7_75t_R"
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
CLEARED_FLOP = "DFFASRHQNx1_ASAP7_75t_R"
TAP = "TAPCELL_ASAP7_75t_R"
WIDTH = {BUF: 270, INV: 162, AND: 324, SCAN_FLOP: 1350, TAP: 108}
SITE = 54
ROW = 270

# Pin centres of the kit cells, from their LEF
BUF_A = (45, 135)
BUF_Y = (243, 135)
FLOP_CLK = (108, 135)

STACK_UP = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"]
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


# ----------------------------------------------------------------------------
# DEF writer
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, design, die, comment):
        self.design = design
        self.die = die
        self.comment = comment
        self.rows = []
        self.tracks = []
        self.components = []
        self.pins = []
        self.nets = []
        self.special = []

    def add_rows(self, x, y, sites, count):
        for index in range(count):
            orient = "N" if index % 2 == 0 else "FS"
            self.rows.append(f"ROW ROW_{index} asap7sc7p5t {x} {y + index * ROW} {orient} "
                             f"DO {sites} BY 1 STEP {SITE} 0 ;")

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")

    def pin(self, name, net, direction, layer, box, x, y, use="SIGNAL"):
        self.pins.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE {use}\n"
                         f"      + PORT\n"
                         f"        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n"
                         f"        + FIXED ( {x} {y} ) N ;")

    def net(self, name, connections, routing=None, use=None):
        text = f"    - {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in connections)
        if use:
            text += f" + USE {use}"
        if routing:
            text += "\n      + ROUTED " + "\n      NEW ".join(routing)
        self.nets.append(text + " ;")

    def text(self):
        x1, y1, x2, y2 = self.die
        lines = [f"# {self.comment}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
                 f"DESIGN {self.design} ;", "UNITS DISTANCE MICRONS 1000 ;",
                 f"DIEAREA ( {x1} {y1} ) ( {x2} {y2} ) ;"]
        lines += self.rows
        lines += self.tracks
        for title, items in (("COMPONENTS", self.components), ("PINS", self.pins),
                             ("SPECIALNETS", self.special), ("NETS", self.nets)):
            lines.append(f"{title} {len(items)} ;")
            lines += items
            lines.append(f"END {title}")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def stack(x, y, top):
    """Via stack from M1 to the given metal at one point."""
    steps = []
    for index in range(METALS.index(top)):
        steps.append(f"{METALS[index]} ( {x} {y} ) {STACK_UP[index]}")
    return steps


def on_site(x, start=540):
    return x - (x - start) % SITE


def write(name, text):
    with open(os.path.join(OUT, name), "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Rule cases: one clock tree, three padded flops
# ----------------------------------------------------------------------------

RULE_DIE = (0, 0, 10800, 3240)
ROOT = (1080, 2700)
LEAVES = [(1080, 540), (8640, 540)]


def rule_layout(level, comment, inverter_x=3024, trunk_low=None, extra_nets=(),
                extra_special=(), m7_start=16, routed=True, second_flop_x=3240):
    design = "rules_partition" if level == "partition" else "rules_top"
    layout = Layout(design, RULE_DIE, comment)
    layout.add_rows(540, 270, 180, 10)
    layout.tracks.append(f"TRACKS X {m7_start} DO 168 STEP 64 LAYER M7 ;")
    layout.tracks.append("TRACKS Y 16 DO 50 STEP 64 LAYER M7 ;")

    # Cells: padded flops keep one free site to every neighbour with pins
    layout.place("u_root", BUF, *ROOT)
    layout.place("u_leaf0", BUF, *LEAVES[0])
    layout.place("u_leaf1", BUF, *LEAVES[1])
    layout.place("u_flop0", SCAN_FLOP, 1620, 1080)
    layout.place("u_inv0", INV, inverter_x, 1080)
    layout.place("u_flop1", SCAN_FLOP, second_flop_x, 1080)
    layout.place("u_tap0", TAP, second_flop_x + 1350, 1080)
    layout.place("u_flop2", SCAN_FLOP, second_flop_x + 1512, 1080)

    low, high = ("M5", "M6") if level == "partition" else ("M6", "M7")
    root_a = (ROOT[0] + BUF_A[0], ROOT[1] + BUF_A[1])
    root_y = (ROOT[0] + BUF_Y[0], ROOT[1] + BUF_Y[1])
    leaf_a = [(x + BUF_A[0], y + BUF_A[1]) for x, y in LEAVES]
    leaf_y = [(x + BUF_Y[0], y + BUF_Y[1]) for x, y in LEAVES]
    trunk_y = 1890

    # Clock port on the north edge, on a free M7 track at the top
    port_x, port_y = 5200, 3000
    port_layer, port_via = ("M5", "VIA56") if level == "partition" else ("M7", "VIA67")
    layout.pin("clk", "clk", "INPUT", port_layer, (-16, -60, 16, 0), port_x, RULE_DIE[3])
    port_route = [f"{port_layer} ( {port_x} {RULE_DIE[3]} ) ( * {port_y} ) {port_via}",
                  f"M6 ( {port_x} {port_y} ) ( {root_a[0]} * ) VIA56",
                  f"M5 ( {root_a[0]} {port_y} ) ( * {root_a[1]} )"] + stack(*root_a, "M5")
    layout.net("clk", [("PIN", "clk"), ("u_root", "A")], port_route if routed else None)

    # Trunk: root buffer to the two leaf buffers
    if level == "partition":
        route = stack(*root_y, "M6") + [f"M6 ( {root_y[0]} {root_y[1]} ) ( {leaf_a[1][0] + 400} * ) VIA56",
                                        f"M5 ( {leaf_a[1][0] + 400} {root_y[1]} ) ( * {trunk_y} ) VIA56",
                                        f"M6 ( {leaf_a[0][0]} {trunk_y} ) ( {leaf_a[1][0] + 400} * )"]
        for x, y in leaf_a:
            route += [f"M6 ( {x} {trunk_y} ) VIA56", f"M5 ( {x} {trunk_y} ) ( * {y} )"] + stack(x, y, "M5")
    else:
        # Drops on the free M7 tracks nearest the leaf pins (1.104 and 8.656 um)
        drops = [1104, 8656]
        route = stack(*root_y, "M6") + [f"M6 ( {root_y[0]} {root_y[1]} ) ( {drops[0]} * ) VIA67",
                                        f"M7 ( {drops[0]} {root_y[1]} ) ( * {trunk_y} ) VIA67",
                                        f"M6 ( {drops[0]} {trunk_y} ) ( {drops[1]} * )"]
        for drop, (x, y) in zip(drops, leaf_a):
            route += [f"M6 ( {drop} {trunk_y} ) VIA67", f"M7 ( {drop} {trunk_y} ) ( * {y} ) VIA67",
                      f"M6 ( {drop} {y} ) ( {x} * ) VIA56"] + stack(x, y, "M5")
    if trunk_low:
        route.append(trunk_low)
    layout.net("clk_trunk", [("u_root", "Y"), ("u_leaf0", "A"), ("u_leaf1", "A")],
               route if routed else None, use="CLOCK")

    # Leaf nets stay low, as cell pins want
    flops = [(1620, 1080), (second_flop_x, 1080), (second_flop_x + 1512, 1080)]
    clk_pins = [(x + FLOP_CLK[0], y + FLOP_CLK[1]) for x, y in flops]
    leaf0 = [f"M2 ( {leaf_y[0][0]} {leaf_y[0][1]} ) ( {clk_pins[1][0]} * )",
             f"M3 ( {clk_pins[0][0]} {leaf_y[0][1]} ) ( * {clk_pins[0][1]} )",
             f"M3 ( {clk_pins[1][0]} {leaf_y[0][1]} ) ( * {clk_pins[1][1]} )"]
    leaf1 = [f"M2 ( {clk_pins[2][0]} {leaf_y[1][1]} ) ( {leaf_y[1][0]} * )",
             f"M3 ( {clk_pins[2][0]} {leaf_y[1][1]} ) ( * {clk_pins[2][1]} )"]
    layout.net("clk_leaf0", [("u_leaf0", "Y"), ("u_flop0", "CLK"), ("u_flop1", "CLK")],
               leaf0 if routed else None, use="CLOCK")
    layout.net("clk_leaf1", [("u_leaf1", "Y"), ("u_flop2", "CLK")],
               leaf1 if routed else None, use="CLOCK")
    for name, connections, route in extra_nets:
        layout.net(name, connections, route if routed else None)

    # Supply: rails, straps on M5 and M6, and at the top M7 on free tracks
    vdd = ["M2 18 + SHAPE FOLLOWPIN ( 540 270 ) ( 10260 270 )",
           "M5 120 + SHAPE STRIPE ( 2000 270 ) ( 2000 2970 )",
           "M6 288 + SHAPE STRIPE ( 540 2400 ) ( 10260 2400 )"]
    if level == "top":
        vdd.append("M7 32 + SHAPE STRIPE ( 1936 270 ) ( 1936 2970 )")
    vdd += list(extra_special)
    layout.special.append("    - VDD ( * VDD ) + USE POWER\n      + ROUTED " + "\n      NEW ".join(vdd) + " ;")
    layout.special.append("    - VSS ( * VSS ) + USE GROUND\n"
                          "      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 10260 540 ) ;")
    return layout.text()


def abstract(name, size, level, comment, full_m7=False):
    width, height = size
    lines = [f"# {comment}", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;",
             "  PIN clk", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
             f"      LAYER {'M6' if level == 'partition' else 'M7'} ;",
             f"        RECT 5.184 {height - 0.06:.3f} 5.216 {height} ;",
             "    END", "  END clk", "  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width} {height} ;"]
    if level == "top":
        lines.append("    LAYER M7 ;")
        if full_m7:
            lines.append(f"      RECT 0 0 {width} {height} ;")
        else:
            # Free stretches between the reserved bands at 0.016 + 0.256k
            start = 0.016 + 0.048
            while start < width:
                end = min(width, start + 0.256 - 0.096)
                lines.append(f"      RECT {start:.3f} 0 {end:.3f} {height} ;")
                start += 0.256
    elif full_m7:
        lines += ["    LAYER M7 ;", f"      RECT 0 0 {width} {height} ;"]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    return "\n".join(lines)


def rule_cases():
    made = "Made by make_cases.py"
    write("rules_partition.lef", abstract("rules_partition", (10.8, 3.24), "partition",
                                          f"{made}: partition abstract, nothing on M7"))
    write("rules_partition_m7.lef", abstract("rules_partition", (10.8, 3.24), "partition",
                                             f"{made}: partition abstract with an M7 obstruction",
                                             full_m7=True))
    write("rules_top.lef", abstract("rules_top", (10.8, 3.24), "top",
                                    f"{made}: top abstract, M7 obstructions between reserved bands"))
    write("rules_top_m7.lef", abstract("rules_top", (10.8, 3.24), "top",
                                       f"{made}: top abstract, M7 obstruction over every track",
                                       full_m7=True))

    for level in ("partition", "top"):
        write(f"{level}_good.def", rule_layout(
            level, f"{made}: routed {level} that keeps R1, R2 and R3"))
        write(f"{level}_placed.def", rule_layout(
            level, f"{made}: the {level} case before routing", routed=False))
        write(f"{level}_r1_abut.def", rule_layout(
            level, f"{made}: inverter abutting a padded flop (R1)", inverter_x=2970))
        write(f"{level}_r1_shared.def", rule_layout(
            level, f"{made}: two padded flops sharing one free site (R1)",
            inverter_x=6102, second_flop_x=3024))
    write("partition_placed_r1.def", rule_layout(
        "partition", f"{made}: unrouted partition with an abutting inverter (R1)",
        inverter_x=2970, routed=False))

    low_wire = "M4 ( 1125 1500 ) ( 8685 * )"
    write("partition_r2_low.def", rule_layout(
        "partition", f"{made}: clock trunk on M4 far from its pins (R2)", trunk_low=low_wire))
    write("top_r2_low.def", rule_layout(
        "top", f"{made}: top clock trunk on M5 far from its pins (R2)",
        trunk_low="M5 ( 3000 1000 ) ( * 2500 )"))
    write("partition_r2_high.def", rule_layout(
        "partition", f"{made}: partition clock trunk on M7 (R2)",
        trunk_low="M7 ( 6000 1000 ) ( * 2500 )"))

    write("partition_r3_m7.def", rule_layout(
        "partition", f"{made}: partition power strap on M7 (R3)",
        extra_special=["M7 32 + SHAPE STRIPE ( 1104 270 ) ( 1104 2970 )"]))
    write("top_r3_wire.def", rule_layout(
        "top", f"{made}: top signal wire on the reserved M7 track at 1.296 um (R3)",
        extra_nets=[("n_cross", [("u_inv0", "Y")], ["M7 ( 1296 300 ) ( * 2900 )"])]))
    write("top_r3_wide.def", rule_layout(
        "top", f"{made}: wide top M7 strap reaching into a reserved band (R3)",
        extra_special=["M7 100 + SHAPE STRIPE ( 1200 270 ) ( 1200 2970 )"]))
    write("top_r3_grid.def", rule_layout(
        "top", f"{made}: top M7 track grid off the rule offset (R3)", m7_start=48))


# ----------------------------------------------------------------------------
# Floorplan cases: partition
# ----------------------------------------------------------------------------

RAM_LEF = """# Made by make_cases.py: test memory, pins on its west edge on M4
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rules_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6 BY 4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.5 0.024 3.524 ;
    END
  END clk
  PIN ce
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.5 0.024 0.524 ;
    END
  END ce
  OBS
    LAYER M1 ;
      RECT 0 0 6 4 ;
    LAYER M4 ;
      RECT 0.1 0 6 4 ;
  END
END rules_ram

END LIBRARY
"""


def partition_abstract():
    """Partition abstract for the top floorplan, 20 x 16 um."""
    lines = ["# Made by make_cases.py: small mde_partition abstract for the top floorplan",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO mde_partition", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  SIZE 20 BY 16 ;"]
    pins = [("clk", "INPUT", 10.0)]
    pins += [(f"scan_in[{i}]", "INPUT", 2.0 + i) for i in range(4)]
    pins += [(f"scan_out[{i}]", "OUTPUT", 12.0 + i) for i in range(4)]
    for name, direction, x in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M5 ;", f"        RECT {x:.3f} 15.9 {x + 0.024:.3f} 16 ;",
                  "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", "      RECT 0.2 0.2 19.8 15.8 ;"]
    lines += ["  END", "END mde_partition", "", "END LIBRARY", ""]
    return "\n".join(lines)


class CellRows:
    """Fills rows from the bottom, skipping blocked boxes."""

    def __init__(self, core, blocked):
        self.core = core
        self.blocked = blocked
        self.x = core[0]
        self.y = core[1]

    def next(self, width):
        while True:
            if self.x + width > self.core[2]:
                self.x = self.core[0]
                self.y += ROW
            if self.y + ROW > self.core[3]:
                raise RuntimeError("rows are full")
            box = (self.x, self.y, self.x + width, self.y + ROW)
            hit = [b for b in self.blocked if box[0] < b[2] and b[0] < box[2]
                   and box[1] < b[3] and b[1] < box[3]]
            if hit:
                self.x = max(b[2] for b in hit)
                self.x += (-(self.x - self.core[0])) % SITE
                continue
            self.x += width + SITE
            return box[0], box[1], "N" if ((box[1] - self.core[1]) // ROW) % 2 == 0 else "FS"


def edge_pin(layout, name, direction, edge, offset):
    x1, y1, x2, y2 = layout.die
    if edge in ("west", "east"):
        x = x1 if edge == "west" else x2
        box = (0, -12, 100, 12) if edge == "west" else (-100, -12, 0, 12)
        layout.pin(name, name, direction, "M4", box, x, y1 + offset)
    else:
        y = y1 if edge == "south" else y2
        box = (-12, 0, 12, 100) if edge == "south" else (-12, -100, 12, 0)
        layout.pin(name, name, direction, "M5", box, x1 + offset, y)


def stitch(layout, chains, scan_in, scan_out):
    """Nets of scan chains; an element is a flop name or (block, index)."""
    for index, chain in enumerate(chains):
        source = ("PIN", scan_in[index])
        for element in chain:
            if isinstance(element, tuple):
                block, port = element
                layout.net(f"scan_{index}_{block}_in", [source, (block, f"scan_in[{port}]")])
                source = (block, f"scan_out[{port}]")
            else:
                layout.net(f"scan_{index}_{element}", [source, (element, "SI")])
                source = (element, "QN")
        if scan_out[index] is not None:
            layout.net(f"scan_{index}_out", [source, ("PIN", scan_out[index])])


def partition_floorplan(comment, flops=181, cand_edge="south", ram0=("N", 6000),
                        halo_intruder=False, chains=4, stitched=True):
    layout = Layout("mde_partition", (0, 0, 24000, 8000), comment)
    core = (540, 540, 540 + 424 * SITE, 540 + 25 * ROW)
    layout.add_rows(540, 540, 424, 25)

    rams = [("u_ram0", ram0[0], ram0[1], 3000), ("u_ram1", "FN", 12000, 3000)]
    blocked = []
    for name, orient, x, y in rams:
        layout.place(name, "rules_ram", x, y, orient, status="FIXED")
        blocked.append((x - 1000, y - 1000, x + 7000, y + 5000))
    rows = CellRows(core, blocked)

    x, y, orient = rows.next(WIDTH[BUF])
    layout.place("u_clock_buffer", BUF, x, y, orient)
    names = []
    for index in range(flops):
        x, y, orient = rows.next(WIDTH[SCAN_FLOP])
        name = f"u_flop{index}"
        layout.place(name, SCAN_FLOP, x, y, orient)
        names.append(name)
    if halo_intruder:
        layout.place("u_intruder", INV, 5400, 2700)

    ports = [("cand_valid", "INPUT", cand_edge, 3000), ("cand_ready", "OUTPUT", "south", 3500),
             ("cand_data[0]", "INPUT", "south", 4000),
             ("spine_in_valid", "INPUT", "west", 1000), ("ctrl_in_valid", "INPUT", "west", 1500),
             ("recon_out_valid", "OUTPUT", "west", 2000), ("msg_own_valid", "OUTPUT", "west", 2500),
             ("msg_fwd_valid", "OUTPUT", "west", 3000),
             ("spine_out_valid", "OUTPUT", "east", 1000), ("ctrl_out_valid", "OUTPUT", "east", 1500),
             ("recon_in_valid", "INPUT", "east", 2000), ("msg_in_valid", "INPUT", "east", 2500),
             ("clk", "INPUT", "north", 12000), ("reset_n", "INPUT", "north", 12500),
             ("scan_en", "INPUT", "north", 13000)]
    ports += [(f"scan_in[{i}]", "INPUT", "north", 14000 + 500 * i) for i in range(4)]
    ports += [(f"scan_out[{i}]", "OUTPUT", "north", 17000 + 500 * i) for i in range(4)]
    for name, direction, edge, offset in ports:
        edge_pin(layout, name, direction, edge, offset)
    layout.pins.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
                       "      + PORT\n        + LAYER M6 ( -2000 -144 ) ( 2000 144 )\n"
                       "        + FIXED ( 12000 6000 ) N ;")

    layout.net("clk", [("PIN", "clk"), ("u_clock_buffer", "A")])
    layout.net("clk_leaf", [("u_clock_buffer", "Y")] + [(n, "CLK") for n in names])
    layout.net("scan_en", [("PIN", "scan_en")] + [(n, "SE") for n in names])
    if stitched:
        share = -(-len(names) // 4)
        groups = [names[i * share:(i + 1) * share] for i in range(4)][:chains]
        stitch(layout, groups, [f"scan_in[{i}]" for i in range(4)],
               [f"scan_out[{i}]" for i in range(4)])
    return layout.text()


# ----------------------------------------------------------------------------
# Floorplan cases: top
# ----------------------------------------------------------------------------

def top_floorplan(comment, die_height=25000, partition_x=(4000, 34000, 98000, 128000),
                  partition_y=1000, orients=("FN", "FN", "N", "N"), cand1_x=44000,
                  clk_x=75000, corridor_cell=BUF, mixed_chain=False,
                  cleared_flops=("u_host_pin_reset_sync.meta_n", "u_host_pin_reset_sync.reset_n")):
    layout = Layout("mde_top", (0, 0, 150000, die_height), comment)
    layout.add_rows(540, 540, 2750, (die_height - 1080) // ROW)

    for index, (x, orient) in enumerate(zip(partition_x, orients)):
        layout.place(f"u_partition_{index}", "mde_partition", x, partition_y, orient, status="FIXED")
    layout.place("u_top_ram", "rules_ram", 62000, 5000, "N", status="FIXED")

    corridor_y = partition_y + 16000 + ROW
    corridor_y -= (corridor_y - 540) % ROW
    layout.place("u_corridor", corridor_cell, on_site(30000), corridor_y)
    layout.place("u_clock_buffer", BUF, on_site(75000), 3240)
    layout.place("u_reg_clock_buffer", BUF, on_site(76000), 3240)
    flops = ["u_top_flop0", "u_top_flop1", "u_top_flop2", "u_reg_flop0"]
    for index, name in enumerate(flops):
        layout.place(name, SCAN_FLOP, on_site(80000 + 2000 * index), 2160)
    for index, name in enumerate(cleared_flops):
        layout.place(name, CLEARED_FLOP, on_site(90000 + 2000 * index), 2160)

    edge_pin(layout, "src_valid", "INPUT", "south", 80000)
    edge_pin(layout, "cand0_valid", "INPUT", "south", 14000)
    edge_pin(layout, "cand1_valid", "INPUT", "south", cand1_x)
    edge_pin(layout, "cand2_valid", "INPUT", "south", 108000)
    edge_pin(layout, "cand3_valid", "INPUT", "south", 138000)
    edge_pin(layout, "recon_valid", "OUTPUT", "north", 70000)
    edge_pin(layout, "dec_valid", "OUTPUT", "north", 80000)
    edge_pin(layout, "clk", "INPUT", "north", clk_x)
    edge_pin(layout, "rst_n", "INPUT", "north", clk_x + 800)
    edge_pin(layout, "clk_reg", "INPUT", "west", 1000)
    edge_pin(layout, "rst_reg_n", "INPUT", "west", 1500)
    edge_pin(layout, "reg_req", "INPUT", "west", 2000)
    edge_pin(layout, "scan_en", "INPUT", "west", 2500)
    for index in range(20):
        edge_pin(layout, f"scan_in[{index}]", "INPUT", "west", 3000 + 500 * index)
        edge_pin(layout, f"scan_out[{index}]", "OUTPUT", "west", 13500 + 500 * index)

    partitions = [f"u_partition_{index}" for index in range(4)]
    layout.net("clk", [("PIN", "clk"), ("u_clock_buffer", "A")])
    layout.net("clk_tree", [("u_clock_buffer", "Y")] + [(p, "clk") for p in partitions]
               + [(f, "CLK") for f in flops[:3]])
    layout.net("clk_reg", [("PIN", "clk_reg"), ("u_reg_clock_buffer", "A")])
    layout.net("clk_reg_tree", [("u_reg_clock_buffer", "Y"), ("u_reg_flop0", "CLK")])
    chains = [[(partitions[q], i)] for q in range(4) for i in range(4)]
    chains += [["u_top_flop0"], ["u_top_flop1"], ["u_top_flop2"], ["u_reg_flop0"]]
    if mixed_chain:
        chains[18] = []
        chains[19] = ["u_top_flop2", "u_reg_flop0"]
    stitch(layout, chains, [f"scan_in[{i}]" for i in range(20)],
           [f"scan_out[{i}]" for i in range(20)])
    return layout.text()


def floorplan_cases():
    made = "Made by make_cases.py"
    write("rules_ram.lef", RAM_LEF)
    write("mde_partition.lef", partition_abstract())
    write("floorplan.mk", f"# {made}: flow settings for the floorplan cases\n"
                          "export MAX_ROUTING_LAYER = M6\nexport MACRO_PLACE_HALO = 1 1\n")
    write("floorplan_top.mk", f"# {made}: top flow settings for the floorplan cases\n"
                              "export MAX_ROUTING_LAYER = M7\nexport MACRO_PLACE_HALO = 1 1\n")
    write("floorplan_m7.mk", f"# {made}: partition settings routing up to M7\n"
                             "export MAX_ROUTING_LAYER = M7\nexport MACRO_PLACE_HALO = 1 1\n")
    write("floorplan.tcl", f"# {made}: partition settings in the flow's Tcl form\n"
                           "set signal_layers   M2-M6\nset clock_layers    M5-M6\nset macro_halo      1.0\n")
    write("floorplan_clock.tcl", f"# {made}: partition clock layers reaching down to M2\n"
                                 "set signal_layers   M2-M6\nset clock_layers    M2-M6\nset macro_halo      1.0\n")

    cases = {
        "fp_partition_good": dict(comment="placed partition meeting every floorplan target"),
        "fp_partition_util": dict(comment="partition at 51% utilization", flops=150),
        "fp_partition_pins": dict(comment="cand_valid on the north edge", cand_edge="north"),
        "fp_partition_macro": dict(comment="u_ram0 mirrored so its pins face u_ram1",
                                   ram0=("FN", 6000)),
        "fp_partition_halo": dict(comment="inverter inside the keep-out of u_ram0",
                                  halo_intruder=True),
        "fp_partition_chains": dict(comment="three scan chains instead of four", chains=3),
        "fp_partition_unstitched": dict(comment="scan flops not stitched yet", stitched=False),
    }
    for name, options in cases.items():
        options["comment"] = f"{made}: {options['comment']}"
        write(f"{name}.def", partition_floorplan(**options))

    cases = {
        "fp_top_good": dict(comment="placed top meeting every floorplan target"),
        "fp_top_aspect": dict(comment="outline 5:1", die_height=30000),
        "fp_top_mirror": dict(comment="partition 1 not mirrored", orients=("FN", "N", "N", "N")),
        "fp_top_channel": dict(comment="14 um channel between partitions 0 and 1",
                               partition_x=(0, 34000, 98000, 128000)),
        "fp_top_corridor": dict(comment="6 um north corridor", partition_y=3000),
        "fp_top_cand": dict(comment="cand1_valid under partition 0", cand1_x=14000),
        "fp_top_clock": dict(comment="clk 15 um from the north edge centre", clk_x=60000),
        "fp_top_corridor_cell": dict(comment="AND gate in the north corridor", corridor_cell=AND),
        "fp_top_mixed": dict(comment="one chain mixing clk and clk_reg flops", mixed_chain=True),
        "fp_top_cleared": dict(comment="a flop with an asynchronous clear outside the pin reset synchronizer",
                               cleared_flops=("u_host_pin_reset_sync.meta_n", "u_register_host.acknowledge")),
    }
    for name, options in cases.items():
        options["comment"] = f"{made}: {options['comment']}"
        write(f"{name}.def", top_floorplan(**options))


if __name__ == "__main__":
    rule_cases()
    floorplan_cases()
    sys.exit(0)
