# Extraction of the routed layout, as sign-off does it: the kit's nominal rules, the technology
# LEF's cut resistances, and capacitance scaled by 1.12 at slow and 0.88 at fast.

# The flow's set_layer_rc left its own cut resistances in the database; extraction takes the LEF's.
proc restore_cut_resistances {} {
    set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
    set lef [read $handle]
    close $handle
    set restored 0
    foreach {-> name body} [regexp -all -inline -line -- {^\s*LAYER\s+(\w+)\s*\n((?:.*\n)*?)^\s*END\s+\1\s*$} $lef] {
        if {[regexp {TYPE\s+CUT} $body] && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            [[ord::get_db_tech] findLayer $name] setResistance $ohms
            incr restored
        }
    }
    if {!$restored} { fail "no cut resistance found in the technology LEF" }
}

set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# SPEF names a net's inner nodes net:index, so a net that shares its name with an instance (the clock
# clones and balance buffers name their output nets after themselves) has its nodes read back as
# pins of that instance, and the reader drops them. Such nets are renamed, the same way in every
# session that reads the routed database, before any SPEF is written or read.
proc rename_instance_named_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        for {set index 1} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr index} {
            set new ${name}_net$index
        }
        if {![$net rename $new]} { fail "net $name could not be renamed to $new" }
        incr renamed
    }
    puts "nets renamed apart from instances: $renamed"
}

proc check_net_names {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes [$net getName] }
    }
    if {[llength $clashes]} { fail "[llength $clashes] nets share a name with an instance, first [lindex $clashes 0]" }
}

# extract once for a corner and write its SPEF
proc extract_corner {corner spef} {
    check_net_names
    restore_cut_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    set scale [dict get $::capacitance_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    file mkdir [file dirname $spef]
    write_spef $spef
}
