set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# The kit's SRAM Liberty comes first: the platform's copies give A_DOUT a max_capacitance of 6.4e-14 pF,
# which stops repair_design (RSZ-0169). The LEFs of both are the same.
proc macro_view {name kind suffix} {
    foreach folder [list $::kit $::platform] {
        set path $folder/$kind/$name$suffix
        if {[file exists $path]} { return $path }
    }
    error "no $kind view of $name"
}

set srams {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams { read_lef [macro_view $sram lef .lef] }

# timing views of one corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams { read_liberty [macro_view $sram lib _$sram_corner.lib] }

# hardened partition at the top
if {[info exists ::env(PARTITION_VIEWS)]} {
    read_lef $::env(PARTITION_VIEWS)/asi_corr.lef
    read_liberty $::env(PARTITION_VIEWS)/asi_corr_$corner.lib
}
