# -----------------------------------------------------------------------------
# pdn.tcl
# Copy unit grid on Metal1 and TopMetal1
# -----------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name copy_grid -voltage_domains CORE -pins TopMetal1

# ---- Rails and stripes ------------------------------------------------------

# The grid keeps to the layers of the specification: Metal1 rails under the
# cells and upright TopMetal1 stripes, which the chip's TopMetal2 stripes
# meet. Each TopMetal1 stripe joins the rails below it through via stacks
# with small landing pads on Metal2 to Metal5; no stripe runs on Metal2 to
# Metal5, which stay for the block's signals and the chip's routing.
add_pdn_stripe -grid copy_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid copy_grid -layer TopMetal1 -width 2.20 -pitch 40.0 -offset 0.5  -spacing 17.8 -extend_to_core_ring

# ---- Connections ------------------------------------------------------------

add_pdn_connect -grid copy_grid -layers {Metal1 TopMetal1}
