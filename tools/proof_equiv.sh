#!/usr/bin/env bash
# ============================================================================
# proof_equiv.sh    Mutant netlist against the frozen RTL, by eqcheck
# ============================================================================

# Run from the check folder of a proof attempt, with the frozen RTL in
# ../frozen and the mutated copy in ../rtl. The settings file names the top
# (top), its sources (files), the mutant's top parameters (parameters), the
# clocks (clocks) and the wall budget in seconds (budget).
set -uo pipefail

settings=$1
top=""
files=""
parameters=""
clocks="clk"
budget=900
source "$settings"

libs=${PROOF_LIBS:-$(ls /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram*.lib 2>/dev/null)}
lib_options=()
for lib in $libs; do
    lib_options+=(--lib "$lib")
done

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
work=$(realpath ..)/equiv
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference from the frozen RTL, netlist from the mutated copy
# ----------------------------------------------------------------------------

frozen=()
mutant=()
for file in $files; do
    frozen+=(../frozen/"$file")
    mutant+=(../rtl/"$file")
done
parameter_options=()
for parameter in $parameters; do
    parameter_options+=(-G "$parameter")
done

gatesyn ref --top "$top" "${lib_options[@]}" --ignore-assertions -o "$work/in/reference.v" \
    --findings "$work/in/findings.txt" "${frozen[@]}" > "$work/reference.log" 2>&1 ||
    { tail -5 "$work/reference.log"; echo "result: error (no reference)"; exit 1; }
gatesyn --top "$top" "${parameter_options[@]}" "${lib_options[@]}" --threads 1 --same-polarity \
    -o "$work/in/netlist.v" "${mutant[@]}" > "$work/synthesis.log" 2>&1 ||
    { tail -5 "$work/synthesis.log"; echo "result: error (no netlist)"; exit 1; }

# ----------------------------------------------------------------------------
# Job and proof
# ----------------------------------------------------------------------------

quoted() {
    local list=""
    local item
    for item in "$@"; do
        list+="${list:+, }'$item'"
    done
    echo "[$list]"
}

{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted $libs)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted $clocks)"
    echo "threads: 1"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
} > "$work/job.yaml"

(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
grep -h 'Verdict' "$work/run.log" | sed 's/^.*\] \[eqcheck\] /eqcheck: /' | cut -c1-300

case $status in
    0) echo "result: proved" ;;
    1) echo "result: not equivalent (netlist of the mutant against the frozen RTL)" ;;
    2) echo "result: undecided (no answer within the $budget s budget)" ;;
    *) echo "result: error (eqcheck exit $status, log $work/run.log)" ;;
esac
