# -----------------------------------------------------------------------------
# sweetgale.toml
# Sign-off configuration of the sweetgale chip
# -----------------------------------------------------------------------------

include = ["signoff/sweetgale.limits.toml", "signoff/sweetgale_chip.toml"]

[files]
synth = "build/sweetgale/1_synth.v"
odb   = "build/sweetgale/6_final.odb"
gds   = "build/sweetgale/6_final.gds"

# the sensor's supply pads, whose bond-pad nets are still signal nets here
[[timing.analog_port]]
name   = ["sens_avdd", "sens_avss"]
reason = "Analog pads of the sensor's own supply, joined through their padres pins with no digital timing"

# the sensor's own supply enters at its analog pads' resistor pins
[power]
sources.AVDD = [["Metal2", 3183.6, 321.0]]
sources.AVSS = [["Metal2", 2919.6, 321.0]]
