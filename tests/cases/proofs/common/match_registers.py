# ============================================================================
# match_registers.py    Yosys pass: assert like-named registers equal
# ============================================================================

from pyosys import libyosys as ys

ID = ys.IdString


class MatchRegisters(ys.Pass):
    def __init__(self):
        super().__init__("match_registers", "assert that registers of two flattened copies stay equal")

    # match_registers FROZEN MUTANT [NAME | NAME@WIRE | NAME@!WIRE ...]: a
    # register named alone is left out, one with a wire is compared only
    # while that wire is high (or low). Run after flatten and opt_clean.
    def execute(self, args, design):
        frozen, mutant = args[1] + ".", args[2] + "."
        skipped = {word for word in args[3:] if "@" not in word}
        guarded = dict(word.split("@", 1) for word in args[3:] if "@" in word)
        for module in design.selected_whole_modules_warn():
            registers = set()
            for cell in module.selected_cells():
                if cell.is_builtin_ff():
                    for bit in cell.getPort(ID("\\Q")).to_sigbit_vector():
                        if bit.wire is not None:
                            registers.add(bit.wire.name.str())
            count = 0
            for name in sorted(registers):
                if not name.startswith("\\" + frozen):
                    continue
                local = name[len(frozen) + 1:]
                twin = "\\" + mutant + local
                if twin not in registers or local in skipped:
                    continue
                wire_a = module.wire(ID(name))
                wire_b = module.wire(ID(twin))
                if wire_a.width != wire_b.width:
                    continue
                count += 1
                equal = module.Eq(ID(f"$match_registers${count}"), ys.SigSpec(wire_a), ys.SigSpec(wire_b))
                if local in guarded:
                    condition = guarded[local]
                    guard = ys.SigSpec(module.wire(ID("\\" + condition.lstrip("!"))))
                    if not condition.startswith("!"):
                        guard = module.Not(ID(f"$match_registers${count}$not"), guard)
                    equal = module.Or(ID(f"$match_registers${count}$or"), equal, guard)
                module.addAssert(ID(f"$match_registers${count}$assert"), equal, ys.SigSpec(ys.Const(1, 1)))
            ys.log(f"match_registers: {count} register pairs asserted equal in {module.name.str()}\n")


match_registers_pass = MatchRegisters()
