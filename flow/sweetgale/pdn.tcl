# -----------------------------------------------------------------------------
# pdn.tcl
# Chip grid on Metal5, TopMetal1 and TopMetal2 fed from the pad ring
# -----------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid --------------------------------------------------------------

# A ring on TopMetal1 and TopMetal2 in the 40 um between the core and the
# pads takes the supply from every pad of the ring; the mesh above the
# rows joins it on both layers. Its two 10 um lines run the length of the
# core side by side, so they are 5 um apart, the space that the kit's rule
# TM2.bR asks beside a TopMetal2 line wider than 5 um over a run of more
# than 50 um; they end 31 um out from the core. The sensor's routing blockages cut the
# mesh back around its ring. TopMetal1 pairs at a 30 um pitch reach the
# rails of every pocket 32 um wide or more, such as the one between the
# reorder row and the sensor ring.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths {10.0 10.0} -spacings {5.0 5.0} -core_offsets {6.0 6.0} \
  -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.0 -spacing 13.0 -pitch 30.0 -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ---- SRAMs ------------------------------------------------------------------

# Horizontal Metal5 stripes cross the upright Metal4 supply pins of every
# SRAM; at a 36 um pitch both the periphery pins (VDD!, lowest 47 um) and
# the array pins (VDDARRAY!) meet a VDD stripe in every orientation. Pairs
# start 8 um above the macro's lower edge in the die, so the last VSS
# stripe ends 200 um up and leaves the top 19.8 um of Metal5 free. At a
# 40 um pitch it ended 0.23 um beyond the upper edge, which is the pin edge
# of a mirrored SRAM, and the detailed router left read data nets shorted
# to it there (run chip-grt-1).
define_pdn_grid -name sram_grid -macro -cells $SRAM_MASTER -orient $MACRO_ORIENTS \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -spacing 4.0 -pitch 36.0 -offset 10.0 -starts_with POWER

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# ---- Copy units -------------------------------------------------------------

# Each copy unit brings its grid up to TopMetal1 pins; the core's TopMetal2
# stripes run over it and drop onto those pins, and nothing else is added.
define_pdn_grid -name copy_grid -macro -cells lzs_copy -orient $MACRO_ORIENTS \
  -voltage_domains CORE -halo {4.0 4.0}

add_pdn_connect -grid copy_grid -layers {TopMetal1 TopMetal2}
