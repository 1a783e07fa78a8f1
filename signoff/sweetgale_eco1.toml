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

# Every metal and via layer is frozen but for the sensor's supply nets, so
# that the check shows the straps as the only change. The ports keep their
# use: the bond-pad nets become supply nets for the sensor's pins, while
# the ports and the pads' pad pins stay in the netlist as the RTL has them.
[frozen]
start  = "build/sweetgale/6_final.odb"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["AVDD", "AVSS", "sens_avdd", "sens_avss", "u_pad_sens_avdd", "u_pad_sens_avss"]
reason = "The sensor's AVDD and AVSS move from the padres pin of their analog pads onto the pad pin's core-side port: the nets AVDD and AVSS and their Metal2 wires go, the padres pins of u_pad_sens_avdd and u_pad_sens_avss are left open, and the bond-pad nets sens_avdd and sens_avss become the sensor's supplies on new Metal2 straps"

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
