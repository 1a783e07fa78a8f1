# -----------------------------------------------------------------------------
# own_power_bad.tcl
# Sensor clock cut off at its source
# -----------------------------------------------------------------------------

# Sourced by idle_power.tcl after the SDC (FLAT_EXTRA). The pin that carries
# clk_sens is taken off its net, so the clock's tree reaches no register and
# the breakdown by part must fail.

set source [lindex [get_property [get_clocks clk_sens] sources] 0]
set net [get_nets -of_objects $source]
disconnect_pin $net $source

puts "bad case: [get_full_name $source] taken off [get_full_name $net]"
