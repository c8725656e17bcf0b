# The partitions' own clock arrival, for the balance of the top's tree and for the partitions'
# output hold budgets in the top's repair.
#
# The partition's views stage writes, for each corner, the mean early and late core_clk arrival at
# its registers from its own clock pin, on its extracted layout (flow/corr/views.tcl,
# asi_corr_CORNER.clock). A copy's registers see that mean after the arrival at its tap. The port
# budgets (checks/port_budgets.tcl) count from the same mean, early for minimums and late for maximums.

# mean arrival inside the partition at one corner: early, late or mid, in ns
proc partition_clock {corner side} {
    set path $::env(PARTITION_VIEWS)/asi_corr_$corner.clock
    if {![file exists $path]} { fail "no partition clock arrivals in $path" }
    set file [open $path]
    set text [read $file]
    close $file
    set values {}
    foreach kind {early late} {
        if {![regexp -line "^$kind (\[-0-9.e\]+)\$" $text -> value]} { fail "$path gives no $kind arrival" }
        dict set values $kind $value
    }
    dict set values mid [expr {([dict get $values early] + [dict get $values late]) / 2.0}]
    if {![dict exists $values $side]} { fail "partition_clock: no side $side" }
    return [dict get $values $side]
}

# early (min) or late (max) rising core_clk arrival at a pin at one corner, in ns
proc pin_clock_arrival {pin corner side} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::edges $vertex rise $side]
    set key [list core_clk $corner rise]
    if {![dict exists $times $key]} { fail "no core_clk arrival at $pin at $corner" }
    return [expr {1e9 * [dict get $times $key]}]
}

# arrival at the four taps, midway between early and late, and their mean, in ns
proc tap_arrival {corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach name {sw se nw ne} {
        set vertex [lindex [[get_pins u_corr_$name/core_clk] vertices] 0]
        lappend times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
    }
    return [expr {1e9 * [tcl::mathop::+ {*}$times] / 4}]
}

# the copies' mean register arrival at one corner, midway between early and late
proc partition_arrival {corner} {
    return [expr {[tap_arrival $corner] + [partition_clock $corner mid]}]
}

# how much later the top's own registers arrive than the copies' registers, in ns
proc top_tree_offset {corner} {
    return [expr {[mean_clock_arrival core_clk $corner] - [partition_arrival $corner]}]
}

proc top_tree_report {} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%s: taps %.3f ns, partition registers %.3f ns after the tap, copies %.3f ns, top registers %.3f ns, offset %+.3f ns" \
            $corner [tap_arrival $corner] [partition_clock $corner mid] [partition_arrival $corner] \
            [mean_clock_arrival core_clk $corner] [top_tree_offset $corner]]
    }
    return $lines
}

# The top's tree is balanced on placement estimates, which read its register arrival 0.21 ns early
# at slow against extraction in clean run k4: the tree is some 30 buffers deep, and each of its
# short leaf-level wires is estimated on Metal5. On the extracted layout the ECO stage takes one
# buffer off each single-fanout chain at the root of the top's tree (the delay chains of the balance),
# one round at a time, while the top's registers stay later than the copies' by more than the
# tolerance at slow. A buffer there is about 0.11 ns at slow and 0.04 ns at fast. Only delay is
# removed, and the top's registers move together.
proc trim_top_tree {root_net tolerance} {
    set block [ord::get_db_block]
    set removed_all {}
    for {set round 0} {$round < 8} {incr round} {
        set offset [top_tree_offset slow]
        puts [format "top tree round %d: offset %+.3f ns at slow, %+.3f ns at fast" $round $offset [top_tree_offset fast]]
        if {$offset <= $tolerance} break
        set net [$block findNet $root_net]
        if {$net eq "NULL"} { fail "no net $root_net" }
        set chain {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out eq "NULL"} continue
            set loads {}
            foreach load [$out getITerms] {
                if {[[$load getMTerm] getIoType] eq "INPUT"} { lappend loads $load }
            }
            if {[llength $loads] != 1 || [llength [$out getBTerms]]} continue
            if {![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
            lappend chain [$inst getName]
        }
        if {![llength $chain]} {
            puts "top tree: no chain buffer left at the root"
            break
        }
        # the nets on both sides lose their routed wires, so that the ECO's global route takes them as new
        foreach name $chain {
            foreach pin {A X} {
                set side [[[$block findInst $name] findITerm $pin] getNet]
                if {$side ne "NULL" && [$side getWire] ne "NULL"} { odb::dbWire_destroy [$side getWire] }
            }
        }
        # remove_buffers with no names strips every buffer, the clock tree too
        remove_buffers {*}$chain
        lappend removed_all {*}$chain
    }
    puts "top tree: [llength $removed_all] buffers removed at the root: $removed_all"
    if {[$block findNet $root_net] eq "NULL"} { fail "the trim removed the root net $root_net" }
    return $removed_all
}

# Hold budgets of the copies' ports in the top's repair.
#
# A copy's ports have minimum budgets after its mean early register arrival (the partition's
# constraints): outputs 0 ns, inputs 0 ns, and -0.45 ns for the result and ring hops in. The top
# times each port against the copy's timing view, whose clock-to-output starts at the copy's own
# output register, later than the mean, and whose input hold checks count from the copy's clock
# pin, so a top that meets hold can still miss a budget: clean run k4 met flat hold and missed the
# budget of u_corr_nw's res_out_* and ring_out_* by up to 0.204 ns at slow. At an output pin the
# budget's figure is the pin's hold slack less the pin's arrival after the copy's mean early
# register arrival and the hold uncertainty; at an input pin it is the pin's arrival after that
# mean. These are the figures of checks/port_budgets.tcl taken at the pin, not at the cells inside,
# so the wire inside counts against the top here. The repair raises the hold uncertainty at the
# top's registers behind an output pin short of its budget, and at the clock pin of a copy with an
# input pin short of its budget (below). This tightens repair only and is no timing exception:
# sign-off reads the constraints in constraints/, and the flat port-budget check judges the result.
set partition_output_budgets {res_out_* 0.0 ring_out_* 0.0 scan_out* 0.0}
set partition_input_budgets {smp_* 0.0 hyp_* 0.0 rst_n 0.0 scan_in* 0.0 res_in_* -0.45 ring_in_* -0.45}

proc sdc_uncertainty {kind} {
    set file [open $::env(SDC)]
    set text [read $file]
    close $file
    if {![regexp -line "^set_clock_uncertainty -$kind (\[0-9.\]+) \\\[all_clocks\\\]\$" $text -> value]} {
        fail "no $kind uncertainty on all clocks in $::env(SDC)"
    }
    return $value
}

# arrival at a pin in a timing path, in ns
proc path_arrival {end name} {
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $name} { return [get_property $point arrival] }
    }
    fail "no arrival at $name in its own path"
}

# Figure, hold slack and budget of the worst paths through each copy's port pins at each corner:
# {pin {corner {endpoint {figure slack budget}}}}, in ns. An output pin's endpoints are the
# registers behind it; an input pin is its own endpoint.
proc budget_figures {} {
    set hold_uncertainty [sdc_uncertainty hold]
    set figures {}
    foreach copy {sw se nw ne} {
        foreach corner {slow fast} {
            set early_ref [expr {[pin_clock_arrival u_corr_$copy/core_clk $corner min] + [partition_clock $corner early]}]
            foreach {direction budgets} [list output $::partition_output_budgets input $::partition_input_budgets] {
                dict for {pattern budget} $budgets {
                    set pins [get_pins -quiet u_corr_$copy/$pattern]
                    if {![llength $pins]} { fail "no $pattern pins on u_corr_$copy" }
                    foreach pin $pins {
                        set name [get_full_name $pin]
                        foreach end [find_timing_paths -through $pin -path_delay min -scenes $corner -group_path_count 50 -endpoint_path_count 1] {
                            set arrival [path_arrival $end $name]
                            set slack [get_property $end slack]
                            if {$direction eq "output"} {
                                set figure [expr {$slack - ($arrival - $early_ref - $hold_uncertainty)}]
                            } else {
                                set figure [expr {$arrival - $early_ref}]
                            }
                            set endpoint [get_full_name [get_property $end endpoint]]
                            if {![dict exists $figures $name $corner $endpoint] || $figure < [lindex [dict get $figures $name $corner $endpoint] 0]} {
                                dict set figures $name $corner $endpoint [list $figure $slack $budget]
                            }
                        }
                    }
                }
            }
        }
    }
    return $figures
}

# the worst figure less its budget at each pin and corner: {pin {corner margin}}
proc budget_worst {figures} {
    set worst {}
    dict for {name corners} $figures {
        dict for {corner ends} $corners {
            dict for {endpoint values} $ends {
                lassign $values figure slack budget
                set margin [expr {$figure - $budget}]
                if {![dict exists $worst $name $corner] || $margin < [dict get $worst $name $corner]} { dict set worst $name $corner $margin }
            }
        }
    }
    return $worst
}

# Each round times the pins with the clock's own uncertainty. A register behind an output pin short
# of its budget at either corner, or a copy with an input pin short of its budget, gets a hold
# uncertainty at its clock pin that asks, at fast, for the path's present slack plus its shortfall
# at fast or 0.6 of its shortfall at slow, whichever is more (a delay cell gives about twice its
# fast delay at slow). Hold is then repaired again. A copy's clock pin takes the most that any of
# its inputs asks, so its other inputs with less hold slack than that are delayed too.
proc hold_partition_budgets {margin repair_margin max_utilization} {
    set setup_uncertainty [sdc_uncertainty setup]
    set hold_uncertainty [sdc_uncertainty hold]
    set extra [dict create]
    for {set round 0} {$round < 4} {incr round} {
        dict for {key value} $extra {
            set_clock_uncertainty -setup $setup_uncertainty [get_pins $key]
            set_clock_uncertainty -hold $hold_uncertainty [get_pins $key]
        }
        set figures [budget_figures]
        set worst ""
        set short {}
        set asks {}
        dict for {name corners} $figures {
            dict for {corner ends} $corners {
                dict for {endpoint values} $ends {
                    lassign $values figure slack budget
                    set left [expr {$figure - $budget}]
                    if {$worst eq "" || $left < $worst} { set worst $left }
                    set gap [expr {($corner eq "slow" ? 0.6 : 1.0) * ($margin - $left)}]
                    if {$gap <= 0} continue
                    dict set short $name 1
                    if {![dict exists $figures $name fast $endpoint]} { fail "$name reaches $endpoint at slow only" }
                    set need [expr {[lindex [dict get $figures $name fast $endpoint] 1] - $repair_margin + $gap}]
                    # the clock pin whose uncertainty the path's hold check takes; a port of the top has none
                    if {![llength [get_pins -quiet $endpoint]]} continue
                    set inst [get_cells -of_objects [get_pins $endpoint]]
                    set clock_pins {}
                    foreach pin [get_pins -quiet -of_objects $inst] {
                        if {[get_property $pin is_register_clock]} { lappend clock_pins [get_full_name $pin] }
                    }
                    if {[string match u_corr_* [get_full_name $inst]] && ![string match [get_full_name $inst]/* $name]} {
                        # an output into another copy: that copy's own input budget governs the hop
                        continue
                    }
                    if {[string match u_corr_* [get_full_name $inst]]} { set clock_pins [list [get_full_name $inst]/core_clk] }
                    foreach clock_pin $clock_pins {
                        if {![dict exists $asks $clock_pin] || $need > [dict get $asks $clock_pin]} { dict set asks $clock_pin $need }
                    }
                }
            }
        }
        puts [format "port budgets round %d: worst margin %.3f ns, %d pins short of %.3f ns" $round $worst [dict size $short] $margin]
        if {![dict size $short]} break
        if {![dict size $asks]} {
            puts "port budgets: the pins short of their budgets reach no register or copy that the top can delay"
            break
        }
        dict for {key value} $asks {
            if {![dict exists $extra $key] || $value > [dict get $extra $key]} { dict set extra $key $value }
        }
        dict for {key value} $extra {
            set_clock_uncertainty -setup $setup_uncertainty [get_pins $key]
            set_clock_uncertainty -hold [expr {$hold_uncertainty + $value}] [get_pins $key]
        }
        puts "port budgets round $round: [dict size $extra] clock pins with more hold uncertainty, up to [format %.3f [tcl::mathfunc::max {*}[dict values $extra]]] ns"
        repair_timing -hold -hold_margin $repair_margin -max_utilization $max_utilization -max_buffer_percent 10 -verbose
    }
    # the tightening ends with the repair
    dict for {key value} $extra {
        set_clock_uncertainty -setup $setup_uncertainty [get_pins $key]
        set_clock_uncertainty -hold $hold_uncertainty [get_pins $key]
    }
    if {$round == 4} { set figures [budget_figures] }
    return [budget_worst $figures]
}
