# The partitions' reset input budget in the top's repair.
#
# The top times each copy's rst_n pin against the copy's Liberty view, which asks only that the
# reset reach the copy's registers inside the period (about 4 ns after the synchronizer's clock at
# slow). The partition's functional constraints give rst_n a budget of 2.5 ns after the copy's mean
# register clock, and flat timing of runs b7 and h3 measured 3.36 to 3.44 ns at slow: the top's
# tree of buf_2 fanout buffers met the view and missed the budget. The top's stages that repair
# timing therefore hold the data path from the core reset synchronizer to each copy's rst_n to the
# budget, less 0.3 ns for the difference between the synchronizer's clock and the copies' mean and
# for the wires that the placement estimate leaves out. Clock latency is left out on both sides
# because the budget counts from the clock at the registers. This is a tightening for repair only,
# not a timing exception: sign-off reads the constraints in constraints/, and the flat port-budget
# check (checks/port_budgets.tcl) judges the result.
set partition_reset_budget 2.5
set partition_reset_margin 0.3

proc hold_partition_reset_budget {} {
    set pins [get_pins -quiet u_corr_*/rst_n]
    if {[llength $pins] != 4} { fail "expected the rst_n pins of four partition copies, found [llength $pins]" }
    set_max_delay [expr {$::partition_reset_budget - $::partition_reset_margin}] -ignore_clock_latency -to $pins
}
