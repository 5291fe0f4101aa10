# ============================================================================
# abc_result.sh    Result line from an ABC log
# ============================================================================

# abc_result LOG: prints "result: ..." for the runner
abc_result() {
    local log=$1
    local frame
    if grep -q 'Property proved\|Networks are equivalent' "$log"; then
        echo "result: proved"
    elif frame=$(grep -o 'was asserted in frame [0-9]*' "$log" | head -1 | grep -o '[0-9]*$'); [ -n "$frame" ]; then
        echo "result: not equivalent at frame $frame"
    elif grep -q 'NOT EQUIVALENT' "$log"; then
        echo "result: not equivalent at frame $(grep -o 'frame [0-9]*' "$log" | tail -1 | grep -o '[0-9]*')"
    elif grep -q 'UNDECIDED\|Reached timeout\|No output asserted' "$log"; then
        echo "result: undecided after $(grep -o 'Time = *[0-9.]* sec' "$log" | tail -1 | grep -o '[0-9.]*') s"
    else
        echo "result: error (no verdict in $log)"
    fi
}
