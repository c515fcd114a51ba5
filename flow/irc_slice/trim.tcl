# ----------------------------------------------------------------------------
# trim.tcl : irc_slice port-path threshold trim on the routed slice
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../lib/revb.tcl
source [file dirname [info script]]/../lib/clock.tcl

set design     irc_slice
set build_dir  build/irc_slice
set report_dir $build_dir/reports
set macros     {fakeram_256x128 fakeram7_64x256}
set sdcs       [dict create func constraints/irc_slice.func.sdc shift constraints/irc_slice.shift.sdc]

# ============================================================================
# Scenes on the extracted route
# ============================================================================

set liberty [read_corner_liberty {SS FF} $macros]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_spef -name final $build_dir/6_final.spef
define_mode_scenes $sdcs $liberty final
report_scenes trim_start $report_dir
log_step load

# ============================================================================
# Threshold trim of the input paths
# ============================================================================

# Hold repair on estimates inserts whole BUFx2 cells, about 23 ps at FF and
# 42 ps at SS each, and the input paths ended with too much hold delay for
# their setup window or too little for hold (runs/slice_rebuild.rst). On
# the routed slice each buffer between an input port and its register is
# swapped one threshold at a time, faster where setup fails and hold keeps
# hold_floor, slower where hold fails and setup keeps setup_floor. A swap
# keeps the footprint and pins, so the route stands.
set hold_floor  2.0
set setup_floor 2.0

proc path_buffers {pin} {
    set block [ord::get_db_block]
    set inst [$block findInst [file dirname $pin]]
    set net [[$inst findITerm [file tail $pin]] getNet]
    set found {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        lappend found $driver
        set net [[$driver findITerm A] getNet]
    }
    return $found
}

proc flavour_step {master direction} {
    set ladder {_R _L _SL}
    if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master match base flavour]} {
        return ""
    }
    set index [expr {[lsearch $ladder $flavour] + $direction}]
    if {$index < 0 || $index >= [llength $ladder]} {
        return ""
    }
    return $base[lindex $ladder $index]
}

proc pin_slacks {pin} {
    set object [get_pins $pin]
    return [list [sta::time_sta_ui [get_property $object slack_max]] [sta::time_sta_ui [get_property $object slack_min]]]
}

set db [ord::get_db]
set swaps 0
set endpoints 0
foreach clock_pin [port_register_clock_pins {core_clk scan_en} INPUT] {
    set pin [file dirname $clock_pin]/D
    lassign [pin_slacks $pin] setup hold
    if {$setup >= 0 && $hold >= 0} continue
    incr endpoints
    set buffers [path_buffers $pin]
    set direction [expr {$setup < 0 ? 1 : -1}]
    set changed 1
    while {$changed} {
        set changed 0
        foreach buffer $buffers {
            lassign [pin_slacks $pin] setup hold
            if {($direction > 0 && $setup >= 0) || ($direction < 0 && $hold >= 0)} break
            set old [[$buffer getMaster] getName]
            set new [flavour_step $old $direction]
            if {$new eq ""} continue
            $buffer swapMaster [$db findMaster $new]
            lassign [pin_slacks $pin] new_setup new_hold
            if {($direction > 0 && $new_hold < $hold_floor && $new_hold < $hold) ||
                ($direction < 0 && $new_setup < $setup_floor && $new_setup < $setup)} {
                $buffer swapMaster [$db findMaster $old]
                continue
            }
            incr swaps
            set changed 1
        }
    }
}
utl::info FLW 115 "$swaps threshold swaps on $endpoints input paths that missed setup or hold"
report_scenes trim_end $report_dir
set path $report_dir/trim_end.endpoints.rpt
report_checks -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 > $path
report_checks -path_delay min -format end -group_path_count 40 -endpoint_path_count 1 >> $path
log_step trim

# ============================================================================
# Files
# ============================================================================

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build_dir/6_final.v
log_step write
