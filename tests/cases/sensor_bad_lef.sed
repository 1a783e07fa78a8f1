# -----------------------------------------------------------------------------
# sensor_bad_lef.sed
# Sensor abstract broken on purpose for check_sensor.py
# -----------------------------------------------------------------------------

# sed -f tests/cases/sensor_bad_lef.sed views/lzs_sensor.lef. The macro
# loses 10 um of height, done becomes an input and result[9] is renamed, so
# lef_size, lef_pins and master must fail.

s/^  SIZE 320 BY 260 ;/  SIZE 320 BY 250 ;/
/^  PIN done$/,/^  END done$/s/DIRECTION OUTPUT/DIRECTION INPUT/
s/result\[9\]/result[10]/
