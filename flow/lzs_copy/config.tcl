# -----------------------------------------------------------------------------
# config.tcl
# Flow settings of the hardened copy unit
# -----------------------------------------------------------------------------

# ---- Design -----------------------------------------------------------------

set DESIGN_JSON       designs/lzs_copy.json
set TOP               lzs_copy
set SYNTH_SKIP_FILES  {}
set SYNTH_BLACKBOXES  {}
set SYNTH_LIBS        {}

# ---- Constraints ------------------------------------------------------------

set SDC(func)         constraints/lzs_copy_func.sdc
set SDC(shift)        constraints/lzs_copy_shift.sdc
set FLOW_MODES        {func shift}

# ---- Libraries --------------------------------------------------------------

set EXTRA_LEFS        {}
set EXTRA_LIBS(slow)  {}
set EXTRA_LIBS(typ)   {}
set EXTRA_LIBS(fast)  {}

# ---- Floorplan --------------------------------------------------------------

# 834 sites by 106 rows
set DIE_AREA          {0 0 400.32 400.68}
set CORE_AREA         {4.80 3.78 395.52 396.90}
set MACROS            {}
set MACRO_ORIENTS     {R0 MX MY R180}

# ---- Routing ----------------------------------------------------------------

# The chip routes over the block on Metal5, so signals stay below it.
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal4
set PIN_LAYERS        {Metal2 Metal4}

# ---- Scan -------------------------------------------------------------------

set SCAN_ENABLE       scan_en
set SCAN_CHAINS       {{scan_in scan_out}}
set SCAN_EXCLUDE      {}
set FLOW_FREE_PORTS   {scan_en}

# ---- Placement and repair ---------------------------------------------------

set PLACE_DENSITY     0.76
set SETUP_MARGIN      0.05
set HOLD_MARGIN       0.05

# ---- GDS --------------------------------------------------------------------

# The block carries its own fill on the layers that its LEF blocks for the
# chip. Metal5 stays open: the chip routes over the block there and fills
# it around its own wires and the block's straps.
set GDS_FILL          1
set GDS_FILL_LAYERS   {Activ GatPoly Metal1 Metal2 Metal3 Metal4 TopMetal1}
