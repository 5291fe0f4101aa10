#!/usr/bin/env bash
# ============================================================================
# test_checks.sh    Layout checks against their good and bad cases
# ============================================================================

set -u
# --cases fixed: only the committed cases, which need no build;
# --cases layouts: only the cases cut from built layouts (the spare
# levels and the start of the spare partition); all (default): both.
selection=all
if [ "${1:-}" = --cases ]; then
    selection=${2:-}
    shift 2
fi
case $selection in
    all|fixed|layouts) ;;
    *) echo "test_checks.sh: --cases wants fixed, layouts or all, not '$selection'"; exit 2 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/rules
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "ok    $1"; }
fail() { failed=$((failed + 1)); echo "FAIL  $1"; }

# Runs a check and wants an exit code and, per rule, a status word.
# expect NAME CODE "RULE STATUS ..." -- COMMAND ...
expect() {
    local name=$1 code=$2 wanted=$3
    shift 4
    "$@" > "$scratch/$name.log" 2>&1
    local got=$?
    if [ "$got" -ne "$code" ]; then
        fail "$name: exit $got, wanted $code"
        sed 's/^/      /' "$scratch/$name.log"
        return
    fi
    set -- $wanted
    while [ $# -gt 0 ]; do
        local rule=$1 status=$2
        shift 2
        [ "$status" = "NOT" ] && { status="NOT JUDGED"; shift; }
        if ! grep -Eq "^$rule +.* $status\$" "$scratch/$name.log"; then
            fail "$name: $rule is not $status"
            sed 's/^/      /' "$scratch/$name.log"
            return
        fi
    done
    pass "$name"
}

rules() { python3 "$root/scripts/mfg_rules.py" check --rules "$scratch/rules/rules.json" "$@"; }
floorplan() { python3 "$root/scripts/check_floorplan.py" --rules "$scratch/rules/rules.json" "$@"; }

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

if python3 "$root/scripts/mfg_rules.py" derive --out "$scratch/rules" > "$scratch/derive.log" 2>&1 \
    && tclsh <<EOF > "$scratch/tcl.log" 2>&1
source $scratch/rules/rules.tcl
foreach name {mfg_padded_masters mfg_pad_sites mfg_clock_layers_partition mfg_clock_layers_top
              mfg_m7_pitch mfg_m7_offset mfg_m7_reserved_every} {
    if {![info exists \$name]} { puts "missing \$name"; exit 1 }
}
if {\$mfg_pad_sites != 1 || \$mfg_m7_reserved_every != 4} { exit 1 }
if {\$mfg_clock_layers_partition ne {M5 M6} || \$mfg_clock_layers_top ne {M6 M7}} { exit 1 }
if {\$mfg_m7_pitch != 0.064 || \$mfg_m7_offset != 0.016} { puts "M7 grid \$mfg_m7_pitch \$mfg_m7_offset"; exit 1 }
if {[lsearch \$mfg_padded_masters SDFHx1_ASAP7_75t_R] < 0} { puts "SDFHx1 not padded"; exit 1 }
if {[lsearch \$mfg_padded_masters ICGx1_ASAP7_75t_R] >= 0} { puts "ICGx1 padded"; exit 1 }
EOF
then
    pass "derive: rules.tcl sources in Tcl with the kit's M7 grid and padded masters"
else
    fail "derive"
    cat "$scratch/derive.log" "$scratch/tcl.log" 2>/dev/null | sed 's/^/      /'
    echo "$passed passed, $((failed)) failed"
    exit 1
fi

if [ "$selection" != layouts ]; then
# Committed cases match their generator
mkdir -p "$scratch/cases"
python3 "$cases/make_cases.py" "$scratch/cases"
stale=""
for file in "$scratch"/cases/*; do
    cmp -s "$file" "$cases/$(basename "$file")" || stale="$stale $(basename "$file")"
done
if [ -z "$stale" ]; then pass "cases match make_cases.py"; else fail "cases differ from make_cases.py:$stale"; fi

# ----------------------------------------------------------------------------
# Rules R1 to R3
# ----------------------------------------------------------------------------

for level in partition top; do
    lef=$cases/rules_$level.lef
    expect "$level good" 0 "R1 PASS R2 PASS R3 PASS R3-abstract PASS" -- \
        rules --level $level --def "$cases/${level}_good.def" --lef "$lef"
    expect "$level placed" 2 "R1 PASS R2 NOT JUDGED R3 NOT JUDGED" -- \
        rules --level $level --def "$cases/${level}_placed.def" --lef "$lef"
    expect "$level R1 abutting" 1 "R1 FAIL R2 PASS R3 PASS" -- \
        rules --level $level --def "$cases/${level}_r1_abut.def" --lef "$lef"
    expect "$level R1 shared site" 1 "R1 FAIL R2 PASS R3 PASS" -- \
        rules --level $level --def "$cases/${level}_r1_shared.def" --lef "$lef"
    expect "$level R2 low trunk" 1 "R1 PASS R2 FAIL R3 PASS" -- \
        rules --level $level --def "$cases/${level}_r2_low.def" --lef "$lef"
    expect "$level abstract on M7" 1 "R3 PASS R3-abstract FAIL" -- \
        rules --level $level --def "$cases/${level}_good.def" --lef "$cases/rules_${level}_m7.lef"
    expect "$level no abstract" 2 "R1 PASS R3 PASS R3-abstract NOT JUDGED" -- \
        rules --level $level --def "$cases/${level}_good.def"
done

lef=$cases/rules_partition.lef
expect "partition placed R1" 1 "R1 FAIL R2 NOT JUDGED" -- \
    rules --level partition --def "$cases/partition_placed_r1.def" --lef "$lef"
expect "partition R2 on M7" 1 "R2 FAIL" -- \
    rules --level partition --def "$cases/partition_r2_high.def" --lef "$lef"
expect "partition R3 M7 strap" 1 "R1 PASS R2 PASS R3 FAIL" -- \
    rules --level partition --def "$cases/partition_r3_m7.def" --lef "$lef"

lef=$cases/rules_top.lef
expect "top R3 wire" 1 "R1 PASS R2 PASS R3 FAIL" -- \
    rules --level top --def "$cases/top_r3_wire.def" --lef "$lef"
expect "top R3 wide strap" 1 "R1 PASS R2 PASS R3 FAIL" -- \
    rules --level top --def "$cases/top_r3_wide.def" --lef "$lef"
expect "top R3 track grid" 1 "R3 FAIL" -- \
    rules --level top --def "$cases/top_r3_grid.def" --lef "$lef"

expect "unparsed DEF section" 2 "" -- rules --level partition --def "$cases/broken.def"
expect "missing DEF" 2 "" -- rules --level partition --def "$scratch/none.def"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

part=(--level partition --lef "$cases/rules_ram.lef" --settings "$cases/floorplan.mk")
expect "floorplan partition good" 0 "F-util PASS F-pins PASS F-macros PASS F-keepout PASS F-layers PASS F-scan PASS" -- \
    floorplan "${part[@]}" --def "$cases/fp_partition_good.def"
expect "floorplan partition utilization" 1 "F-util FAIL F-pins PASS" -- \
    floorplan "${part[@]}" --def "$cases/fp_partition_util.def"
expect "floorplan partition utilization at the floorplan" 0 "F-util PASS" -- \
    floorplan "${part[@]}" --def "$cases/fp_partition_util.def" --floorplan-def "$cases/fp_partition_good.def"
expect "floorplan partition pins" 1 "F-util PASS F-pins FAIL" -- \
    floorplan "${part[@]}" --def "$cases/fp_partition_pins.def"
expect "floorplan partition macro" 1 "F-macros FAIL F-keepout PASS" -- \
    floorplan "${part[@]}" --def "$cases/fp_partition_macro.def"
expect "floorplan partition halo" 1 "F-macros PASS F-keepout FAIL" -- \
    floorplan "${part[@]}" --def "$cases/fp_partition_halo.def"
expect "floorplan partition chains" 1 "F-scan FAIL" -- \
    floorplan "${part[@]}" --def "$cases/fp_partition_chains.def"
expect "floorplan partition unstitched" 2 "F-util PASS F-scan NOT JUDGED" -- \
    floorplan "${part[@]}" --def "$cases/fp_partition_unstitched.def"
expect "floorplan partition layers" 1 "F-layers FAIL" -- \
    floorplan --level partition --lef "$cases/rules_ram.lef" --settings "$cases/floorplan_m7.mk" \
    --def "$cases/fp_partition_good.def"
expect "floorplan partition Tcl settings" 0 "F-keepout PASS F-layers PASS" -- \
    floorplan --level partition --lef "$cases/rules_ram.lef" --settings "$cases/floorplan.tcl" \
    --def "$cases/fp_partition_good.def"
expect "floorplan partition clock layers" 1 "F-keepout PASS F-layers FAIL" -- \
    floorplan --level partition --lef "$cases/rules_ram.lef" --settings "$cases/floorplan_clock.tcl" \
    --def "$cases/fp_partition_good.def"
expect "floorplan partition no settings" 2 "F-layers NOT JUDGED F-keepout NOT JUDGED" -- \
    floorplan --level partition --lef "$cases/rules_ram.lef" --def "$cases/fp_partition_good.def"
expect "floorplan missing LEF" 2 "" -- \
    floorplan --level partition --settings "$cases/floorplan.mk" --def "$cases/fp_partition_good.def"

top=(--level top --lef "$cases/rules_ram.lef" --lef "$cases/mde_partition.lef"
     --settings "$cases/floorplan_top.mk")
expect "floorplan top good" 0 "F-outline PASS F-partitions PASS F-pins PASS F-macros PASS F-keepout PASS F-layers PASS F-scan PASS" -- \
    floorplan "${top[@]}" --def "$cases/fp_top_good.def"
expect "floorplan top aspect" 1 "F-outline FAIL F-partitions PASS" -- \
    floorplan "${top[@]}" --def "$cases/fp_top_aspect.def"
expect "floorplan top mirror" 1 "F-outline PASS F-partitions FAIL" -- \
    floorplan "${top[@]}" --def "$cases/fp_top_mirror.def"
expect "floorplan top channel" 1 "F-partitions FAIL F-pins PASS" -- \
    floorplan "${top[@]}" --def "$cases/fp_top_channel.def"
expect "floorplan top corridor" 1 "F-partitions FAIL" -- \
    floorplan "${top[@]}" --def "$cases/fp_top_corridor.def"
expect "floorplan top candidate span" 1 "F-partitions PASS F-pins FAIL" -- \
    floorplan "${top[@]}" --def "$cases/fp_top_cand.def"
expect "floorplan top clock centre" 1 "F-pins FAIL" -- \
    floorplan "${top[@]}" --def "$cases/fp_top_clock.def"
expect "floorplan top corridor cell" 1 "F-pins PASS F-keepout FAIL" -- \
    floorplan "${top[@]}" --def "$cases/fp_top_corridor_cell.def"
expect "floorplan top mixed chain" 1 "F-keepout PASS F-scan FAIL" -- \
    floorplan "${top[@]}" --def "$cases/fp_top_mixed.def"
expect "floorplan top cleared flop" 1 "F-keepout PASS F-scan FAIL" -- \
    floorplan "${top[@]}" --def "$cases/fp_top_cleared.def"

fi  # fixed

# ----------------------------------------------------------------------------
# Spare-cell groups
# ----------------------------------------------------------------------------

spare_report() { python3 "$root/scripts/spare_report.py" "$@"; }
spare_case() { python3 "$root/tests/cases/spares/make_case.py" "$@"; }
spare_settings=(--settings "$root/flow/mde_partition/spares.tcl")

if [ "$selection" != layouts ]; then

expect "spare report without groups" 1 "S-groups FAIL S-distance NOT JUDGED" -- \
    spare_report --level partition --lef "$cases/rules_ram.lef" "${spare_settings[@]}" \
    --def "$cases/fp_partition_good.def"
expect "spare report missing DEF" 1 "" -- \
    spare_report --level partition "${spare_settings[@]}" --def "$scratch/none.def"
{ cat "$root/flow/mde_partition/spares.tcl"; echo "spare_pitch 20.0"; } > "$scratch/spares_unparsed.tcl"
expect "spare report unparsed setting" 1 "" -- \
    spare_report --level partition --lef "$cases/rules_ram.lef" \
    --settings "$scratch/spares_unparsed.tcl" --def "$cases/fp_partition_good.def"
fi  # fixed

if [ "$selection" != fixed ]; then
# The layouts of the spare stage, cut into faulty copies here. Absent
# inputs fail their cases by name rather than skip them.
build=${BUILD:-$root/build}
spare_lef=$build/spares/mde_partition/views/mde_partition.lef
for level in partition top; do
    def=$build/spares/mde_$level/final.def
    if [ "$level" = partition ]; then
        inputs=("$def" "$build/mde_partition/floorplan.def")
        spare=(--level partition "${spare_settings[@]}")
        plan=(--level partition --floorplan-def "$build/mde_partition/floorplan.def")
        move="a hold-buffer strip"
    else
        inputs=("$def" "$spare_lef" "$build/mde_top/floorplan.def")
        spare=(--level top --lef "$spare_lef" --settings "$root/flow/mde_top/spares.tcl"
               --settings "$root/flow/mde_top/place.tcl")
        plan=(--level top --floorplan-def "$build/mde_top/floorplan.def" --lef "$spare_lef")
        move="channel 0-1"
    fi
    for stage in floorplan grid place; do
        plan+=(--settings "$root/flow/mde_$level/$stage.tcl")
    done
    absent=""
    for file in "${inputs[@]}"; do
        [ -f "$file" ] || absent="$absent ${file#$root/}"
    done
    if [ -n "$absent" ]; then
        fail "spare cases of the $level: missing$absent, so none of them ran"
        continue
    fi

    expect "spare report $level good" 0 "S-groups PASS S-place PASS S-distance PASS S-ties PASS" -- \
        spare_report "${spare[@]}" --def "$def"
    expect "floorplan $level spares" 0 "F-keepout PASS F-scan PASS" -- \
        floorplan "${plan[@]}" --def "$def"
    for case in group move; do
        if ! spare_case $case "${spare[@]}" --def "$def" --out "$scratch/spare_$level.def" \
            > "$scratch/spare_case.log" 2>&1; then
            fail "spare report $level $case: the case was not made"
            sed 's/^/      /' "$scratch/spare_case.log"
            continue
        fi
        if [ $case = group ]; then
            expect "spare report $level without one group" 1 "S-groups PASS S-distance FAIL" -- \
                spare_report "${spare[@]}" --def "$scratch/spare_$level.def"
        else
            expect "spare report $level spare in $move" 1 "S-place FAIL" -- \
                spare_report "${spare[@]}" --def "$scratch/spare_$level.def"
        fi
    done
    if [ "$level" = partition ]; then
        if spare_case scan-input "${spare[@]}" --def "$def" --out "$scratch/spare_$level.def" \
            > "$scratch/spare_case.log" 2>&1; then
            expect "floorplan partition spare flop SI untied" 1 "F-util PASS F-scan FAIL" -- \
                floorplan "${plan[@]}" --def "$scratch/spare_$level.def"
        else
            fail "floorplan partition spare flop SI untied: the case was not made"
            sed 's/^/      /' "$scratch/spare_case.log"
        fi
    fi
    rm -f "$scratch/spare_$level.def"
done

# Start of the spare partition against its level without spares, and a copy of
# the start with one cell shifted by a site
start_def=$build/mde_partition/eco.def
released_def=$build/mde_partition/final.def
if [ -f "$start_def" ] && [ -f "$released_def" ]; then
    expect "start check good" 0 "" -- \
        python3 "$root/scripts/start_check.py" --start "$start_def" --released "$released_def"
    awk 'moved == 0 && /^ *- .* \+ PLACED \( [0-9]+ / { sub(/\( [0-9]+ /, "( 0 "); moved = 1 } { print }' \
        "$start_def" > "$scratch/start_moved.def"
    expect "start check moved cell" 1 "" -- \
        python3 "$root/scripts/start_check.py" --start "$scratch/start_moved.def" --released "$released_def"
    rm -f "$scratch/start_moved.def"
else
    fail "start check: $start_def or $released_def is missing, so neither case ran"
fi

fi  # layouts

if [ "$selection" != layouts ]; then
# ----------------------------------------------------------------------------
# Static drop of both levels
# ----------------------------------------------------------------------------

ir_report() {
    printf '{"checks": {"ir": {"items": [{"name": "drop/VDD", "text": "%s %% (at most 2)"}, {"name": "drop/VSS", "text": "%s %% (at most 2)"}]}}}\n' "$2" "$3" > "$scratch/$1.json"
}
ir_report ir_partition 0.7 0.8
ir_report ir_top_good 1.2 1.3
ir_report ir_top_high 1.2 2.3
echo '{"checks": {}}' > "$scratch/ir_none.json"
ir_total() { python3 "$root/scripts/ir_total.py" "$@"; }
expect "ir total good" 0 "" -- ir_total "$scratch/ir_partition.json" "$scratch/ir_top_good.json"
expect "ir total VSS over" 1 "" -- \
    ir_total "$scratch/ir_partition.json" "$scratch/ir_top_high.json"
expect "ir total no section" 2 "" -- ir_total "$scratch/ir_partition.json" "$scratch/ir_none.json"
expect "ir total missing report" 2 "" -- ir_total "$scratch/ir_partition.json" "$scratch/absent.json"

# Timing views of a hand-off: one clock pin and one clock-to-output arc
# at each corner, the fast view made from slow delays in the bad case
liberty_view() {
    cat > "$scratch/$1.lib" <<LIB
library ($1) {
  cell (block) {
    pin (clk) {
      clock : true;
      timing () { timing_type : max_clock_tree_path; cell_rise (scalar) { values ("$2"); } }
    }
    pin (data_out) {
      timing () { related_pin : "clk"; timing_type : rising_edge; cell_rise (scalar) { values ("$3"); } }
    }
  }
}
LIB
}
liberty_view view_ss 600 400
liberty_view view_tt 450 300
liberty_view view_ff 350 220
liberty_view view_ff_slow 590 390
handoff_timing() {
    python3 "$root/scripts/handoff_check.py" timing --name block --slow "$scratch/view_ss.lib" \
        --typical "$scratch/view_tt.lib" --fast "$scratch/$1.lib"
}
expect "handoff views good" 0 "" -- handoff_timing view_ff
expect "handoff fast view with slow delays" 1 "" -- handoff_timing view_ff_slow
expect "handoff view missing" 2 "" -- handoff_timing absent

fi  # fixed

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
