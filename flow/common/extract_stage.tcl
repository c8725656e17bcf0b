# Extraction of the routed database for the ECO, one corner a session. It runs apart from the ECO
# because extraction rewrites the routed wires, and detailed routing then read some of them back as
# diagonals (DRT-1010).
set here [file dirname [info script]]
source $here/checks.tcl
source $here/extract.tcl

set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_route"}]
set folder [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "eco"}]
read_db $::env(BUILD)/$from.odb
rename_instance_named_nets
extract_corner $::env(CORNER) $::env(BUILD)/$folder/$::env(CORNER).spef
