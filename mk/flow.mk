# -----------------------------------------------------------------------------
# flow.mk
# Yosys and OpenROAD stages of one level
# -----------------------------------------------------------------------------

# make synth|floorplan|pdn|place|cts|grt|route|eco|fix|finish|gds|views|early LEVEL=lzs_copy|sweetgale
# make signoff-lzs_copy
#
# Each stage reads flow/LEVEL/config.tcl and writes build/LEVEL/:
#   synth      1_synth.v, reports/synth_cells.txt
#   floorplan  2_floorplan.odb
#   pdn        3_pdn.odb
#   place      4_place.odb, reports/place_MODE_*.rpt
#   cts        5_1_cts.odb
#   grt        5_2_grt.odb, reports/grt_congestion.rpt
#   route      5_3_route.odb, reports/route_drc.rpt
#   eco        5_4_eco.odb, reports/eco_MODE_CORNER_*.rpt
#   fix        5_5_fix.odb, reports/fix_ROUND_*.rpt
#   finish     6_final.odb, .def, .v, .spef and _slow, _typ, _fast.spef
#   gds        6_final.gds
#   views      views/TOP.lef, views/TOP_slow.lib, _typ.lib, _fast.lib
#   early      signoff --early on 4_place.odb
# A stage is redone when the hash of its inputs changes (stamps/STAGE.hash).

LEVEL       ?= lzs_copy
LEVEL_BUILD := $(BUILD)/$(LEVEL)
LOGS        := $(LEVEL_BUILD)/logs
STAMPS      := $(LEVEL_BUILD)/stamps

export LEVEL THREADS
export FLOW_DIR := $(LEVEL_BUILD)

YOSYS       ?= yosys
OPENROAD    ?= openroad
KLAYOUT     ?= klayout
OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
STAMP        = $(PYTHON) scripts/flow_stamp.py --level $(LEVEL) --build $(LEVEL_BUILD)
LOG_CHECK    = $(PYTHON) scripts/flow_log_check.py
MODES        = $(shell $(STAMP) --print FLOW_MODES)
VIEW_ROLES  := slow typ fast

# hardened blocks whose views a level reads, built first
BLOCKS_sweetgale := lzs_copy

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts grt route eco fix finish gds views early block-views block-gds FORCE

synth:     $(LEVEL_BUILD)/1_synth.v
floorplan: $(LEVEL_BUILD)/2_floorplan.odb
pdn:       $(LEVEL_BUILD)/3_pdn.odb
place:     $(LEVEL_BUILD)/4_place.odb
cts:       $(LEVEL_BUILD)/5_1_cts.odb
grt:       $(LEVEL_BUILD)/5_2_grt.odb
route:     $(LEVEL_BUILD)/5_3_route.odb
eco:       $(LEVEL_BUILD)/5_4_eco.odb
fix:       $(LEVEL_BUILD)/5_5_fix.odb
finish:    $(LEVEL_BUILD)/6_final.odb
gds:       $(LEVEL_BUILD)/6_final.gds
views:     $(LEVEL_BUILD)/views/stamp

# ---- Hardened blocks --------------------------------------------------------

# A block is always built in its own folder, whatever build folder the
# level's own call was given.

block-views:
	@for block in $(BLOCKS_$(LEVEL)); do \
	  $(MAKE) --no-print-directory views LEVEL=$$block LEVEL_BUILD=$(BUILD)/$$block LEVEL_START= || exit 1; \
	done

block-gds:
	@for block in $(BLOCKS_$(LEVEL)); do \
	  $(MAKE) --no-print-directory gds LEVEL=$$block LEVEL_BUILD=$(BUILD)/$$block LEVEL_START= || exit 1; \
	done

# ---- Stamps -----------------------------------------------------------------

# Synthesis reads hardened blocks as black boxes; their views are needed
# from the floorplan on.
$(STAMPS)/synth.hash: FORCE
	@mkdir -p $(LOGS)
	@$(STAMP) synth

$(STAMPS)/floorplan.hash: $(LEVEL_BUILD)/1_synth.v block-views FORCE
	@$(STAMP) floorplan

$(STAMPS)/pdn.hash: $(LEVEL_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) pdn

$(STAMPS)/place.hash: $(LEVEL_BUILD)/3_pdn.odb FORCE
	@$(STAMP) place

$(STAMPS)/cts.hash: $(LEVEL_BUILD)/4_place.odb FORCE
	@$(STAMP) cts

$(STAMPS)/grt.hash: $(LEVEL_BUILD)/5_1_cts.odb FORCE
	@$(STAMP) grt

$(STAMPS)/route.hash: $(LEVEL_BUILD)/5_2_grt.odb FORCE
	@$(STAMP) route

$(STAMPS)/eco.hash: $(LEVEL_BUILD)/5_3_route.odb FORCE
	@$(STAMP) eco

# A level that starts from another build's final database (LEVEL_START,
# an ECO layout) gets its fix-stage database from mk/sensor_eco.mk.
ifeq ($(LEVEL_START),)
$(STAMPS)/fix.hash: $(LEVEL_BUILD)/5_4_eco.odb FORCE
	@$(STAMP) fix
endif

$(STAMPS)/finish.hash: $(LEVEL_BUILD)/5_5_fix.odb FORCE
	@$(STAMP) finish

$(STAMPS)/gds.hash: $(LEVEL_BUILD)/6_final.def block-gds FORCE
	@$(STAMP) gds

$(STAMPS)/views.hash: $(LEVEL_BUILD)/6_final.odb FORCE
	@$(STAMP) views

# ---- Stages -----------------------------------------------------------------

# every mode's SDC against a stage's output
define check_modes
	@for mode in $(MODES); do \
	  MODE=$$mode STAGE_DB=$(1) $(OPENROAD_RUN) -log $(LOGS)/$(2)_sdc_$$mode.log flow/check_sdc.tcl >/dev/null \
	    && $(LOG_CHECK) $(LOGS)/$(2)_sdc_$$mode.log \
	    || { grep -A20 "FLOW ERROR" $(LOGS)/$(2)_sdc_$$mode.log; rm -f $(1); exit 1; }; \
	done
endef

$(LEVEL_BUILD)/1_synth.v: $(STAMPS)/synth.hash
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	$(LOG_CHECK) $(LOGS)/1_synth.log
	$(call check_modes,$@,1_synth)

$(LEVEL_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD_RUN) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl
	$(LOG_CHECK) $(LOGS)/2_floorplan.log
	$(call check_modes,$@,2_floorplan)

$(LEVEL_BUILD)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD_RUN) -log $(LOGS)/3_pdn.log flow/pdn.tcl
	$(LOG_CHECK) $(LOGS)/3_pdn.log
	$(call check_modes,$@,3_pdn)

# Each mode after the main one gets its hold repair in a session of its
# own, and every mode its reports, the main one last.
$(LEVEL_BUILD)/4_place.odb: $(STAMPS)/place.hash
	$(OPENROAD_RUN) -log $(LOGS)/4_place.log flow/place.tcl
	$(LOG_CHECK) $(LOGS)/4_place.log
	@for mode in $(wordlist 2,$(words $(MODES)),$(MODES)) $(firstword $(MODES)); do \
	  MODE=$$mode $(OPENROAD_RUN) -log $(LOGS)/4_place_$$mode.log flow/place_mode.tcl >/dev/null \
	    && $(LOG_CHECK) $(LOGS)/4_place_$$mode.log \
	    || { grep -A20 "FLOW ERROR" $(LOGS)/4_place_$$mode.log; rm -f $@; exit 1; }; \
	done
	$(call check_modes,$@,4_place)

# hold repair of the other modes and every mode's reports, as after
# placement, in a session for each group of corners
SESSION_CORNERS = $(shell $(STAMP) --print SESSION_CORNERS)
define stage_modes
	@for mode in $(wordlist 2,$(words $(MODES)),$(MODES)) $(firstword $(MODES)); do \
	  for corners in $(SESSION_CORNERS); do \
	    STAGE=$(2) MODE=$$mode CORNERS=$$corners $(OPENROAD_RUN) -log $(LOGS)/$(3)_$${mode}_$$corners.log flow/stage_mode.tcl >/dev/null \
	      && $(LOG_CHECK) $(LOGS)/$(3)_$${mode}_$$corners.log \
	      || { grep -A20 "FLOW ERROR" $(LOGS)/$(3)_$${mode}_$$corners.log; rm -f $(1); exit 1; }; \
	  done; \
	done
endef

$(LEVEL_BUILD)/5_1_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD_RUN) -log $(LOGS)/5_1_cts.log flow/cts.tcl
	$(LOG_CHECK) $(LOGS)/5_1_cts.log
	$(call stage_modes,$@,cts,5_1_cts)
	$(call check_modes,$@,5_1_cts)

$(LEVEL_BUILD)/5_2_grt.odb: $(STAMPS)/grt.hash
	$(OPENROAD_RUN) -log $(LOGS)/5_2_grt.log flow/grt.tcl
	$(LOG_CHECK) $(LOGS)/5_2_grt.log
	$(call stage_modes,$@,grt,5_2_grt)
	$(call check_modes,$@,5_2_grt)

$(LEVEL_BUILD)/5_3_route.odb: $(STAMPS)/route.hash
	$(OPENROAD_RUN) -log $(LOGS)/5_3_route.log flow/route.tcl
	$(LOG_CHECK) $(LOGS)/5_3_route.log

# Each mode and corner gets a session of its own on the routed database,
# the slow one first for setup, with parasitics extracted again after every
# session that changed the layout. The main mode's slow corner comes again
# last, for the setup that the hold cells took. A level's ECO_SESSIONS
# replaces the list.
ECO_SESSIONS = $(or $(shell $(STAMP) --print ECO_SESSIONS),$(foreach mode,$(MODES),$(mode):slow $(mode):fast) $(firstword $(MODES)):slow)

$(LEVEL_BUILD)/5_4_eco.odb: $(STAMPS)/eco.hash
	@mkdir -p $(LEVEL_BUILD)/scratch
	cp $(LEVEL_BUILD)/5_3_route.odb $(LEVEL_BUILD)/5_4_eco_work.odb
	@rm -f $(LEVEL_BUILD)/scratch/eco_changed
	@ECO_STEP=extract MODE=none CORNER=typ $(OPENROAD_RUN) -log $(LOGS)/5_4_eco_extract.log flow/eco.tcl >/dev/null \
	  && $(LOG_CHECK) $(LOGS)/5_4_eco_extract.log || { tail -20 $(LOGS)/5_4_eco_extract.log; exit 1; }
	@step=0; for session in $(ECO_SESSIONS); do \
	  step=$$((step + 1)); mode=$${session%:*}; role=$${session#*:}; \
	  log=$(LOGS)/5_4_eco_$${step}_$${mode}_$$role.log; \
	  ECO_STEP=repair ECO_INDEX=$$step MODE=$$mode CORNER=$$role $(OPENROAD_RUN) -log $$log flow/eco.tcl >/dev/null \
	    && $(LOG_CHECK) $$log || { tail -20 $$log; exit 1; }; \
	  if [ -f $(LEVEL_BUILD)/scratch/eco_changed ]; then \
	    rm -f $(LEVEL_BUILD)/scratch/eco_changed; \
	    ECO_STEP=extract MODE=none CORNER=typ $(OPENROAD_RUN) -log $(LOGS)/5_4_eco_extract.log flow/eco.tcl >/dev/null \
	      && $(LOG_CHECK) $(LOGS)/5_4_eco_extract.log || { tail -20 $(LOGS)/5_4_eco_extract.log; exit 1; }; \
	  fi; \
	done
	mv $(LEVEL_BUILD)/5_4_eco_work.odb $@

# Rounds of flow/fix.tcl on the eco database, each after an extraction, a
# session that lists the clock nets over the clock slew limit and one at
# the fast corner for each mode of FIX_SCAN_HOLD_MODES, until a
# round finds nothing to repair or FIX_ROUNDS have run; the round after the
# last only reports. A layout with nothing to repair passes through
# unchanged.
FIX_SCAN_HOLD_MODES = $(shell $(STAMP) --print FIX_SCAN_HOLD_MODES)
FIX_RUN = $(OPENROAD_RUN) -log $(LOGS)/5_5_fix_$$round.log flow/fix.tcl >/dev/null \
	  && $(LOG_CHECK) $(LOGS)/5_5_fix_$$round.log || { tail -20 $(LOGS)/5_5_fix_$$round.log; exit 1; }

ifeq ($(LEVEL_START),)
$(LEVEL_BUILD)/5_5_fix.odb: $(STAMPS)/fix.hash
	@mkdir -p $(LEVEL_BUILD)/scratch
	cp $(LEVEL_BUILD)/5_4_eco.odb $(LEVEL_BUILD)/5_5_fix_work.odb
	@round=0; while [ $$round -lt 10 ]; do \
	  round=$$((round + 1)); rm -f $(LEVEL_BUILD)/scratch/fix_changed; \
	  FIX_STEP=extract $(OPENROAD_RUN) -log $(LOGS)/5_5_fix_extract.log flow/fix.tcl >/dev/null \
	    && $(LOG_CHECK) $(LOGS)/5_5_fix_extract.log || { tail -20 $(LOGS)/5_5_fix_extract.log; exit 1; }; \
	  FIX_STEP=clocks FIX_INDEX=$$round $(OPENROAD_RUN) -log $(LOGS)/5_5_fix_clocks.log flow/fix.tcl >/dev/null \
	    && $(LOG_CHECK) $(LOGS)/5_5_fix_clocks.log || { tail -20 $(LOGS)/5_5_fix_clocks.log; exit 1; }; \
	  for mode in $(FIX_SCAN_HOLD_MODES); do \
	    log=$(LOGS)/5_5_fix_$${round}_$$mode.log; \
	    FIX_STEP=scanhold FIX_MODE=$$mode FIX_INDEX=$$round $(OPENROAD_RUN) -log $$log flow/fix.tcl >/dev/null \
	      && $(LOG_CHECK) $$log || { tail -20 $$log; exit 1; }; \
	    cat $(LEVEL_BUILD)/reports/fix_$${round}_$${mode}_scan.rpt; \
	  done; \
	  FIX_STEP=repair FIX_INDEX=$$round $(FIX_RUN); \
	  grep -h "^fix:" $(LEVEL_BUILD)/reports/fix_$${round}_clocks.rpt $(LEVEL_BUILD)/reports/fix_$${round}_before.rpt; \
	  [ -f $(LEVEL_BUILD)/scratch/fix_changed ] || break; \
	done
	mv $(LEVEL_BUILD)/5_5_fix_work.odb $@
endif

# The DEF, netlist and parasitics come with the final database.
$(LEVEL_BUILD)/6_final.odb: $(STAMPS)/finish.hash
	$(OPENROAD_RUN) -log $(LOGS)/6_finish.log flow/finish.tcl
	$(LOG_CHECK) $(LOGS)/6_finish.log
	$(call check_modes,$@,6_final)

$(LEVEL_BUILD)/6_final.def $(LEVEL_BUILD)/6_final.v: $(LEVEL_BUILD)/6_final.odb
	@test -f $@

# The kit's layer map gives each pin its drawing, pin and text shapes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(abspath $(shell $(STAMP) --print EXTRA_LEFS))
GDS_ROW_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
GDS_CELLS     = $(GDS_ROW_CELLS) $(abspath $(shell $(STAMP) --print EXTRA_GDS))
GDS_KLAYOUT   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_TOP       = $(shell $(STAMP) --print TOP)
GDS_DIE       = $(shell $(STAMP) --print DIE_AREA)
GDS_SEAL_RING = $(filter 1,$(shell $(STAMP) --print GDS_SEAL_RING))
GDS_FILL      = $(filter 1,$(shell $(STAMP) --print GDS_FILL))
GDS_FILL_LAYERS = $(shell $(STAMP) --print GDS_FILL_LAYERS)
GDS_FILL_OVER   = $(shell $(STAMP) --print GDS_FILL_OVER)
GDS_ABSTRACTS = $(shell $(STAMP) --print GDS_ABSTRACTS)
GDS_KEEPOUTS  = $(shell $(STAMP) --print GDS_KEEPOUTS)
GDS_SEAL      = $(LEVEL_BUILD)/6_seal.gds
GDS_UNFILLED  = $(LEVEL_BUILD)/6_final_unfilled.gds

# Seal ring, the DEF with every cell's layout, then fill, each switched on
# by the level's GDS_SEAL_RING and GDS_FILL. The kit's seal ring script
# takes the die's height as its width.
$(LEVEL_BUILD)/6_final.gds: $(STAMPS)/gds.hash
	@rm -f $(GDS_SEAL) $(GDS_UNFILLED) $(LOGS)/6_gds.log
	$(if $(GDS_SEAL_RING),PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(GDS_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(shell echo $(GDS_DIE) | awk '{print $$4 - $$2}') \
	  -rd height=$(shell echo $(GDS_DIE) | awk '{print $$3 - $$1}') \
	  -rd offset_x=$(word 1,$(GDS_DIE)) -rd offset_y=$(word 2,$(GDS_DIE)) \
	  -rd output=$(abspath $(GDS_SEAL)) > $(LOGS)/6_gds_seal.log 2>&1 \
	  && test -f $(GDS_SEAL) || { tail -20 $(LOGS)/6_gds_seal.log; exit 1; })
	$(KLAYOUT) -b -r scripts/flow_gds.py \
	  -rd def_file=$(LEVEL_BUILD)/6_final.def \
	  -rd lefs="$(GDS_LEFS)" \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd gds="$(GDS_CELLS)" \
	  -rd top=$(GDS_TOP) \
	  -rd abstracts="$(GDS_ABSTRACTS)" \
	  -rd keepouts="$(GDS_KEEPOUTS)" \
	  -rd seal=$(if $(GDS_SEAL_RING),$(GDS_SEAL)) \
	  -rd out=$(GDS_UNFILLED) > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_gds.log; rm -f $(GDS_UNFILLED); exit 1; }
	$(if $(GDS_FILL),$(PYTHON) scripts/gds_fill.py $(GDS_UNFILLED) $@.tmp \
	  --top $(GDS_TOP) --row-cells $(GDS_ROW_CELLS) --lefs "$(GDS_LEFS)" --map $(PLATFORM_DIR)/sg13g2.map \
	  --threads $(THREADS) $(if $(GDS_FILL_LAYERS),--layers "$(GDS_FILL_LAYERS)") $(if $(GDS_FILL_OVER),--fill-over "$(GDS_FILL_OVER)") >> $(LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_gds.log; rm -f $@.tmp; exit 1; },mv $(GDS_UNFILLED) $@.tmp)
	rm -f $(GDS_UNFILLED)
	mv $@.tmp $@

# Each timing view is written in a session with one corner loaded.
$(LEVEL_BUILD)/views/stamp: $(STAMPS)/views.hash
	@mkdir -p $(LEVEL_BUILD)/views
	@for role in $(VIEW_ROLES); do \
	  VIEW_CORNER=$$role $(OPENROAD_RUN) -log $(LOGS)/7_views_$$role.log flow/views.tcl \
	    && $(LOG_CHECK) $(LOGS)/7_views_$$role.log || exit 1; \
	done
	@touch $@

# ---- Thread counts ----------------------------------------------------------

# The placer, the detailed router and the repairs give results that depend
# on the thread count, so every stage runs at a pinned count, whatever
# THREADS says: those of release 1.0's run (runs/release-1.0.rst), so that
# a rebuild repeats its layout. FLOW_THREADS=N runs every stage at N
# instead, which gives another layout. THREADS still sets sign-off, the
# benches and the own checks.
FLOW_THREADS ?=
STAGE_THREADS_lzs_copy  := synth:8 floorplan:8 pdn:8 place:8 cts:8 grt:8 route:8 eco:8 fix:7 finish:7 gds:7 views:8
STAGE_THREADS_sweetgale := synth:8 floorplan:8 pdn:8 place:8 cts:8 grt:8 route:12 eco:14 fix:7 finish:7 gds:7 views:8
stage_threads = $(or $(FLOW_THREADS),$(patsubst $(1):%,%,$(filter $(1):%,$(STAGE_THREADS_$(LEVEL)))),$(THREADS))

$(LEVEL_BUILD)/1_synth.v:       override THREADS := $(call stage_threads,synth)
$(LEVEL_BUILD)/2_floorplan.odb: override THREADS := $(call stage_threads,floorplan)
$(LEVEL_BUILD)/3_pdn.odb:       override THREADS := $(call stage_threads,pdn)
$(LEVEL_BUILD)/4_place.odb:     override THREADS := $(call stage_threads,place)
$(LEVEL_BUILD)/5_1_cts.odb:     override THREADS := $(call stage_threads,cts)
$(LEVEL_BUILD)/5_2_grt.odb:     override THREADS := $(call stage_threads,grt)
$(LEVEL_BUILD)/5_3_route.odb:   override THREADS := $(call stage_threads,route)
$(LEVEL_BUILD)/5_4_eco.odb:     override THREADS := $(call stage_threads,eco)
$(LEVEL_BUILD)/5_5_fix.odb:     override THREADS := $(call stage_threads,fix)
$(LEVEL_BUILD)/6_final.odb:     override THREADS := $(call stage_threads,finish)
$(LEVEL_BUILD)/6_final.gds:     override THREADS := $(call stage_threads,gds)
$(LEVEL_BUILD)/views/stamp:     override THREADS := $(call stage_threads,views)

# ---- Sign-off ---------------------------------------------------------------

early: $(LEVEL_BUILD)/4_place.odb
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $< --out $(BUILD)/flow/early_$(LEVEL)

.PHONY: signoff-level signoff-lzs_copy

signoff-level: gds
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --out $(BUILD)/signoff/$(LEVEL)

signoff-lzs_copy:
	@$(MAKE) --no-print-directory signoff-level LEVEL=lzs_copy
