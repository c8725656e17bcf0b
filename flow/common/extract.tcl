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

# extract once for a corner and write its SPEF
proc extract_corner {corner spef} {
    restore_cut_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    set scale [dict get $::capacitance_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    file mkdir [file dirname $spef]
    write_spef $spef
}
