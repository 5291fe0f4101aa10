#!/usr/bin/env bash
# ============================================================================
# combiner_dprove.sh    Combiner miter, rst_n low at two edges, ABC dprove
# ============================================================================

set -uo pipefail
source ../common/abc_result.sh

yosys -q -p "
read_verilog -sv -lib ../common/gate_stub.sv
read_slang --compat vcs --top mde_combiner --ignore-assertions ../rtl/mde_combiner.sv
rename mde_combiner mde_combiner_mutant
design -stash mutant
design -copy-from mutant mde_combiner_mutant
setattr -mod -set blackbox 1 mde_combiner_mutant
read_verilog -sv -lib ../common/gate_stub.sv
read_slang --compat vcs --top combiner_miter ../frozen/mde_message_queue.sv ../frozen/mde_best_compare.sv ../frozen/mde_combiner.sv ../common/combiner_miter.sv
design -copy-from mutant mde_combiner_mutant
hierarchy -top combiner_miter
proc
flatten
opt_clean
plugin -i ../common/gate_enables.py
gate_enables
chformal -remove a:src=../frozen/*
prep -top combiner_miter
zinit -all
write_rtlil design.il
" || { echo "result: error (model)"; exit 1; }
yosys -q -s ../common/aiger.ys || { echo "result: error (AIGER)"; exit 1; }

yosys-abc -c "read_aiger design.aig; fold; strash; print_stats; dprove -v" | tee abc.log
abc_result abc.log
