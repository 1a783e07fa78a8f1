# -----------------------------------------------------------------------------
# sensor_bad_lib.sed
# Slow sensor timing view broken on purpose
# -----------------------------------------------------------------------------

# sed -f tests/cases/sensor_bad_lib.sed views/lzs_sensor_slow.lib. The clock
# is allowed no faster than 600 ns, the enable setup shrinks to 15 ns and
# done comes 10 ns after the sheet's limit, so clock_period, enable_setup
# and output_valid must fail at the slow corner.

s/min_period         : 555.0 ;/min_period         : 600.0 ;/
/timing_type  : setup_rising/,/}/s/values ("20.0")/values ("15.0")/g
/^    pin (done) {/,/^    }/s/values ("149.8, 150.0")/values ("159.8, 160.0")/g
