# Synthesis of the top logic at SS with ksd_slice as a black box: yosys -c flow/ksd_top/synth.tcl -> 1_synth.v
yosys -import
source $::env(KSD_CONFIG)
file mkdir $build_dir/reports

# Sources; the slice is a black box, from its timing model when the slice flow has written one
set sources $rtl_files
if {![llength $macro_libs] && [info exists ::env(KSD_SLICE_RTL)]} {
    lappend sources {*}$::env(KSD_SLICE_RTL)
}

# Synchronizer instances, from an elaboration that keeps the hierarchy. Each module instance then gets a
# module of its own named after its path, and the scan step keeps the flops below these paths plain.
foreach lib $macro_libs {
    read_liberty -lib -ignore_miss_func $lib
}
read_slang -D SYNTHESIS --best-effort-hierarchy --top $design --blackboxed-module ksd_slice {*}$sources
tee -q -o $build_dir/hierarchy.txt ls
set synchronizers {}
foreach line [split [read [open $build_dir/hierarchy.txt]] \n] {
    if {[regexp {^\s*(\w+)\$ksd_top\.(\S+)$} $line -> module path] && $module in $synchronizer_modules} {
        lappend synchronizers $path
    }
}
if {![llength $synchronizers]} { error "no instance of $synchronizer_modules found" }
set list [open $synchronizer_file w]
puts $list [join [lsort $synchronizers] \n]
close $list
design -reset

# Views
foreach lib [concat $libs_ss $macro_libs] {
    read_liberty -lib -ignore_miss_func $lib
}
read_slang -D SYNTHESIS --top $design --blackboxed-module ksd_slice {*}$sources
hierarchy -check -top $design

# Generic synthesis, adders as Kogge-Stone carry trees rather than the kit's full adders
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
renames -wire

# Clock gates. clockgate ties each test enable low; the scan step moves it to scan_en.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Flops, then logic mapped for delay at the clock period
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set lib_args {}
foreach lib $libs_ss {
    lappend lib_args -liberty $lib
}
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 4.0"
close $constraints
abc {*}$lib_args {*}$dont_use_args -constr $build_dir/abc.constr -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# Reports and netlist
tee -o $build_dir/reports/synth_check.txt check
tee -o $build_dir/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# A black box from the RTL keeps the slice's parameter defaults, which its abstract and timing model don't have
set netlist [open $build_dir/1_synth.v]
set text [read $netlist]
close $netlist
regsub -all {ksd_slice #\((?:[^()]|\([^()]*\))*\)} $text {ksd_slice} text
set instances [regexp -all {\mksd_slice \S+ +\(} $text]
if {$instances != 8} { error "expected 8 ksd_slice instances, found $instances" }
set netlist [open $build_dir/1_synth.v w]
puts -nonewline $netlist $text
close $netlist
