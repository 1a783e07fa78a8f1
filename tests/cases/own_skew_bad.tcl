# -----------------------------------------------------------------------------
# own_skew_bad.tcl
# SRAM clock pins late and open
# -----------------------------------------------------------------------------

# Sourced by clock_skew.tcl after the SDC (FLAT_EXTRA). The first SRAM's
# A_CLK gets 20 ns on its clock net, later than any register of its clock
# at any stage of the tree, and the second SRAM's B_CLK is left open, so
# the check must fail the clk_core window and the unclocked sinks.

set srams [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == $SRAM_MASTER" *] {get_full_name $inst}]]

set late [get_pins [lindex $srams 0]/A_CLK]
set edges [[lindex [$late vertices] 0] in_edge_iterator]
set driver [[$edges next] from_pin]
$edges finish
set_assigned_delay -net -from $driver -to $late 20.0

set open [get_pins [lindex $srams 1]/B_CLK]
disconnect_pin [get_nets -of_objects $open] $open

puts "bad case: [get_full_name $late] 20 ns late, [get_full_name $open] open"
