# Synthesis

source flow/lib/platform.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl
set out build/$block/synth
file mkdir $out

# read libraries as cell definitions
set cell_libs [cell_liberty slow $flow_vts]
foreach lib [concat $cell_libs [macro_liberty $macro_masters]] {
    yosys read_liberty -lib $lib
}

# read the design
set rtl [split [string trim $::env(RTL)]]
yosys read_slang --ignore-assertions --top $design {*}$rtl
yosys hierarchy -check -top $design

# generic synthesis, flat
yosys synth -top $design -flatten -noabc -booth
yosys opt_clean -purge

# name every flop after the register it holds
yosys splitnets
yosys rename -wire t:*DFF*

# map flops and logic to the primary Vt
set map_libs [cell_liberty slow $synth_vt]
set seq_lib [lsearch -inline -glob $map_libs *SEQ*]
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt -undriven -purge

# Map for delay at the clock period. The constraint file gives ABC the
# driver and load that it sizes against.
set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell $abc_driver"
puts $fh "set_load $abc_load"
close $fh
set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}
yosys abc -D $clock_period -constr $constr {*}$liberty_args {*}$dont_use_args

# ties, buffers and clean-up
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf {*}$synth_buffer
yosys opt_clean -purge
yosys check -assert

# report and write
set stat_args {}
foreach lib [concat $cell_libs [macro_liberty $macro_masters]] {
    lappend stat_args -liberty $lib
}
yosys tee -o $out/cells.rpt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
