# -----------------------------------------------------------------------------
# sweetgale.toml
# Sign-off configuration of the sweetgale chip
# -----------------------------------------------------------------------------

include = ["signoff/sweetgale.limits.toml", "signoff/sweetgale_chip.toml"]

[files]
synth = "build/sweetgale/1_synth.v"
odb   = "build/sweetgale/6_final.odb"
gds   = "build/sweetgale/6_final.gds"

# the sensor's own supply enters at its analog pads' resistor pins
[power]
sources.AVDD = [["Metal2", 3183.6, 321.0]]
sources.AVSS = [["Metal2", 2919.6, 321.0]]
