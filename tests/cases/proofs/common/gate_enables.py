# ============================================================================
# gate_enables.py    Yosys pass: clock gates become load enables
# ============================================================================

from pyosys import libyosys as ys

ID = ys.IdString
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$sdff": "$sdffce", "$dffe": "$dffe",
         "$adffe": "$adffe", "$sdffce": "$sdffce"}


class GateEnables(ys.Pass):
    def __init__(self):
        super().__init__("gate_enables", "turn mde_clock_gate cells into load enables")

    def new_name(self, module):
        self.count += 1
        return ID(f"$gate_enables${self.count}")

    def execute(self, args, design):
        self.count = 0
        for module in design.selected_whole_modules_warn():
            self.convert(module)

    # Run opt_clean first, so that every reader of a gated clock names the
    # same wire as the gate's output.
    def convert(self, module):
        gates = {}
        for cell in list(module.selected_cells()):
            if cell.type.str() != "\\mde_clock_gate":
                continue
            clock = cell.getPort(ID("\\clk"))
            enable = module.Or(self.new_name(module), cell.getPort(ID("\\enable")),
                               cell.getPort(ID("\\test_enable")))
            gated = cell.getPort(ID("\\gated_clk"))
            gates[ys.log_signal(gated)] = (clock, enable, gated)
            module.remove(cell)

        # Every reader of a gated clock must be a flop that can take an enable
        moved = 0
        for cell in list(module.selected_cells()):
            for port, signal in dict(cell.connections_).items():
                key = ys.log_signal(signal)
                if key not in gates:
                    continue
                kind = cell.type.str()
                if port.str() != "\\CLK" or kind not in FLOPS:
                    ys.log_error(f"gate_enables: {cell.name.str()} ({kind}) reads gated clock {key} on {port.str()}\n")
                clock, enable, _ = gates[key]
                if cell.hasPort(ID("\\EN")):
                    old = cell.getPort(ID("\\EN"))
                    if cell.getParam(ID("\\EN_POLARITY")).as_int() == 0:
                        old = module.Not(self.new_name(module), old)
                    enable = module.And(self.new_name(module), old, enable)
                cell.type = ID(FLOPS[kind])
                cell.setPort(ID("\\CLK"), clock)
                cell.setPort(ID("\\EN"), enable)
                cell.setParam(ID("\\EN_POLARITY"), ys.Const(1, 1))
                moved += 1

        # A gated clock that nothing reads any more is tied to its clock
        for clock, _, gated in gates.values():
            module.connect(gated, clock)
        ys.log(f"gate_enables: {len(gates)} clock gates in {module.name.str()}, {moved} flops given enables\n")


gate_enables_pass = GateEnables()
