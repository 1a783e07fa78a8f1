# -----------------------------------------------------------------------------
# sweetgale_eco1.toml
# Sign-off configuration of the sensor supply ECO layout
# -----------------------------------------------------------------------------

include = ["signoff/sweetgale.limits.toml", "signoff/sweetgale_chip.toml"]
name    = "sweetgale_eco1"

[files]
synth = "build/sweetgale/1_synth.v"
odb   = "build/sweetgale_eco1/6_final.odb"
gds   = "build/sweetgale_eco1/6_final.gds"

# The ECO draws on Metal2 alone: the straps, and the fill that the GDS step
# makes again around them. sens_avdd and sens_avss become supply ports,
# since the sensor's supply pins now share the bond pad's net.
[frozen]
start  = "build/sweetgale/6_final.odb"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["Metal2"]
except = ["sens_avdd", "sens_avss"]
reason = "The sensor's AVDD and AVSS move from the padres pin of their analog pads onto the pad pin's core-side port, so the two bond-pad nets become the sensor's supplies and their ports change from signal to power and ground use"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
