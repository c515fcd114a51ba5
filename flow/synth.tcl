# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of one level at SS
# ----------------------------------------------------------------------------

yosys -import
source [file dirname [info script]]/lib/kit.tcl

set design  $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

# Views
set cell_libs  [kit_liberty SS]
set macro_libs [macro_liberty $::env(MACROS)]
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib $lib
}

# Front end
set slang_args [list --top $design --ignore-assertions]
if {$::env(LANES) ne ""} {
    lappend slang_args -G LANES=$::env(LANES)
}
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
if {$::env(KEEP_MODULES) ne ""} {
    lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Lanes may stay modules of their own so that ABC maps each on its own
foreach module $::env(KEEP_MODULES) {
    select -module $module
    setattr -mod -set keep_hierarchy 1
    select -clear
}

# Every RTL flop is kept under its own name, so that the RTL equivalence
# check pairs registers by name. The steps of synth are written out because
# its opt calls take no options: -keepdc leaves flops of unknown start value
# unmerged and keeps the register wires that name them, and -nodffe -nosdff
# stop enable folding, which ties off a flop that holds a constant once loaded
# (entry_last[1:0]). ASAP7 has no enable or sync-reset flops, so the folded
# logic came back as gates anyway. FSM extraction is left out: its one-hot
# recoding put new state bits under the old register names.
set flop_opts {-keepdc -nodffe -nosdff}
yosys proc
opt_clean
setattr -set keep 1 t:\$*dff*

# Generic synthesis
flatten
opt_expr -keepdc
opt_clean
opt {*}$flop_opts
opt {*}$flop_opts
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt {*}$flop_opts
memory -nomap
opt_clean
opt -fast -full {*}$flop_opts
memory_map
opt -full {*}$flop_opts
techmap -map +/techmap.v -map +/choices/kogge-stone.v

# An output flop that only ever loads a constant is still tied off, since
# the interface holds reserved bits (slice word bit 255) low from reset. The
# second pass ties what the first one's enable folding leaves.
opt_dff o:* %ci1 t:\$_*DFF* %i
opt_dff o:* %ci1 t:\$_*DFF* %i

opt -fast {*}$flop_opts
abc
opt -fast {*}$flop_opts
chformal -remove
delete t:\$print
opt -purge {*}$flop_opts

# Flops keep their register names for the equivalence and crossing checks
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Flops: DFFHQx4 has no scan twin, so only the QN flops are used
set seq_lib [lindex $cell_libs 0]
dfflibmap -liberty $seq_lib -dont_use *DFFHQx4* -dont_use *DFFLQ* -dont_use *ASRHQN* -dont_use *DHL* -dont_use *DLL*
opt {*}$flop_opts

# Combinational mapping
# The and-or cells below left most of the first detailed-route pass's M2
# end-of-line keep-outs between two nets of their own pins (0.12 to 1.0
# markers a cell, against 0.01 for the simple gates; runs/slice_rebuild.rst),
# so they are not mapped; flow/lib/flow.tcl bars them from repair too
set dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* {*}$::pin_access_dont_use]
set abc_args [list -D $::env(SYNTH_DELAY) -constr $out_dir/abc.constr]
foreach lib $cell_libs {
    lappend abc_args -liberty $lib
}
foreach cell $dont_use {
    lappend abc_args -dont_use $cell
}
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell BUFx4_ASAP7_75t_R"
puts $constr "set_load 10.0"
close $constr
abc {*}$abc_args

setundef -zero
splitnets
opt_clean -purge
# One tie cell for every constant pin, so that no tie net crosses the block
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Hardened blocks are instantiated bare: their parameters are fixed inside
foreach module $::env(BLACKBOXES) {
    set dump [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# Reports
tee -o $out_dir/reports/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args

# Cells per kind and flavour
set counts [dict create cells 0 flops 0 buffers 0 ties 0 clock_gates 0 macros 0 L 0 R 0 SL 0]
set stat [open $out_dir/reports/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
    if {![regexp {^\s+(\d+)\s+[-\d.eE+]+\s+(\S+)$} $line -> count cell]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
        dict incr counts cells $count
        dict incr counts $flavour $count
        if {[string match DFF* $cell] || [string match SDF* $cell]} { dict incr counts flops $count }
        if {[string match BUF* $cell]} { dict incr counts buffers $count }
        if {[string match TIE* $cell]} { dict incr counts ties $count }
        if {[string match ICG* $cell]} { dict incr counts clock_gates $count }
    } elseif {$cell in [concat $::env(MACROS) $::env(BLACKBOXES)]} {
        dict incr counts macros $count
    }
}
close $stat
set summary [open $out_dir/reports/synth_summary.txt w]
puts $summary "$design standard cells"
foreach key {cells flops buffers ties clock_gates macros} {
    puts $summary [format "  %-12s %8d" $key [dict get $counts $key]]
}
set total [expr {max(1, [dict get $counts cells])}]
foreach flavour {L R SL} {
    puts $summary [format "  %-12s %8d  %5.1f%%" ${flavour}VT [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
close $summary

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
