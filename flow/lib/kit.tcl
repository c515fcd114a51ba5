# ----------------------------------------------------------------------------
# kit.tcl : ASAP7 view lists for Yosys and OpenROAD
# ----------------------------------------------------------------------------

set ::kit_dir  $::env(FLOW_HOME)/platforms/asap7
set ::flavours {L R SL}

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
