#!/usr/bin/env bash
# ============================================================================
# feeders.sh    Ingest and feeders miter by ABC: &scorr then pdr, or bmc3
# ============================================================================

set -uo pipefail
source ../common/abc_result.sh

# The mutated wiring is the top's, so both copies are built from the
# frozen modules with the west read tied high in one.
mode=${1:-valid}
defines=""
abc_command="&get -n; &scorr; &put; pdr -v"
if [ "$mode" = every ]; then
    defines="-D EVERY_CYCLE"
    abc_command="bmc3 -F 500 -v"
fi

yosys -q -p "
read_verilog -sv -lib ../common/gate_stub.sv
read_slang --top feeders_miter $defines ../common/sram_pattern.sv ../frozen/mde_sram_bank.sv ../frozen/mde_source_ingest.sv ../frozen/mde_spine_feeder.sv ../common/feeders_miter.sv
hierarchy -top feeders_miter
proc
flatten
opt_clean
plugin -i ../common/gate_enables.py
gate_enables
chformal -remove a:src=../frozen/*
prep -top feeders_miter
zinit -all
write_rtlil design.il
" || { echo "result: error (model)"; exit 1; }
yosys -q -s ../common/aiger.ys || { echo "result: error (AIGER)"; exit 1; }

yosys-abc -c "read_aiger design.aig; fold; strash; $abc_command" | tee abc.log
abc_result abc.log
