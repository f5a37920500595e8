#!/bin/bash
# Unit bench of the sketch front end

set -u
out=${CHECK_OUT:-build/checks/unit}
patch_file=${PATCH:-}
mkdir -p "$out"

fail() {
    echo "unit: FAIL, $*"
    exit 1
}

for tool in verilator patch; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done

# Copy the RTL, with PATCH applied where one is given.
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
cp rtl/ewc_pkg.sv rtl/ewc_clock_gate.sv rtl/ewc_sketch_frontend.sv "$out/rtl/"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "missing $patch_file"
    echo "unit: RTL patched with $patch_file"
    patch -s -p1 -d "$out" < "$patch_file" || fail "$patch_file does not apply"
fi

# Build and run the bench.
echo "unit: building, log in $out/build.log"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module ewc_sketch_frontend_tb -o bench \
    scripts/sim/extra_cells.v "$out/rtl/ewc_pkg.sv" "$out/rtl/ewc_clock_gate.sv" "$out/rtl/ewc_sketch_frontend.sv" \
    tb/ewc_sketch_frontend_tb.sv > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "the bench did not build"; }
echo "unit: running, log in $out/run.log"
"$out/obj/bench" +verilator+rand+reset+2 > "$out/run.log" 2>&1
status=$?
grep -E '^unit:|BENCH' "$out/run.log" | head -n 20
if [ $status -ne 0 ] || grep -q 'BENCH FAIL' "$out/run.log" || ! grep -q '^BENCH PASS' "$out/run.log"; then
    fail "sketch front end bench (see $out/run.log)"
fi
echo "unit: PASS"
