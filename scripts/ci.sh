#!/usr/bin/env bash
# ============================================================================
# ci.sh    Checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
CORES=${CORES:-8}

# Layout results depend on the thread count, so it is fixed here
export THREADS=6
OUT=$BUILD/ci
mkdir -p "$OUT"

passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one check and counts it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: ok ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -25 "$OUT/$name.log"
        echo "=== $name: FAILED ($((SECONDS - start)) s)"
    fi
}

# signoff_only CONFIG NAME CHECKS: a partial sign-off run in its own folder
signoff_only() {
    signoff run "$1" --only "$3" --out "$OUT/signoff_$2" -j "$CORES"
}

gate() {
    python3 scripts/pending_gate.py "$@"
}

# ----------------------------------------------------------------------------
# Own checks and the reference model
# ----------------------------------------------------------------------------

step check_tests bash scripts/test_checks.sh --cases fixed
step model_tests python3 -m unittest discover -s model
step reset_check make xcheck
step clock_gates make gatecheck

# ----------------------------------------------------------------------------
# Function at both levels
# ----------------------------------------------------------------------------

step function_partition signoff_only signoff/mde_partition.toml partition lock,design,bench,coverage,mutants
step function_top signoff_only signoff/mde_top.toml top lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------

P=$BUILD/mde_partition
step flow_partition make LEVEL=mde_partition final views
step early_partition signoff run signoff/mde_partition.toml --early "$P/place.def" --out "$OUT/early_partition" -j "$CORES"
step floorplan_partition gate floorplan_partition -- python3 scripts/check_floorplan.py --level partition \
    --def "$P/place.def" --floorplan-def "$P/floorplan.def" \
    --settings flow/mde_partition/floorplan.tcl --settings flow/mde_partition/grid.tcl \
    --settings flow/mde_partition/place.tcl \
    --rules "$BUILD/rules/rules.json"
step rules_partition gate rules_partition -- python3 scripts/mfg_rules.py check --level partition \
    --def "$P/final.def" --lef "$P/views/mde_partition.lef" --rules "$BUILD/rules/rules.json"
step vt_partition python3 scripts/vt_share.py "$P/final.def"
step scan_partition make LEVEL=mde_partition scanshift SCANSHIFT_STAGE=final
step setup_partition gate routed_setup_partition -- python3 scripts/report_value.py \
    "$P/reports/final_timing.rpt" setup_wns_ps --min 0
step hold_partition gate routed_hold_partition -- python3 scripts/report_value.py \
    "$P/reports/final_timing.rpt" hold_wns_ps --min 0
step drc_partition gate router_drc_partition -- python3 scripts/report_value.py \
    "$P/reports/route_checks.rpt" router_markers --max 0
step equivalence_partition make LEVEL=mde_partition equiv EQUIV_STAGE=final

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------

T=$BUILD/mde_top
PARTITION_LEF=$P/views/mde_partition.lef
step flow_top make LEVEL=mde_top final views
step early_top signoff run signoff/mde_top.toml --early "$T/place.def" --out "$OUT/early_top" -j "$CORES"
step floorplan_top gate floorplan_top -- python3 scripts/check_floorplan.py --level top \
    --def "$T/place.def" --floorplan-def "$T/floorplan.def" --lef "$PARTITION_LEF" \
    --settings flow/mde_top/floorplan.tcl --settings flow/mde_top/grid.tcl \
    --settings flow/mde_top/place.tcl \
    --rules "$BUILD/rules/rules.json"
step rules_top gate rules_top -- python3 scripts/mfg_rules.py check --level top \
    --def "$T/final.def" --lef "$PARTITION_LEF" --lef "$T/views/mde_top.lef" \
    --rules "$BUILD/rules/rules.json"
step vt_top python3 scripts/vt_share.py "$T/final.def"
step scan_top make LEVEL=mde_top scanshift SCANSHIFT_STAGE=final
step setup_top gate routed_setup_top -- python3 scripts/report_value.py \
    "$T/reports/final_timing.rpt" setup_wns_ps --min 0
step hold_top gate routed_hold_top -- python3 scripts/report_value.py \
    "$T/reports/final_timing.rpt" hold_wns_ps --min 0
step drc_top gate router_drc_top -- python3 scripts/report_value.py \
    "$T/reports/route_checks.rpt" router_markers --max 0
step flat_timing gate flat_timing -- make flat
step scan_enable_partition make LEVEL=mde_partition scan-enable
step scan_enable_top make LEVEL=mde_top scan-enable
step equivalence_top make LEVEL=mde_top equiv EQUIV_STAGE=final

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare groups on the routed partition and top, the early sign-off of
# each placed spare level, and the same checks with the spare report
SP=$BUILD/spares/mde_partition
ST=$BUILD/spares/mde_top
SPARE_LEF=$SP/views/mde_partition.lef
step flow_spares make spare-top
step early_spare_partition signoff run signoff/mde_partition_spares.toml --early "$SP/spares.def" \
    --out "$OUT/early_spare_partition" -j "$CORES"
step early_spare_top signoff run signoff/mde_top_spares.toml --early "$ST/spares.def" \
    --out "$OUT/early_spare_top" -j "$CORES"
step start_spare_partition python3 scripts/start_check.py --start "$P/eco.def" --released "$P/final.def"
step start_spare_top python3 scripts/start_check.py --start "$T/eco.def" --released "$T/final.def"
step floorplan_spare_partition python3 scripts/check_floorplan.py --level partition \
    --def "$SP/final.def" --floorplan-def "$P/floorplan.def" \
    --settings flow/mde_partition/floorplan.tcl --settings flow/mde_partition/grid.tcl \
    --settings flow/mde_partition/place.tcl \
    --rules "$BUILD/rules/rules.json"
step floorplan_spare_top python3 scripts/check_floorplan.py --level top \
    --def "$ST/final.def" --floorplan-def "$T/floorplan.def" --lef "$SPARE_LEF" \
    --settings flow/mde_top/floorplan.tcl --settings flow/mde_top/grid.tcl \
    --settings flow/mde_top/place.tcl \
    --rules "$BUILD/rules/rules.json"
step rules_spare_partition python3 scripts/mfg_rules.py check --level partition \
    --def "$SP/final.def" --lef "$SPARE_LEF" --rules "$BUILD/rules/rules.json"
step rules_spare_top python3 scripts/mfg_rules.py check --level top \
    --def "$ST/final.def" --lef "$SPARE_LEF" --lef "$ST/views/mde_top.lef" \
    --rules "$BUILD/rules/rules.json"
step vt_spare_partition python3 scripts/vt_share.py "$SP/final.def"
step vt_spare_top python3 scripts/vt_share.py "$ST/final.def"
step spares_partition python3 scripts/spare_report.py --level partition --def "$SP/final.def" \
    --settings flow/mde_partition/spares.tcl
step spares_top python3 scripts/spare_report.py --level top --def "$ST/final.def" --lef "$SPARE_LEF" \
    --settings flow/mde_top/spares.tcl --settings flow/mde_top/place.tcl
step scan_spare_partition make spare-partition SPARE_TARGETS="scanshift SCANSHIFT_STAGE=final"
step scan_spare_top make spare-top SPARE_TARGETS="scanshift SCANSHIFT_STAGE=final"
for level in partition top; do
    folder=$SP
    [ $level = top ] && folder=$ST
    step setup_spare_$level python3 scripts/report_value.py "$folder/reports/final_timing.rpt" setup_wns_ps --min 0
    step hold_spare_$level python3 scripts/report_value.py "$folder/reports/final_timing.rpt" hold_wns_ps --min 0
    step drc_spare_$level python3 scripts/report_value.py "$folder/reports/route_checks.rpt" router_markers --max 0
done
step flat_timing_spares make spare-top SPARE_TARGETS=flat
step scan_enable_spare_partition make spare-partition SPARE_TARGETS=scan-enable
step scan_enable_spare_top make spare-top SPARE_TARGETS=scan-enable
step equivalence_spare_partition make spare-partition SPARE_TARGETS="equiv EQUIV_STAGE=final"
step equivalence_spare_top make spare-top SPARE_TARGETS="equiv EQUIV_STAGE=final"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
