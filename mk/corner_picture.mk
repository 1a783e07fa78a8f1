# -----------------------------------------------------------------------------
# corner_picture.mk
# Sensor corner before and after the ECO
# -----------------------------------------------------------------------------

# make corner-picture draws the same windows of the base and the ECO GDS
# side by side. The window holds the top of the three sensor pads, the band
# above them, the ring's corridor and the sensor's south edge. The overview
# below it holds the whole pads and the sensor with its ring, and
# CORNER_OVERVIEW= leaves it out. The target never builds a GDS.
CORNER_BEFORE       ?= $(BUILD)/sweetgale/6_final.gds
CORNER_AFTER        ?= $(BUILD)/sweetgale_eco1/6_final.gds
CORNER_PNG          ?= $(BUILD)/sweetgale_eco1/reports/corner.png
CORNER_TOP          ?= sweetgale
CORNER_WINDOW       ?= 2840,300,3220,420
CORNER_OVERVIEW     ?= 2780,120,3240,700
CORNER_WIDTH        ?= 2000
CORNER_BEFORE_LABEL ?= release 1.1
CORNER_AFTER_LABEL  ?= release 1.2

.PHONY: corner-picture

corner-picture:
	$(PYTHON) scripts/gds_corner.py --before $(CORNER_BEFORE) --after $(CORNER_AFTER) --top $(CORNER_TOP) \
	  --before-label "$(CORNER_BEFORE_LABEL)" --after-label "$(CORNER_AFTER_LABEL)" \
	  --window $(CORNER_WINDOW) $(if $(CORNER_OVERVIEW),--overview $(CORNER_OVERVIEW)) \
	  --width $(CORNER_WIDTH) --out $(CORNER_PNG)
