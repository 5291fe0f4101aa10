#!/usr/bin/env bash
# ============================================================================
# equiv.sh    Equivalence of a level's netlist with its RTL
# ============================================================================

set -uo pipefail

stage_dir=$STAGE_DIR
equiv_dir=$stage_dir/equiv
logs=$stage_dir/logs
stages=$stage_dir/synth_stages
pin=(taskset -c "$CPUS")

fail() {
    echo "EQUIV FAIL: $TOP: $*"
    exit 1
}

# yaml_list ITEM...: a flow list of quoted items
yaml_list() {
    local list=""
    local item
    for item in "$@"; do
        list+="${list:+, }'$item'"
    done
    echo "[$list]"
}

# The RTL and the other inputs of synthesis must be those that made the
# stages, or the proof compares two different designs.
test -f "$stages/hints.lec" || fail "no synthesis stages in $stages, so synthesis must run again"
grep -E '^[0-9a-f]{64}  ' "$stage_dir/synth.stamp" | sha256sum --check --quiet > /dev/null 2>&1 ||
    fail "the inputs of synthesis changed since $stage_dir/synth.v was made"
test -e "$EQUIV_SOURCE" || fail "no $EQUIV_SOURCE"
rm -rf "$equiv_dir"
mkdir -p "$equiv_dir" "$logs"

# ----------------------------------------------------------------------------
# Netlist and its compared copy
# ----------------------------------------------------------------------------

start=$SECONDS
EQUIV_DIR=$equiv_dir "${pin[@]}" laypnr -threads "$THREADS" -no_init -no_splash -exit \
    -log "$logs/equiv_netlist.log" tools/equiv_netlist.tcl > /dev/null 2>&1 ||
    { tail -20 "$logs/equiv_netlist.log"; fail "no netlist from $EQUIV_SOURCE"; }
netlist_time=$((SECONDS - start))

# ----------------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------------

# A metal ECO puts spare flops in the place of new RTL registers, and their
# spare names leave the checker without a partner for them (no relation
# found, run r055). The hints then gain a last stage: the compared netlist
# with those flops under the names that synthesis gave the registers. Hints
# are not believed, so every step of the chain, this one too, is proved.
hints=synth_stages
renamed=""
if [ -n "${EQUIV_REGISTERS:-}" ]; then
    test -f "$EQUIV_REGISTERS" || fail "no register table $EQUIV_REGISTERS"
    test -f "$stages/ladder.txt" || fail "no register ladder in $stages"
    cp -r "$stages" "$equiv_dir/hints"
    renamed=$(python3 - "$EQUIV_REGISTERS" "$stages/ladder.txt" "$equiv_dir/netlist_compared.v" \
        "$equiv_dir/hints/renamed.v" <<'EOF'
import re
import sys

table, ladder, netlist, out = sys.argv[1:]
synthesized = {}
for line in open(ladder):
    fields = line.rstrip("\n").split("\t")
    if len(fields) >= 3 and fields[1] == "kept":
        synthesized[fields[0]] = fields[2]

text = open(netlist).read()
done = []
for line in open(table):
    if not line.strip() or line.startswith("#"):
        continue
    instance, register = line.split()
    if register not in synthesized:
        sys.exit(f"register {register} is not a kept register of the synthesis ladder")
    name = synthesized[register]
    pattern = re.compile(r"^(\s+\S+\s+)" + re.escape(instance) + r"(\s*\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + "\\" + name + " " + match.group(2), text)
    if count != 1:
        sys.exit(f"instance {instance} found {count} times in the netlist")
    done.append(f"{instance}={name}")
open(out, "w").write(text)
print(" ".join(done))
EOF
    ) || fail "no renamed netlist for the hints: $renamed"
    {
        grep -v '^guide ' "$stages/hints.lec"
        echo "middle renamed renamed.v $TOP"
        echo "$(grep '^guide ' "$stages/hints.lec") renamed"
    } > "$equiv_dir/hints/hints.lec"
    hints=equiv/hints
fi

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------

# Hardened blocks and the SRAMs are boxes on both sides, compared at their
# pins. The SRAMs become boxes through their libraries.
start=$SECONDS
options=(--top "$TOP" --threads "$THREADS")
for lib in $SLOW_LIBS $MACRO_LIBS; do
    options+=(--lib "$lib")
done
for module in $BLACKBOXES; do
    options+=(--blackbox "$module")
done
for port in $EQUIV_REMOVED_PORTS; do
    options+=(--remove-port "$port")
done
"${pin[@]}" gatesyn ref "${options[@]}" -o "$equiv_dir/reference.v" \
    --findings "$equiv_dir/findings.txt" $RTL_FILES > "$logs/equiv_reference.log" 2>&1 ||
    { tail -20 "$logs/equiv_reference.log"; fail "no reference from the RTL"; }
reference_time=$((SECONDS - start))

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

held=""
for pair in $EQUIV_HELD; do
    held+="${held:+, }${pair%%=*}: ${pair#*=}"
done

# Paths are relative to the real stage folder, where the check runs
{
    echo "input_paths:"
    echo "  - ['equiv/reference.v', 'equiv/reference.v.boxes']"
    echo "  - ['equiv/netlist_compared.v', 'equiv/reference.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: $(yaml_list $SLOW_LIBS $MACRO_LIBS)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(yaml_list $EQUIV_CLOCKS)"
    echo "constants: {$held}"
    echo "hints: ['$hints']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "report_json: 'equiv/report.json'"
    echo "log_file: 'equiv/eqcheck.log'"
} > "$equiv_dir/job.yaml"

# The checker takes several clocks only with its pulse and crossing guard
# off. Crossings and glitches then go unchecked, which the verdict says.
clock_count=$(echo $EQUIV_CLOCKS | wc -w)
if [ "$clock_count" -gt 1 ]; then
    echo "control_rule: off" >> "$equiv_dir/job.yaml"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in the
# folder it runs in, so it runs in the real stage folder, with its inputs
# one folder below.
start=$SECONDS
real_dir=$(realpath "$stage_dir")
(cd "$real_dir" && "${pin[@]}" eqcheck --config equiv/job.yaml) > "$logs/equiv.log" 2>&1
status=$?
proof_time=$((SECONDS - start))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

source_name=$(basename "$EQUIV_SOURCE")
echo "equiv: $TOP, netlist of $source_name against the RTL"
echo "equiv: times ${netlist_time} s netlist, ${reference_time} s reference, ${proof_time} s proof"
grep -v '^\s*$' "$equiv_dir/findings.txt" 2>/dev/null | grep -v '^/\*\|^#' |
    awk '$1 !~ /^(wire|memory|module|file|box)$/ {print "equiv: reference finding: " $0}'
if [ -f "$equiv_dir/report.json" ]; then
    python3 - "$equiv_dir/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
for assumption in report.get("assumes", []):
    print(f"equiv: assumed: {assumption}")
EOF
fi
if [ -n "$renamed" ]; then
    echo "equiv: hints: a last stage names the spare flops as synthesis did: $renamed"
fi
echo "equiv: unchecked: the ports $EQUIV_REMOVED_PORTS, left out of both designs"
echo "equiv: unchecked: scan shift, since $EQUIV_HELD is held"
if [ "$clock_count" -gt 1 ]; then
    echo "equiv: unchecked: crossings between $EQUIV_CLOCKS and glitches, with control_rule off"
fi
for module in $BLACKBOXES; do
    echo "equiv: unchecked here: the inside of $module, a box with its own proof at its own level"
done
grep -h 'diagnosis\|Verdict' "$logs/equiv.log" | sed 's/^.*\] \[eqcheck\] /equiv: /' | cut -c1-400

case $status in
    0) echo "EQUIV PASS: $TOP, $source_name, ${proof_time} s, report $equiv_dir/report.json"
       exit 0 ;;
    1) fail "not equivalent, log $logs/equiv.log" ;;
    2) fail "no answer (budget ${EQUIV_WALL} s), log $logs/equiv.log" ;;
    3) fail "netlist refused, log $logs/equiv.log" ;;
    4) fail "job, library or reference refused, log $logs/equiv.log" ;;
    *) fail "checker exit $status, log $logs/equiv.log" ;;
esac
