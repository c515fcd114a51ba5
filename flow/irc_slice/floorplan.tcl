# ----------------------------------------------------------------------------
# floorplan.tcl : irc_slice outline, macros, pins, grid and scan flops
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design
set_cell_rules
read_constraints constraints/irc_slice.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Cell area with scan flops
# ============================================================================

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ============================================================================
# Macros by data flow
# ============================================================================

# The banks stack in the east column with their pins facing west, the channel
# buffers in the west column with their pins facing east. The factor bank and
# buffer A sit next to the port strip, where the solver output and the input
# words enter.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set banks   [macros_of fakeram_256x128]
set buffers [macros_of fakeram7_64x256]
if {[llength $banks] != 2 || [llength $buffers] != 2} {
    utl::error FLW 30 "expected two banks and two channel buffers"
}
lassign $banks covariance_bank factor_bank
if {[string match -nocase *fac* [$covariance_bank getName]]} {
    lassign $banks factor_bank covariance_bank
}
lassign $buffers buffer_a buffer_b

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [size_of $factor_bank] bank_width bank_height
lassign [size_of $buffer_a] buffer_width buffer_height

# ============================================================================
# Outline
# ============================================================================

# The bank column sets the height: port strip, halo and two banks, the upper
# one flush with the top of the core
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
set core_height [snap [expr {$port_strip + $macro_halo + 2 * $bank_height}] $row_height]
set macro_base  [expr {$core_height - 2 * $bank_height}]

# Keep-out areas inside the core, all macros flush with the core edges
set bank_keepout   [expr {($bank_width + $macro_halo) * (2 * $bank_height + $macro_halo)}]
set buffer_keepout [expr {($buffer_width + $macro_halo) * (2 * $buffer_height + 2 * $macro_halo)}]
set free_area      [expr {$cell_area / $utilization}]
set core_width     [snap [expr {($free_area + $bank_keepout + $buffer_keepout) / $core_height}] $site_width]

# The outline was frozen at RTL freeze (specification section 6): the top's
# floorplan and the pin order rest on it. The width that the cell area would
# give is reported; a netlist that needs more room than the frozen outline
# stops here.
set sized_width $core_width
set core_width  [expr {[lindex $die_outline 0] - 2 * $core_margin}]
if {abs($core_height + 2 * $core_margin - [lindex $die_outline 1]) > 1e-6} {
    utl::error FLW 33 "core height $core_height does not fit the frozen outline $die_outline"
}
if {$sized_width > $core_width + 1e-6} {
    utl::warn FLW 34 [format "the cell area asks for a core %.3f um wide, the frozen outline gives %.3f um" $sized_width $core_width]
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 31 [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# ============================================================================
# Macro placement
# ============================================================================

set east [expr {$core_margin + $core_width - $bank_width}]
set west $core_margin
# place_macro puts the pins on the M4 tracks and may round up by one track
set base [expr {$core_margin + $macro_base - 0.048}]

# Abutted, the upper macro's lowest pin lay within M4 spacing of the lower
# macro's obstruction, and the router left a spacing violation at each
# stack. The lower macros sit six M4 tracks lower instead.
set stack_gap 0.288
set lower     [expr {$base - $stack_gap}]

place_macro -macro_name [$factor_bank getName]     -location [list $east $lower]                              -orientation R0
place_macro -macro_name [$covariance_bank getName] -location [list $east [expr {$base + $bank_height}]]       -orientation R0
place_macro -macro_name [$buffer_a getName]        -location [list $west $lower]                              -orientation MY
place_macro -macro_name [$buffer_b getName]        -location [list $west [expr {$base + $buffer_height}]]     -orientation MY

# ============================================================================
# Keep-outs and taps
# ============================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Starting utilization over the rows left beside the macros and halos
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set starting_utilization [expr {$cell_area / $row_area}]
odb::dbDoubleProperty_create $block starting_utilization $starting_utilization
utl::info FLW 32 [format "starting utilization %.3f" $starting_utilization]
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R

# ============================================================================
# Pins
# ============================================================================

# All ports sit on the south edge on M5: input words under the channel
# buffers, output words under the banks, control and test in between
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

set input_words  [ports_matching {in_*}]
set output_words [ports_matching {out_*}]
set control      [ports_matching {core_* scan_* cfg_* sts_*}]

set third [expr {$die_width / 3.0}]
set_io_pin_constraint -pin_names $input_words  -region bottom:[format %.3f $core_margin]-[format %.3f [expr {1.2 * $third}]]
set_io_pin_constraint -pin_names $control      -region bottom:[format %.3f [expr {1.2 * $third}]]-[format %.3f [expr {1.6 * $third}]]
set_io_pin_constraint -pin_names $output_words -region bottom:[format %.3f [expr {1.6 * $third}]]-[format %.3f [expr {$die_width - $core_margin}]]
foreach group [list $input_words $control $output_words] {
    set_io_pin_constraint -group -order -pin_names $group
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing -min_distance_in_tracks

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supplies are M4 straps across the macro, reached from the M5 straps
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# ============================================================================
# Scan flops
# ============================================================================

# Synthesis buffers go first, repair_design sizes the nets after placement
remove_buffers
swap_scan_flops scan_en
global_connect

check_supplies
write_db $build_dir/2_floorplan.odb
