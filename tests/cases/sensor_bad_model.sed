# -----------------------------------------------------------------------------
# sensor_bad_model.sed
# Sensor simulation model broken on purpose
# -----------------------------------------------------------------------------

# sed -f tests/cases/sensor_bad_model.sed views/lzs_sensor.v. The result
# loses its top bit, so model_ports must fail.

s/output reg  \[9:0\] result,/output reg  [8:0] result,/
