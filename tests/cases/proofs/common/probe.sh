#!/usr/bin/env bash
# ============================================================================
# probe.sh    Twelve bench runs of a probed RTL copy, counters summed
# ============================================================================

# The probed copy is ../rtl. PROOF_SIM holds the simulator command and
# PROOF_ROOT the checkout, whose bench reads its cases from tests/cases.
set -uo pipefail

work=$(pwd)
runs=("+test=workload" "+test=backpressure" "+test=offsets" "+test=early" "+test=tables"
      "+test=reset_main" "+test=reset_reg" "+test=errors" "+test=pause" "+test=mix_a +seed=1"
      "+test=mix_b +seed=2" "+test=ahead")

test -n "${PROOF_SIM:-}" || { echo "result: error (PROOF_SIM is not set)"; exit 1; }
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+test=//; s/ .*//')
    (cd "$PROOF_ROOT" && $PROOF_SIM --top mde_tb "$work"/../rtl/*.sv "$work"/../sim/*.sv tb/ICGx2_ASAP7_75t_L.sv \
        tb/mde_tb.sv $run) > "$work/$name.log" 2>&1
    grep -q '^BENCH PASS' "$work/$name.log" || { echo "result: error (bench run $name did not pass)"; exit 1; }
    grep '^probe: ' "$work/$name.log" | sed "s/^/$name /"
done > probes.txt

# Counters add up over runs and instances, maxima take the largest
echo "result: count $(awk '{ key = $3; value = $4
    if (key ~ /_max$/) { if (!(key in total) || value > total[key]) total[key] = value }
    else total[key] += value }
    END { for (key in total) print key "=" total[key] }' probes.txt | sort | xargs)"
