#!/bin/bash
# Bad inputs for the own sign-off scripts

set -u
out=${CHECK_OUT:-build/checks/selftest}
layout=${LAYOUT:-1}
slice_db=${SLICE_DB:-build/ewc_slice/final/ewc_slice.odb}
top_db=${TOP_DB:-build/ewc_top/final/ewc_top.odb}
top_place_db=${TOP_PLACE_DB:-build/ewc_top/place/ewc_top.odb}
slice_chains=${SLICE_CHAINS:-build/ewc_slice/place/scan_chains.txt}
export THREADS=${THREADS:-3}
mkdir -p "$out"
failed=0

# Run a check on a bad input. It must exit non-zero and print the text, so a
# check that passes, or fails for another reason, fails the test.
expect() {
    local name=$1 text=$2 log=$out/$1.log
    shift 2
    echo "selftest: $name expects '$text'"
    if "$@" > "$log" 2>&1; then
        echo "selftest: FAIL, $name passed (see $log)"
        failed=1
    elif ! grep -q -- "$text" "$log"; then
        echo "selftest: FAIL, no '$text' in $log"
        failed=1
    else
        echo "selftest: caught: $(grep -m1 -- "$text" "$log")"
    fi
}

# damage STEP SCRIPT ...: write a bad database from a good one
damage() {
    local step=$1 script=$2
    shift 2
    echo "selftest: writing $step"
    if ! env "$@" CHECK_OUT="$out" openroad -no_init -exit "$script" > "$out/$step.log" 2>&1; then
        echo "selftest: FAIL, could not write $step (see $out/$step.log)"
        exit 1
    fi
}

# slice bus row loaded on every sketch
expect sketch_row_on_token "BENCH FAIL.*slice bus row changed" \
    env PATCH=tests/cases/sketch_row_on_token.patch CHECK_OUT="$out/unit" bash scripts/unit_bench.sh

# reset synchronizer that never resets
expect xreset_stuck_sync "xreset: FAIL, [0-9]* samples of control outputs unknown" \
    env REPLACE=tests/cases/xreset_stuck_sync.sv CHECK_OUT="$out/xreset" bash scripts/check_xreset.sh

# path from one block instance into another that misses a 60 ps clock
expect flat_case "worst path u_block0/u_flop/QN -> u_block1/u_flop/D" \
    env FLAVOURS=L CORNER=slow MODE=case TOP_DESIGN=flat_top BLOCK_DESIGN=flat_block SDC=tests/cases/flat_case/case.sdc \
    PARASITICS=none NETLISTS="tests/cases/flat_case/block.v tests/cases/flat_case/top.v" TOP_SPEF= BLOCK_SPEF= \
    CHECK_OUT="$out/flat" sta -no_init -exit scripts/flat_timing.tcl

# exception that matches nothing, on a clock that the paths meet
expect flat_unmatched "flat: FAIL slow unmatched, 2 constraints match nothing" \
    env FLAVOURS=L CORNER=slow MODE=unmatched TOP_DESIGN=flat_top BLOCK_DESIGN=flat_block SDC=tests/cases/flat_case/unmatched.sdc \
    PARASITICS=none NETLISTS="tests/cases/flat_case/block.v tests/cases/flat_case/top.v" \
    CHECK_OUT="$out/flat" sta -no_init -exit scripts/flat_timing.tcl

# block parasitics read by instance path, with a net that names a missing cell
expect flat_spef "lines of parasitics not applied" \
    env FLAVOURS=L CORNER=slow MODE=spef TOP_DESIGN=flat_top BLOCK_DESIGN=flat_block SDC=tests/cases/flat_case/unmatched.sdc \
    PARASITICS=case BLOCK_SPEF=tests/cases/flat_case/block.spef \
    NETLISTS="tests/cases/flat_case/block.v tests/cases/flat_case/top.v" \
    CHECK_OUT="$out/flat" sta -no_init -exit scripts/flat_timing.tcl

# flat timing without its databases
expect flat_missing "flat: FAIL, missing" \
    env SLICE_DB="$out/no_such.odb" TOP_DB="$out/no_such.odb" CHECK_OUT="$out/flat_missing" bash scripts/check_flat_timing.sh

# global-route overflow in a cell that a slice edge cuts, in a channel cell, an unreadable report, and
# congestion that the router warns of without a report
for case in edge channel; do
    expect congestion_$case "congestion: FAIL, 1 overflow left" \
        env CASE=$case CHECK_OUT="$out/congestion" openroad -no_init -exit tests/cases/congestion_gate.tcl
done
expect congestion_unparsed "grt: unparsed congestion line" \
    env CASE=unparsed CHECK_OUT="$out/congestion" openroad -no_init -exit tests/cases/congestion_gate.tcl
# an incremental route that warns of congestion and writes no report
expect congestion_unreported "congestion: FAIL, unknown (congestion without a report)" \
    env CASE=unreported CHECK_OUT="$out/congestion" openroad -no_init -exit tests/cases/congestion_gate.tcl

if [ "$layout" = 1 ]; then
    for file in "$slice_db" "$top_db" "$top_place_db" "$slice_chains"; do
        [ -f "$file" ] || { echo "selftest: FAIL, missing $file"; exit 1; }
    done

    # one scan flop off the scan enable
    damage "scan_enable_cut.odb" tests/cases/scan_enable_cut.tcl DATABASE="$slice_db" CHAIN_FILE="$slice_chains" \
        OUTPUT="$out/scan_enable_cut.odb"
    expect scan_enable_cut "scan: chain 0 wrong" \
        env LEVEL=slice SLICE_DB="$out/scan_enable_cut.odb" SLICE_CHAINS="$slice_chains" CHECK_OUT="$out/scan" \
        bash scripts/check_scan.sh

    # a third of the slice in SLVT
    damage "vt_slvt_heavy.odb" tests/cases/vt_slvt_heavy.tcl DATABASE="$slice_db" OUTPUT="$out/vt_slvt_heavy.odb"
    expect vt_slvt_heavy "check_vt: FAIL SLVT is" \
        env DATABASE="$out/vt_slvt_heavy.odb" openroad -no_init -exit scripts/check_vt.tcl

    # sparse slice, wide channel, wide die
    damage "figures_slice" tests/cases/figures_damage.tcl BLOCK=ewc_slice DATABASE="$slice_db"
    damage "figures_top" tests/cases/figures_damage.tcl BLOCK=ewc_top DATABASE="$top_db"
    expect figures_sparse "check_floorplan: FAIL utilization" \
        env BLOCK=ewc_slice DATABASE="$out/sparse.odb" openroad -no_init -exit scripts/check_floorplan.tcl
    expect figures_channel "check_floorplan: FAIL channels" \
        env BLOCK=ewc_top DATABASE="$out/wide_channel.odb" openroad -no_init -exit scripts/check_floorplan.tcl
    expect figures_outline "check_floorplan: FAIL outline" \
        env BLOCK=ewc_top DATABASE="$out/wide_die.odb" openroad -no_init -exit scripts/check_floorplan.tcl

    # clock groups on the placed top, before its tree
    expect clock_groups_no_tree "clock_groups: FAIL no clock tree" \
        env CORNERS=slow DATABASE="$top_place_db" openroad -no_init -exit scripts/clock_groups.tcl

    # one top pin moved along its edge, and a final revision that does not exist
    damage "moved_pin.odb" tests/cases/revisions_moved_pin.tcl DATABASE="$top_db" OUTPUT="$out/moved_pin.odb"
    expect revisions_moved_pin "revisions: top pin req_stall DIFFERS" \
        env BASE="$top_db" FINAL="$out/moved_pin.odb" openroad -no_init -exit scripts/compare_revisions.tcl
    expect revisions_missing "revisions: FAIL, missing final database" \
        env BASE="$top_db" FINAL="$out/no_such.odb" openroad -no_init -exit scripts/compare_revisions.tcl

    # the final floorplan's frozen step, given that copy as the base revision, and no base at all
    expect frozen_moved_pin "floorplan: frozen pin req_stall DIFFERS" \
        env BLOCK=ewc_top DERIVED_ODB="$top_db" BASE_ODB="$out/moved_pin.odb" OUTPUT_ODB="$out/frozen.odb" \
        openroad -no_init -exit flow/ewc_top/frozen.tcl
    expect frozen_missing "floorplan: frozen FAIL, missing database" \
        env BLOCK=ewc_top DERIVED_ODB="$top_db" BASE_ODB="$out/no_such.odb" OUTPUT_ODB="$out/frozen.odb" \
        openroad -no_init -exit flow/ewc_top/frozen.tcl
else
    echo "selftest: the layout cases (scan, Vt, figures, clock groups, revisions, frozen outline) are left out, LAYOUT=0"
fi

if [ $failed -ne 0 ]; then
    echo "selftest: FAIL"
    exit 1
fi
echo "selftest: PASS, every bad input was caught"
