# -----------------------------------------------------------------------------
# Makefile
# Build, check and sign off sweetgale-lzs
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 4
PYTHON      ?= python3

# the chip layout that the own checks, hand-off and reports read: the
# release's ECO layout, or CHIP_LAYOUT=sweetgale for the base layout
CHIP_LAYOUT ?= sweetgale_eco1
CHIP_BUILD   = $(BUILD)/$(CHIP_LAYOUT)

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
