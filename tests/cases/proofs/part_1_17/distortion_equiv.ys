# ============================================================================
# distortion_equiv.ys    Distortion unit against its mutated copy
# ============================================================================

read_slang --top mde_distortion_unit --ignore-assertions ../rtl/mde_distortion_unit.sv ../rtl/mde_reciprocal_table.sv
rename mde_distortion_unit mde_distortion_unit_mutant
read_slang --top mde_distortion_unit --ignore-assertions ../frozen/mde_distortion_unit.sv ../frozen/mde_reciprocal_table.sv
proc
memory
opt_clean

# The weighted sum differs in its low bits, which the result drops
equiv_make -blacklist blacklist.txt mde_distortion_unit mde_distortion_unit_mutant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
