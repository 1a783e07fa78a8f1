# -----------------------------------------------------------------------------
# metal_resistance.py
# Sheet, via and current limits of the SG13G2 metal stack
# -----------------------------------------------------------------------------

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS     = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# cut layer: (layer below, layer above)
CUT_BETWEEN = {
    "Via1":    ("Metal1",    "Metal2"),
    "Via2":    ("Metal2",    "Metal3"),
    "Via3":    ("Metal3",    "Metal4"),
    "Via4":    ("Metal4",    "Metal5"),
    "TopVia1": ("Metal5",    "TopMetal1"),
    "TopVia2": ("TopMetal1", "TopMetal2"),
}

# ---- Slow corner ------------------------------------------------------------

# The slow corner takes the maximum of each parameter in the SG13G2 Process
# Specification, sections 2.13 Resistances, Line Width Deltas, Temperature
# Coefficients and 2.14 Contact & Via Resistances. The specification states no
# measurement temperature for them and gives the metals a separate temperature
# coefficient (TC1_PPM_PER_K), so no extra factor is applied here for 125 C.

# ohm per square
SHEET_OHM_SLOW = {
    "Metal1":    0.135,    # Process Specification 2.13, RSMET1 max
    "Metal2":    0.103,    # Process Specification 2.13, RSMET2 max
    "Metal3":    0.103,    # Process Specification 2.13, RSMET3 max
    "Metal4":    0.103,    # Process Specification 2.13, RSMET4 max
    "Metal5":    0.103,    # Process Specification 2.13, RSMET5 max
    "TopMetal1": 0.021,    # Process Specification 2.13, RSTM1 max
    "TopMetal2": 0.0145,   # Process Specification 2.13, RSTM2 max
}

# ohm per cut
VIA_OHM_SLOW = {
    "Via1":    20.0,       # Process Specification 2.14, RVIA1 max
    "Via2":    20.0,       # Process Specification 2.14, RVIA2 max
    "Via3":    20.0,       # Process Specification 2.14, RVIA3 max
    "Via4":    20.0,       # Process Specification 2.14, RVIA4 max
    "TopVia1": 4.0,        # Process Specification 2.14, RTV1 max
    "TopVia2": 2.2,        # Process Specification 2.14, RTV2 max
}

# The kit's technology LEF of the standard cells carries the same maxima
# (RESISTANCE RPERSQ of each routing layer, RESISTANCE of each cut layer).

# ---- Typical ----------------------------------------------------------------

# Target values of the same two tables.

# ohm per square
SHEET_OHM_TYPICAL = {
    "Metal1":    0.110,    # Process Specification 2.13, RSMET1 target
    "Metal2":    0.088,    # Process Specification 2.13, RSMET2 target
    "Metal3":    0.088,    # Process Specification 2.13, RSMET3 target
    "Metal4":    0.088,    # Process Specification 2.13, RSMET4 target
    "Metal5":    0.088,    # Process Specification 2.13, RSMET5 target
    "TopMetal1": 0.018,    # Process Specification 2.13, RSTM1 target
    "TopMetal2": 0.011,    # Process Specification 2.13, RSTM2 target
}

# ohm per cut
VIA_OHM_TYPICAL = {
    "Via1":    9.0,        # Process Specification 2.14, RVIA1 target
    "Via2":    9.0,        # Process Specification 2.14, RVIA2 target
    "Via3":    9.0,        # Process Specification 2.14, RVIA3 target
    "Via4":    9.0,        # Process Specification 2.14, RVIA4 target
    "TopVia1": 2.2,        # Process Specification 2.14, RTV1 target
    "TopVia2": 1.1,        # Process Specification 2.14, RTV2 target
}

# The kit's typical parasitic ITF (CONDUCTOR RPSQ and VIA RPV) gives the same
# typical figures.

# ---- Temperature ------------------------------------------------------------

# ppm per kelvin of sheet resistance; the specification gives none for the cuts
TC1_PPM_PER_K = {
    "Metal1":    3400,     # Process Specification 2.13, TC1RSMET1
    "Metal2":    3500,     # Process Specification 2.13, TC1RSMET2
    "Metal3":    3500,     # Process Specification 2.13, TC1RSMET3
    "Metal4":    3500,     # Process Specification 2.13, TC1RSMET4
    "Metal5":    3500,     # Process Specification 2.13, TC1RSMET5
    "TopMetal1": 3700,     # Process Specification 2.13, TC1RSTM1
    "TopMetal2": 3800,     # Process Specification 2.13, TC1RSTM2
}

# ---- DC current -------------------------------------------------------------

# mA per um of width, DCCURRENTDENSITY AVERAGE of the kit's technology LEF of
# the standard cells (the same figures as JMAX in section 2.15 Maximum Current
# Densities of the specification, for 11 years at 105 C)
DC_CURRENT_MA_PER_UM = {
    "Metal1":    1.0,
    "Metal2":    2.0,
    "Metal3":    2.0,
    "Metal4":    2.0,
    "Metal5":    2.0,
    "TopMetal1": 15.0,
    "TopMetal2": 16.0,
}

# mA per cut, from the same LEF
DC_CURRENT_MA_PER_CUT = {
    "Via1":    0.4,
    "Via2":    0.4,
    "Via3":    0.4,
    "Via4":    0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}

# ---- By corner --------------------------------------------------------------

SHEET_OHM = {"slow": SHEET_OHM_SLOW, "typical": SHEET_OHM_TYPICAL}
VIA_OHM   = {"slow": VIA_OHM_SLOW,   "typical": VIA_OHM_TYPICAL}
