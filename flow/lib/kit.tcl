# ----------------------------------------------------------------------------
# kit.tcl : ASAP7 view lists for Yosys and OpenROAD
# ----------------------------------------------------------------------------

set ::kit_dir  $::env(FLOW_HOME)/platforms/asap7
set ::flavours {L R SL}

# And-or cells whose own pins the detailed router could not reach cleanly
# from M2: after the slice's first pass they carried 7,256 of the 8,823 M2
# end-of-line keep-outs, 0.12 (AO21x1) to 1.0 (AO221x1) markers a cell
# against 0.01 for the simple gates, and 8,102 of the 8,823 lay between two
# nets on pins of the one cell (scripts/drc_by_cell.py,
# runs/slice_rebuild.rst). Synthesis maps around them.
set ::pin_access_dont_use {AO21x*_ASAP7* AO221x*_ASAP7* AO222x*_ASAP7* AO32x*_ASAP7* OA211x*_ASAP7* OA22x*_ASAP7* OA222x*_ASAP7*}

# Standard-cell Liberty of one corner (SS, TT or FF), flops first
proc kit_liberty {corner {flavours {}}} {
    if {$flavours eq ""} { set flavours $::flavours }
    set dir $::kit_dir/lib/NLDM
    set files {}
    foreach flavour $flavours {
        lappend files $dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
    }
    foreach flavour $flavours {
        foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
            lappend files $dir/asap7sc7p5t_${group}${flavour}VT_${corner}_nldm_${date}.lib.gz
        }
    }
    return $files
}

proc kit_lefs {{flavours {}}} {
    if {$flavours eq ""} { set flavours $::flavours }
    set files [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavour $flavours {
        lappend files $::kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    return $files
}

# The fakerams have typical views only
proc macro_liberty {names} {
    return [lmap name $names { string cat $::kit_dir/lib/NLDM/$name.lib }]
}

proc macro_lefs {names} {
    return [lmap name $names { string cat $::kit_dir/lef/$name.lef }]
}
