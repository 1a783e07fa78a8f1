# -----------------------------------------------------------------------------
# wide_space.drc
# TopMetal2 space beside a wide line, as the kit's rule TM2.bR states it
# -----------------------------------------------------------------------------
# Rule TM2.bR: min. space of TopMetal2 lines if at least one line is wider
# than 5.0 um and the parallel run is more than 50.0 um: 5.0 um. The kit's
# deck measures it as the separation of TopMetal2 from its own parts wider
# than 5 um, with KLayout's default shielding, under which the wide copy of
# each line shields the line itself: two lines 10 um wide, 4 um apart and
# 100 um long (tests/cases/drc_extra_bad.py) give no marker there. Here the same separation is measured
# without shielding (transparent), so that any such pair is reported.
# The sign-off command runs this file as an own deck; items are
# own/wide_space/RULE.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent).output(
  "TM2.bR", "Min. space of TopMetal2 lines if at least one line is wider than 5.0 um and the parallel run is more than 50.0 um: 5.0 um")
