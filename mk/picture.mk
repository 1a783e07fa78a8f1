# -----------------------------------------------------------------------------
# picture.mk
# Layout pictures for the records
# -----------------------------------------------------------------------------

PICTURE_STAGE ?= 6_final
PICTURE_WIDTH ?= 640
PICTURE_CONGESTION ?=

.PHONY: picture

picture:
	@mkdir -p $(BUILD)/$(LEVEL)/reports
	PICTURE_DB=$(BUILD)/$(LEVEL)/$(PICTURE_STAGE).odb \
	PICTURE_PNG=$(abspath $(BUILD))/$(LEVEL)/reports/$(PICTURE_STAGE).png \
	PICTURE_WIDTH=$(PICTURE_WIDTH) LEVEL=$(LEVEL) QT_QPA_PLATFORM=offscreen \
	$(if $(PICTURE_CONGESTION),PICTURE_CONGESTION=$(abspath $(BUILD))/$(LEVEL)/reports/$(PICTURE_STAGE)_congestion.png) \
	  $(OPENROAD) -gui -no_splash -exit flow/picture.tcl
	@test -s $(BUILD)/$(LEVEL)/reports/$(PICTURE_STAGE).png
