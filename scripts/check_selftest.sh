#!/bin/bash
# Bad inputs for the placement checks

set -u
block=${BLOCK:?}
database=${DATABASE:?}
work=build/$block/check/selftest
mkdir -p "$work"
failed=0

# Run a check on a damaged input. It must exit non-zero and print the text,
# so a check that passes, or fails for another reason, fails the test.
expect() {
    local script=$1 text=$2 log
    shift 2
    log=$work/$(basename "$script" .tcl).$(printf %s "$text" | tr -c 'a-zA-Z0-9' _).log
    echo "selftest: $script with $* expects '$text'"
    if env BLOCK="$block" CHECK_OUT="$work" "$@" openroad -no_init -exit "$script" > "$log" 2>&1; then
        echo "selftest: FAIL, the check passed (see $log)"
        failed=1
    elif ! grep -q -- "$text" "$log"; then
        echo "selftest: FAIL, no '$text' in $log"
        failed=1
    else
        echo "selftest: caught: $(grep -m1 -- "$text" "$log")"
    fi
}

# damage copies of the database
cat > "$work/damage.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set gate {}
set banks {}
foreach inst [\$block getInsts] {
    switch [[\$inst getMaster] getName] {
        fakeram7_64x256 { set gate \$inst }
        fakeram_256x64 { lappend banks \$inst }
    }
}
set banks [lsort -command {apply {{a b} {string compare [\$a getName] [\$b getName]}}} \$banks]

# rotate the gate SRAM so that its pins face the west boundary
set corner [list [[\$gate getBBox] xMin] [[\$gate getBBox] yMin]]
set origin [\$gate getLocation]
\$gate setPlacementStatus PLACED
\$gate setOrient R0
\$gate setLocation {*}\$corner
write_db $work/rotated.odb
\$gate setOrient MY
\$gate setLocation {*}\$origin
\$gate setPlacementStatus FIRM

# move one slot SRAM half a track onto its neighbour
set moved [lindex \$banks 1]
set home [\$moved getLocation]
lassign [[lindex \$banks 0] getLocation] x y
\$moved setPlacementStatus PLACED
\$moved setLocation [expr {\$x + 4000}] [expr {\$y + 24}]
write_db $work/overlap.odb
\$moved setLocation {*}\$home
\$moved setPlacementStatus FIRM

# cut a macro's supply pin off the grid
[\$gate findITerm VDD] disconnect
write_db $work/unpowered.odb
TCL
echo "selftest: writing damaged databases"
openroad -no_init -exit "$work/damage.tcl" > "$work/damage.log" 2>&1 || { echo "selftest: FAIL, could not damage $database (see $work/damage.log)"; exit 1; }

# damaged settings and constraints
sed -E 's/^set max_routing_layer .*/set max_routing_layer M7/' flow/$block/setup.tcl > "$work/setup_m7.tcl"
grep -q "max_routing_layer M7" "$work/setup_m7.tcl" || { echo "selftest: FAIL, no routing layer to change"; exit 1; }
sdc=$(sed -nE 's/^set sdc_func (.*)/\1/p' flow/$block/setup.tcl)
{ cat "$sdc"; echo 'set_false_path -from [get_ports no_such_port]'; } > "$work/unmatched.sdc"
grep -v -E '^set_input_delay .*data_inputs' "$sdc" > "$work/undelayed.sdc"
sed -E "s|^set sdc_func .*|set sdc_func $work/unmatched.sdc|" flow/$block/setup.tcl > "$work/setup_unmatched.tcl"
sed -E "s|^set sdc_func .*|set sdc_func $work/undelayed.sdc|" flow/$block/setup.tcl > "$work/setup_undelayed.tcl"
shift_sdc=$(sed -nE 's/^set sdc_shift (.*)/\1/p' flow/$block/setup.tcl)
{ cat "$shift_sdc"; echo 'set_case_analysis 1 [get_ports scan_en]'; } > "$work/scan_en_held.sdc"
sed -E "s|^set sdc_shift .*|set sdc_shift $work/scan_en_held.sdc|" flow/$block/setup.tcl > "$work/setup_scan_en_held.tcl"

# floorplan and scan targets
expect scripts/check_floorplan.tcl "FAIL orientation" DATABASE=$work/rotated.odb
expect scripts/check_floorplan.tcl "FAIL routing layers" DATABASE="$database" SETTINGS=$work/setup_m7.tcl

# placement checks
expect flow/lib/check.tcl "FAIL func constraints" DATABASE="$database" MODE=func SETTINGS=$work/setup_unmatched.tcl
expect flow/lib/check.tcl "FAIL func check_setup" DATABASE="$database" MODE=func SETTINGS=$work/setup_undelayed.tcl
expect flow/lib/check.tcl "FAIL shift check_setup" DATABASE="$database" MODE=shift SETTINGS=$work/setup_scan_en_held.tcl
expect flow/lib/check.tcl "overlap$" DATABASE=$work/overlap.odb MODE=func
expect flow/lib/check.tcl "off the M4 tracks" DATABASE=$work/overlap.odb MODE=func
expect flow/lib/check.tcl "FAIL supply pins off their nets" DATABASE=$work/unpowered.odb MODE=func

if [ $failed -ne 0 ]; then
    echo "selftest: FAIL"
    exit 1
fi
echo "selftest: PASS, every damaged input was caught"
