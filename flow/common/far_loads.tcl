# A gate that the kit offers in one size only cannot be upsized, and the repair's rebuffering can fail
# on its net (RSZ-0075). In run b7 an o21ai_1 at the code fetcher drove 116 fF to loads 370 um away,
# with a 1.74 ns slew, and the partition missed setup by 4 ps on that path. Such a net gets a strong
# buffer beside its driver, so that the gate drives only the buffer's input.

# repair_timing with its output kept, and the drivers that it could not rebuffer
proc repair_timing_logged {args} {
    sta::redirect_string_begin
    set failed [catch {repair_timing {*}$args} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} { fail "repair_timing: $message" }
    set drivers {}
    foreach {-> pin} [regexp -all -inline {RSZ-0075\] makeBufferedNet failed for driver (\S+)} $output] {
        if {$pin ni $drivers} { lappend drivers $pin }
    }
    return $drivers
}

set far_load_index 0

proc largest_drive {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} { return 1 }
    foreach cell [get_lib_cells -quiet */${family}_*] {
        if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $cell] -> size] && $size > $drive} { return 0 }
    }
    return 1
}

# manhattan distance in um from a driver to its farthest load
proc load_distance {iterm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    set farthest 0
    foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] lx ly
        set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
    }
    foreach port [[$iterm getNet] getBTerms] {
        set box [$port getBBox]
        set farthest [expr {max($farthest, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
    }
    return [expr {double($farthest) / $dbu}]
}

# Buffers the nets of setup paths below the margin whose driver cannot be upsized and whose loads lie
# farther than min_distance um, and every net named in failed_drivers that is below the margin.
proc buffer_far_loads {margin min_distance failed_drivers buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set candidates [dict create]
    foreach pin_name $failed_drivers {
        dict set candidates $pin_name "rebuffering failed"
    }
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                          -slack_max $margin -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_register_clock]} break
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set name [get_full_name $pin]
            if {![dict exists $candidates $name]} { dict set candidates $name "single size" }
        }
    }

    set count 0
    dict for {pin_name reason} $candidates {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        if {$reason eq "single size" && ![largest_drive $master]} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set slack [get_property $pin slack_max]
        set distance [load_distance $iterm]
        if {$slack >= $margin || $distance < $min_distance} continue

        lassign [$inst getLocation] x y
        set buffer far_load_[incr ::far_load_index]
        while {[$block findInst $buffer] ne "NULL" || [$block findNet ${buffer}_net] ne "NULL"} {
            set buffer far_load_[incr ::far_load_index]
        }
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        puts [format "far load: %s (%s, %s) drove %.0f um at slack %.3f ns and slew %.2f ns, buffered by %s" \
                  $pin_name $master $reason $distance $slack [get_property $pin slew_max] $buffer]
        incr count
    }
    puts "far load: $count nets buffered at their drivers"
    return $count
}

# the slack of each net that repair could not rebuffer, and the nets still below zero
proc report_failed_drivers {drivers} {
    set open 0
    foreach pin_name $drivers {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            puts "rebuffering failed: $pin_name no longer exists"
            continue
        }
        set slack [get_property $pin slack_max]
        puts [format "rebuffering failed: %s slack %.3f ns slew %.2f ns" $pin_name $slack [get_property $pin slew_max]]
        if {$slack < 0} { incr open }
    }
    puts "rebuffering failed on [llength $drivers] nets, $open of them below zero slack"
    return $open
}
