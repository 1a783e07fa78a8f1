# -----------------------------------------------------------------------------
# sensor_timing_bad.tcl
# Sensor arcs slowed on purpose for sensor_timing.tcl
# -----------------------------------------------------------------------------

# Sourced after the SDC (FLAT_EXTRA). A late derate of 2 makes the sensor's
# outputs 300 ns late, and one of 15 on its checks asks 300 ns of enable
# setup, both more than half a clk_sens period, so the setup of en, done
# and every result bit must fail.

set sensor [get_cells $::env(SENSOR_INSTANCE)]
set_timing_derate -late -cell_delay 2.0 $sensor
set_timing_derate -late -cell_check 15.0 $sensor
