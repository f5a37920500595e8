#!/bin/bash
# Flat timing of ewc_top with its slices

set -u
slice_db=${SLICE_DB:-build/ewc_slice/final/ewc_slice.odb}
top_db=${TOP_DB:-build/ewc_top/final/ewc_top.odb}
slice_spef=${SLICE_SPEF:-}
top_spef=${TOP_SPEF:-}
corners=${CORNERS:-slow typical fast}
modes=${MODES:-func shift}
threads=${THREADS:-3}
out=${CHECK_OUT:-build/checks/flat}
mkdir -p "$out"

fail() {
    echo "flat: FAIL, $*"
    exit 1
}

# run STEP LOG COMMAND...: a tool run with its log, which must succeed
run() {
    local step=$1 log=$2
    shift 2
    echo "flat: $step, log in $log"
    if ! "$@" > "$log" 2>&1; then
        tail -n 15 "$log"
        fail "$step did not finish (see $log)"
    fi
}

for tool in openroad sta; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "$slice_db" "$top_db"; do
    [ -f "$file" ] || fail "missing $file"
done

# Take each level's routed parasitics as given, with {corner} in the name, or
# from beside its database. A level without them has its wires estimated from
# its placement.
[ -n "$slice_spef" ] || [ ! -f "${slice_db%.odb}.spef" ] || slice_spef=${slice_db%.odb}.spef
[ -n "$top_spef" ] || [ ! -f "${top_db%.odb}.spef" ] || top_spef=${top_db%.odb}.spef
slice_kind=$([ -n "$slice_spef" ] && echo routed || echo estimate)
top_kind=$([ -n "$top_spef" ] && echo routed || echo estimate)
parasitics="slice $slice_kind, top $top_kind"
echo "flat: parasitics of the slice: ${slice_spef:-placement estimate}"
echo "flat: parasitics of the top: ${top_spef:-placement estimate}"

# netlists, and estimated parasitics where needed
run "slice netlist" "$out/ewc_slice_views.log" env BLOCK=ewc_slice DATABASE="$slice_db" \
    ESTIMATE=$([ $slice_kind = estimate ] && echo 1 || echo 0) \
    CHECK_OUT="$out/ewc_slice" openroad -no_init -exit scripts/flat_views.tcl
run "top netlist" "$out/ewc_top_views.log" env BLOCK=ewc_top DATABASE="$top_db" \
    ESTIMATE=$([ $top_kind = estimate ] && echo 1 || echo 0) \
    CHECK_OUT="$out/ewc_top" openroad -no_init -exit scripts/flat_views.tcl
slice_spef=${slice_spef:-$out/ewc_slice/ewc_slice.spef}
top_spef=${top_spef:-$out/ewc_top/ewc_top.spef}

# Propagate the clocks once both levels have a clock tree, and keep them
# ideal before that.
slice_tree=$(sed -nE 's/^flat_views: clock tree of ([0-9]+) buffers/\1/p' "$out/ewc_slice_views.log")
top_tree=$(sed -nE 's/^flat_views: clock tree of ([0-9]+) buffers/\1/p' "$out/ewc_top_views.log")
[ -n "$slice_tree" ] && [ -n "$top_tree" ] || fail "no clock tree count in $out/*_views.log"
if [ "$slice_tree" -gt 0 ] && [ "$top_tree" -gt 0 ]; then
    clocks=propagated
else
    clocks=ideal
fi
echo "flat: clock trees of $slice_tree buffers in the slice and $top_tree at the top, so clocks $clocks"

# one sta session for each corner and mode, at most THREADS at a time
echo "flat: $slice_db in each slice, $top_db at the top, corners $corners, modes $modes"
sessions=()
for corner in $corners; do
    for mode in $modes; do
        block_parasitics=${slice_spef//\{corner\}/$corner}
        top_parasitics=${top_spef//\{corner\}/$corner}
        log=$out/${corner}_$mode.log
        sessions+=("$log")
        while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
            wait -n
        done
        echo "flat: $corner $mode started, log in $log"
        env CORNER=$corner MODE=$mode TOP_DESIGN=ewc_top BLOCK_DESIGN=ewc_slice SDC=constraints/ewc_top_$mode.sdc \
            PARASITICS="$parasitics" CLOCKS=$clocks NETLISTS="$out/ewc_slice/ewc_slice.v $out/ewc_top/ewc_top.v" \
            BLOCK_SPEF="$block_parasitics" TOP_SPEF="$top_parasitics" CHECK_OUT="$out" \
            timeout 1800 sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1 &
    done
done
wait

# verdict of each session
failed=0
for log in "${sessions[@]}"; do
    session=$(basename "$log" .log | tr _ ' ')
    grep -E '^flat: .* (setup|hold) worst|drivers without|^flat: [a-z]+ [a-z]+, Warning' "$log" || true
    if grep -q '^flat: PASS' "$log"; then
        echo "flat: $session PASS"
    else
        failed=$((failed + 1))
        verdict=$(grep -m1 '^flat: FAIL' "$log" | sed -E 's/^flat: FAIL [a-z]+ [a-z]+, //')
        echo "flat: $session FAIL: ${verdict:-no verdict, see $log}"
    fi
done
if [ $failed -ne 0 ]; then
    fail "$failed of ${#sessions[@]} corner and mode sessions have negative slack, constraints that match nothing, parasitics not applied, or no verdict (parasitics $parasitics, clocks $clocks)"
fi
echo "flat: PASS, setup and hold met in ${#sessions[@]} corner and mode sessions (parasitics $parasitics, clocks $clocks)"
