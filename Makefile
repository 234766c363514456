# mudbanker_sar

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

include tools/tools.mk
include flow/kit.mk
include flow/settings/synth.mk

# Python's string hashing is seeded at random in every process, and the
# ECO step's spare choice followed the order of such sets: two builds of the
# same base chose other spares (runs spares-1-3 and closure-1-3). A fixed
# seed makes every build repeat.
export PYTHONHASHSEED := 0

BASE_FLOW := build/flow
FLOW := $(BASE_FLOW)
FINAL_STAGE := 11_eco
export FLOW_DIR = $(FLOW)
LOGS := $(FLOW)/logs
REPORTS := $(FLOW)/reports
SIGNOFF_CONFIG := signoff/mudbanker_sar.toml

# Sources: the list in design.json, else every file in rtl/
RTL_FILES ?= $(or $(shell [ -f design.json ] && python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("files") or []))'),$(wildcard rtl/*.sv))

.PHONY: help
help:
	@echo "flow:   make synth | floorplan | spares | global-place | place | global-route | clock-tree | route | eco | gds | picture"
	@echo "checks: make early | check-layout | check-layout-selftest | check-clocks | check-spares | check-frozen | check-wiring | equiv | netlist-checks | flow-ci | ci"
	@echo "views:  make views | eco-views | mask-list | handoff (both revisions with their mask list and a manifest)"
	@echo "whole:  make signoff (route, GDS, views, own checks and the sign-off run)"
	@echo "        make clean-flow"

# ---------------------------------------------------------------------------
# Layout flow. Each stage starts from the checkpoint before it and runs again
# only when the content of its inputs changes (flow/stamp.sh). The stamps are
# written under make -n as well, so that a dry run lists only the stages that
# would really run.

ifneq (,$(findstring n,$(firstword -$(MAKEFLAGS))))
export STAMP_DRY_RUN := 1
endif

$(FLOW) $(LOGS) $(REPORTS):
	@mkdir -p $@

$(FLOW)/1_synth.stamp: FORCE | $(FLOW)
	+@flow/stamp.sh $@ $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC) constraints/crossings.sdc flow/settings/synth.mk flow/kit.mk $(KIT_FILES) \
	  -- "$(SYNTH_PARAMETERS)" "$(SYNTHESIS_VERSION)"

$(FLOW)/1_synth.v: $(FLOW)/1_synth.stamp | $(LOGS) $(REPORTS)
	@echo "synthesis, $(SYNTH_PARAMETERS)"
	@rm -rf $(FLOW)/1_synth_stages && mkdir -p $(FLOW)/1_synth_stages
	@SYNTH_RTL="$(RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(FLOW)/1_synth_stages SYNTH_REPORTS=$(REPORTS) \
	  $(SYNTHESIS) >$(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -h "cells" $(REPORTS)/synth_results.txt | head -3

# stage name, script, settings, checkpoint it starts from
define layout_stage
$(FLOW)/$(1).stamp: $(FLOW)/$(4) FORCE | $(FLOW)
	+@flow/stamp.sh $$@ $(FLOW)/$(4) flow/common.tcl flow/$(2).tcl $(3) constraints flow/kit.mk $(KIT_FILES) tools/tools.mk \
	  -- "$(ROUTER_VERSION)"

$(FLOW)/$(1).odb: $(FLOW)/$(1).stamp | $(LOGS) $(REPORTS)
	@echo "$(2)"
	@$(ROUTER) flow/$(2).tcl >$(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@$(ROUTER_LOG_CHECK) $(LOGS)/$(1).log
endef

$(eval $(call layout_stage,2_floorplan,floorplan,flow/settings/floorplan.tcl,1_synth.v))
$(eval $(call layout_stage,3_scan_swap,scan_swap,flow/settings/scan.tcl,2_floorplan.odb))
$(eval $(call layout_stage,4_pdn,pdn,flow/settings/pdn.tcl,3_scan_swap.odb))
$(eval $(call layout_stage,4_spares,spares,flow/settings/spares.tcl flow/settings/spare_sites.tcl flow/settings/place.tcl flow/settings/scan.tcl flow/settings/floorplan.tcl,4_pdn.odb))
$(eval $(call layout_stage,5_global_place,global_place,flow/settings/place.tcl flow/settings/floorplan.tcl flow/settings/route.tcl,4_spares.odb))
$(eval $(call layout_stage,6_scan_stitch,scan_stitch,flow/settings/scan.tcl flow/settings/place.tcl,5_global_place.odb))
$(eval $(call layout_stage,7_detail_place,detail_place,flow/settings/place.tcl flow/settings/floorplan.tcl flow/settings/eco_reads.tcl,6_scan_stitch.odb))
$(eval $(call layout_stage,8_global_route,global_route,flow/settings/route.tcl flow/settings/floorplan.tcl,7_detail_place.odb))
$(eval $(call layout_stage,9_clock_tree,clock_tree,flow/clock_figures.tcl flow/settings/clock.tcl flow/settings/place.tcl flow/settings/floorplan.tcl,7_detail_place.odb))
$(eval $(call layout_stage,10_route,route,flow/settings/route.tcl flow/settings/floorplan.tcl,9_clock_tree.odb))
$(eval $(call layout_stage,11_eco,eco,flow/settings/eco.tcl flow/settings/place.tcl flow/settings/eco_reads.tcl flow/settings/route.tcl flow/settings/floorplan.tcl $(ROUTER_ROUTED_REPAIR),10_route.odb))

.PHONY: synth floorplan spares global-place place global-route clock-tree route eco
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/4_pdn.odb
spares: $(FLOW)/4_spares.odb
global-place: $(FLOW)/6_scan_stitch.odb
place: $(FLOW)/7_detail_place.odb
global-route: $(FLOW)/8_global_route.odb
clock-tree: $(FLOW)/9_clock_tree.odb
route: $(FLOW)/10_route.odb
eco: $(FLOW)/11_eco.odb

# Hand-off views (abstract, timing models, netlist, parasitics, constraints)
include flow/views.mk

# GDS of the final design, each cell and macro from its own layout
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(foreach m,$(MACROS),$(KIT_SRAM)/gds/$(m).gds)
KIT_LAYER_MAP := $(KIT_PLATFORM)/sg13g2.map
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW)/mudbanker_sar.gds: $(FLOW)/$(FINAL_STAGE).odb flow/gds.py
	@echo "gds"
	@KIT_GDS="$(KIT_GDS)" KIT_LAYER_MAP=$(KIT_LAYER_MAP) \
	  $(PIN) $(LAYOUT_PYTHON) flow/gds.py $(FLOW)/$(FINAL_STAGE).def $@ >$(LOGS)/gds.log 2>&1 || { tail -5 $(LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LOGS)/gds.log

# Supply feed points for sign-off's drop analysis. The grid is the same from
# the power stage on.
FEED_STAGE ?= $(FINAL_STAGE)

.PHONY: gds feed-points
gds: $(FLOW)/mudbanker_sar.gds

feed-points: $(FLOW)/$(FEED_STAGE).odb
	@$(LAYOUT_PYTHON) flow/feed_points.py $(FLOW)/$(FEED_STAGE).def

# ---------------------------------------------------------------------------
# Checks on the flow's results

LAYOUT_STAGE ?= 7_detail_place

.PHONY: early check-layout check-layout-selftest equiv

# Constraints and taps of the placed design, by sign-off
early: $(FLOW)/$(LAYOUT_STAGE).odb
	$(PIN) signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/$(LAYOUT_STAGE).def

# Floorplan and scan targets of the placed design
check-layout: $(FLOW)/$(LAYOUT_STAGE).odb
	@CHECK_DEF=$(FLOW)/$(LAYOUT_STAGE).def $(ROUTER) scripts/check_layout.tcl >$(LOGS)/check_layout.log 2>&1; \
	  status=$$?; grep -E "^LAYOUT" $(LOGS)/check_layout.log; exit $$status

# The check must reject a layout with a flipped macro
check-layout-selftest: $(FLOW)/$(LAYOUT_STAGE).odb
	@CHECK_DEF=$(FLOW)/$(LAYOUT_STAGE).def CHECK_FLIP_MACRO=u_rbi0.u_mem CHECK_FLIPPED_DEF=$(FLOW)/check_layout_flipped.def \
	  $(ROUTER) scripts/check_layout_flip.tcl >$(LOGS)/check_layout_flip.log 2>&1
	@if CHECK_DEF=$(FLOW)/check_layout_flipped.def $(ROUTER) scripts/check_layout.tcl >$(LOGS)/check_layout_selftest.log 2>&1; then \
	  echo "check-layout passed a flipped macro"; exit 1; fi
	@grep "LAYOUT FAIL" $(LOGS)/check_layout_selftest.log

# Spare cells against the list of the spare stage: each in its place with
# its master, inputs tied, outputs open, logic and ties dont_touch
SPARE_LIST ?= $(REPORTS)/4_spares.txt

.PHONY: check-spares check-spares-selftest
check-spares: $(FLOW)/$(LAYOUT_STAGE).odb
	@CHECK_STAGE=$(LAYOUT_STAGE) CHECK_SPARES=$(SPARE_LIST) $(ROUTER) scripts/check_spares.tcl >$(LOGS)/check_spares.log 2>&1; \
	  status=$$?; grep -E "^SPARES" $(LOGS)/check_spares.log; exit $$status

# The check must reject a list in which one spare has another master, one
# another place and one does not exist
check-spares-selftest: $(FLOW)/$(LAYOUT_STAGE).odb
	@awk 'NR == 1 { $$3 = "sg13g2_inv_1" } NR == 2 { $$4 = sprintf("%.2f", $$4 + 9.6) } { print } END { print "spare spare_missing_inv_2_1 sg13g2_inv_2 100.00 100.00" }' \
	  $(SPARE_LIST) >$(FLOW)/check_spares_wrong.txt
	@if CHECK_STAGE=$(LAYOUT_STAGE) CHECK_SPARES=$(FLOW)/check_spares_wrong.txt $(ROUTER) scripts/check_spares.tcl >$(LOGS)/check_spares_selftest.log 2>&1; then \
	  echo "check-spares passed a wrong list"; exit 1; fi
	@grep "SPARES FAIL" $(LOGS)/check_spares_selftest.log

# Macros and the supply wiring on Metal1, Metal5 and TopMetal1 against the
# base layout. Sign-off's frozen table cannot hold Metal5, which also carries
# signals, nor the macros.
FROZEN_BASE_DB := $(BASE_FLOW)/11_eco.odb

.PHONY: check-frozen check-frozen-selftest
$(FLOW)/frozen_base.txt: $(FROZEN_BASE_DB) scripts/check_frozen.tcl
	@CHECK_DB=$(FROZEN_BASE_DB) CHECK_FROZEN_LIST=$@ $(ROUTER) scripts/check_frozen.tcl >$(LOGS)/check_frozen_base.log 2>&1 || { tail -5 $(LOGS)/check_frozen_base.log; rm -f $@; exit 1; }

check-frozen: $(FLOW)/$(LAYOUT_STAGE).odb $(FLOW)/frozen_base.txt
	@CHECK_DB=$(FLOW)/$(LAYOUT_STAGE).odb CHECK_FROZEN_LIST=$(FLOW)/frozen.txt CHECK_FROZEN_BASE=$(FLOW)/frozen_base.txt \
	  $(ROUTER) scripts/check_frozen.tcl >$(LOGS)/check_frozen.log 2>&1; \
	  status=$$?; grep -E "^FROZEN" $(LOGS)/check_frozen.log; exit $$status

# The check must reject a moved macro and a missing Metal5 strap
check-frozen-selftest: $(FLOW)/$(LAYOUT_STAGE).odb $(FLOW)/frozen_base.txt
	@for case in CHECK_MOVE_MACRO=u_es2.u_mem "CHECK_DROP_SUPPLY=VDD Metal5"; do \
	  env "$$case" CHECK_DB=$(FLOW)/$(LAYOUT_STAGE).odb CHECK_BROKEN_DB=$(FLOW)/check_frozen_broken.odb \
	    $(ROUTER) scripts/check_frozen_break.tcl >$(LOGS)/check_frozen_break.log 2>&1 || { tail -5 $(LOGS)/check_frozen_break.log; exit 1; }; \
	  if CHECK_DB=$(FLOW)/check_frozen_broken.odb CHECK_FROZEN_LIST=$(FLOW)/frozen_broken.txt CHECK_FROZEN_BASE=$(FLOW)/frozen_base.txt \
	    $(ROUTER) scripts/check_frozen.tcl >$(LOGS)/check_frozen_selftest.log 2>&1; then \
	    echo "check-frozen passed a layout with $$case"; exit 1; fi; \
	  grep "FROZEN FAIL" $(LOGS)/check_frozen_selftest.log; \
	done

# Wiring of every net outside the ECO's edit against the base layout, clock
# nets first. The ECO step lists the nets that it edits in WIRING_EDITED.
WIRING_BASE := $(BASE_FLOW)/11_eco
WIRING_EDITED ?= $(REPORTS)/eco_nets.txt

.PHONY: check-wiring check-wiring-selftest
check-wiring: $(FLOW)/$(LAYOUT_STAGE).odb $(WIRING_BASE).odb | $(LOGS)
	@$(PIN) python3 scripts/check_wiring.py $(WIRING_BASE).def $(FLOW)/$(LAYOUT_STAGE).def $(WIRING_EDITED) >$(LOGS)/check_wiring.log 2>&1; \
	  status=$$?; grep -E "^WIRING" $(LOGS)/check_wiring.log || tail -5 $(LOGS)/check_wiring.log; exit $$status

# The check must reject a moved point of one clock net and of one signal net
# that the edit list leaves out
check-wiring-selftest: $(WIRING_BASE).odb | $(LOGS)
	@for kind in clock signal; do \
	  $(PIN) python3 scripts/check_wiring_break.py $$kind $(WIRING_BASE).def $(FLOW)/check_wiring_broken.def $(FLOW)/check_wiring_edited.txt \
	    >$(LOGS)/check_wiring_break.log 2>&1 || { tail -5 $(LOGS)/check_wiring_break.log; exit 1; }; \
	  if $(PIN) python3 scripts/check_wiring.py $(WIRING_BASE).def $(FLOW)/check_wiring_broken.def $(FLOW)/check_wiring_edited.txt \
	    >$(LOGS)/check_wiring_selftest.log 2>&1; then \
	    echo "check-wiring passed a changed $$kind net"; exit 1; fi; \
	  grep "WIRING FAIL: $$kind net" $(LOGS)/check_wiring_selftest.log || { echo "check-wiring failed, but not on the $$kind net"; exit 1; }; \
	done
	@rm -f $(FLOW)/check_wiring_broken.def

# Clock trees: insertion delay and skew per clock and corner, SRAM clock
# lead and leaf sinks
CLOCK_STAGE ?= $(FINAL_STAGE)

.PHONY: check-clocks check-clocks-selftest
check-clocks: $(FLOW)/$(CLOCK_STAGE).odb
	@CHECK_STAGE=$(CLOCK_STAGE) $(ROUTER) scripts/check_clocks.tcl >$(LOGS)/check_clocks.log 2>&1; \
	  status=$$?; grep -E "^CLOCKS" $(LOGS)/check_clocks.log; exit $$status

# The check must reject a lead and a leaf size that the tree does not have
check-clocks-selftest: $(FLOW)/$(CLOCK_STAGE).odb
	@if CHECK_STAGE=$(CLOCK_STAGE) CHECK_SRAM_LEAD=1.5 CHECK_LEAF_SINKS=2 $(ROUTER) scripts/check_clocks.tcl >$(LOGS)/check_clocks_selftest.log 2>&1; then \
	  echo "check-clocks passed a wrong lead and leaf size"; exit 1; fi
	@grep -c "CLOCKS FAIL" $(LOGS)/check_clocks_selftest.log

# The last netlist of the flow against the RTL, scan held off
EQUIV_STAGE ?= 6_scan_stitch

equiv: $(FLOW)/$(EQUIV_STAGE).odb
	@EQUIV_RTL="$(RTL_FILES)" EQUIV_NETLIST=$(FLOW)/$(EQUIV_STAGE).v EQUIV_STAGES=$(FLOW)/1_synth_stages \
	  EQUIV_DIR=$(FLOW)/equiv EQUIV_WALL_S=$(EQUIVALENCE_WALL_S) $(EQUIVALENCE)

# Picture of a stage's layout, drawn by OpenROAD's viewer without a display,
# and a small copy for the repository (ImageMagick)
PICTURE_STAGE ?= 7_detail_place

.PHONY: picture
picture: $(FLOW)/$(PICTURE_STAGE).odb
	@rm -f $(REPORTS)/$(PICTURE_STAGE).png
	@PICTURE_DEF=$(FLOW)/$(PICTURE_STAGE).def PICTURE_PNG=$(REPORTS)/$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_init -no_splash flow/picture.tcl >$(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }
	@test -s $(REPORTS)/$(PICTURE_STAGE).png || { echo "no picture drawn, see $(LOGS)/picture.log"; exit 1; }
	@convert $(REPORTS)/$(PICTURE_STAGE).png -resize 720x -colors 32 $(REPORTS)/$(PICTURE_STAGE)_small.png
	@echo $(REPORTS)/$(PICTURE_STAGE).png $(REPORTS)/$(PICTURE_STAGE)_small.png

# ---------------------------------------------------------------------------
# CI: sign-off's checks of the sources, the ECO revision's bench, then the
# flow through global placement and scan stitch with its checks

.PHONY: ci flow-ci
ci:
	$(PIN) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) eco-bench
	$(MAKE) eco-bench-more
	$(MAKE) fabric-delay
	$(MAKE) unit-benches
	$(MAKE) flow-ci

flow-ci:
	$(MAKE) global-place
	$(MAKE) check-layout LAYOUT_STAGE=6_scan_stitch
	$(MAKE) check-layout-selftest LAYOUT_STAGE=6_scan_stitch
	$(MAKE) check-spares LAYOUT_STAGE=6_scan_stitch
	$(MAKE) check-spares-selftest LAYOUT_STAGE=6_scan_stitch
	$(MAKE) early LAYOUT_STAGE=6_scan_stitch
	$(MAKE) equiv EQUIV_STAGE=6_scan_stitch
	$(MAKE) netlist-checks NETLIST_STAGE=6_scan_stitch

# ---------------------------------------------------------------------------
# Sign-off: the routed design to GDS with its views, the project's own checks
# on it, then the whole sign-off run, and the same for the ECO revision. Every
# check runs even when one before it fails, and the target fails if any did.

# Extra options of the whole sign-off runs, for example --record to write
# their figures into runs/signoff.csv, or --release
SIGNOFF_FLAGS ?=

OWN_CHECKS := check-layout check-layout-selftest check-clocks check-clocks-selftest views-selftest netlist-scan netlist-reset

# The base revision's spares stay as placed. An ECO revision rewires them, so
# these are not among its checks.
SPARE_CHECKS := check-spares check-spares-selftest

.PHONY: signoff
signoff:
	$(MAKE) eco
	$(MAKE) gds
	$(MAKE) views VIEW_STAGE=$(FINAL_STAGE) VIEW_ROUTED=1
	@status=0; \
	for check in $(OWN_CHECKS) $(SPARE_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check LAYOUT_STAGE=$(FINAL_STAGE) CLOCK_STAGE=$(FINAL_STAGE) NETLIST_STAGE=$(FINAL_STAGE) || status=1; \
	done; \
	echo "== sign-off"; \
	$(PIN) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# ECO revision. The frozen sources with the patches of eco/ applied to a copy,
# synthesized alone, then the edit between the base's routed netlist and the
# new synthesized one carried out on the signed-off routed design by metal
# alone.

ECO := build/eco
ECO_FLOW := $(ECO)/flow
ECO_STAGE := 12_eco_revision
ECO_SIGNOFF_CONFIG := signoff/mudbanker_sar_eco.toml
ECO_RTL_FILES := $(addprefix $(ECO)/,$(RTL_FILES))
ECO_PATCHES := eco/rtl.patch eco/bench.patch

# A make that works on the ECO flow's folder (FLOW) uses the database as it
# stands, so these rules exist only in the top-level make
ifeq ($(FLOW),$(BASE_FLOW))
$(ECO)/sources.stamp: FORCE
	+@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	+@flow/stamp.sh $@ rtl model tb tests/run_bench.sh $(ECO_PATCHES)

$(ECO)/sources.done: $(ECO)/sources.stamp
	@echo "ECO sources"
	@rm -rf $(ECO)/rtl $(ECO)/model $(ECO)/tb $(ECO)/tests
	@mkdir -p $(ECO)/tests
	@cp -r rtl model tb $(ECO)/
	@cp tests/run_bench.sh $(ECO)/tests/
	@for patch in $(ECO_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(ECO) -i $(CURDIR)/$$patch || exit 1; done
	@touch $@

$(ECO_FLOW)/1_synth.v: $(ECO)/sources.done FORCE
	@$(MAKE) --no-print-directory FLOW=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" synth

$(ECO_FLOW)/eco_edit.stamp: $(BASE_FLOW)/$(FINAL_STAGE).odb $(ECO_FLOW)/1_synth.v FORCE
	+@flow/stamp.sh $@ $(BASE_FLOW)/$(FINAL_STAGE).v $(ECO_FLOW)/1_synth.v flow/common.tcl flow/eco_edit.tcl $(ROUTER_NETLIST_UPDATE) flow/kit.mk tools/tools.mk \
	  -- "$(ROUTER_VERSION)"

$(ECO_FLOW)/eco_edit.txt: $(ECO_FLOW)/eco_edit.stamp
	@echo "ECO edit"
	@FLOW_DIR=$(ECO_FLOW) ECO_BASE_NETLIST=$(BASE_FLOW)/$(FINAL_STAGE).v ECO_NETLIST=$(ECO_FLOW)/1_synth.v \
	  ECO_BASE_CELLS=$(ECO_FLOW)/eco_base_cells.txt ECO_EDIT=$@ \
	  $(ROUTER) flow/eco_edit.tcl >$(ECO_FLOW)/logs/eco_edit.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/eco_edit.log; rm -f $@; exit 1; }
	@grep "^eco edit" $(ECO_FLOW)/logs/eco_edit.log

$(ECO_FLOW)/$(ECO_STAGE).stamp: $(BASE_FLOW)/$(FINAL_STAGE).odb $(ECO_FLOW)/eco_edit.txt FORCE
	+@flow/stamp.sh $@ $(BASE_FLOW)/$(FINAL_STAGE).odb $(BASE_FLOW)/$(FINAL_STAGE).spef $(BASE_FLOW)/reports/6_scan_chains.txt $(ECO_FLOW)/eco_edit.txt $(ECO_FLOW)/eco_base_cells.txt $(ECO_FLOW)/1_synth.v \
	  flow/common.tcl flow/eco_revision.tcl flow/eco_assign.py flow/eco_logic.py flow/eco_timing.tcl flow/spef_scale.tcl flow/eco_route.tcl flow/eco_keep.py flow/free_area.py flow/eco_faults.py flow/def_splice.py flow/eco_finish.tcl flow/clock_source.tcl \
	  flow/settings/eco_revision.tcl flow/settings/eco.tcl flow/settings/scan.tcl flow/settings/route.tcl flow/settings/floorplan.tcl \
	  tools/spare_map.tcl constraints flow/kit.mk tools/tools.mk -- "$(ROUTER_VERSION)" "$(SYNTHESIS_VERSION)" "$(ECO_SPARE_TYPES)" "$(ECO_ROUTE_ROUNDS)"

# The logic types of a spare group, onto which the new logic is synthesized
ECO_SPARE_TYPES := sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_buf_4
ECO_SPARE_TIES := sg13g2_tiehi sg13g2_tielo

# Rounds of spare choice and routing: each takes other spares where the
# router left a violation, spare diodes where a new wire breaks the antenna
# rule, and routes a held net again where it blocks a new wire at a pin of
# the base's own cells
ECO_ROUTE_ROUNDS := 10

eco_revision_session = FLOW_DIR=$(ECO_FLOW) ECO_BASE_DB=$(BASE_FLOW)/$(FINAL_STAGE).odb ECO_BASE_CHAINS=$(BASE_FLOW)/reports/6_scan_chains.txt \
  ECO_BASE_CELLS=$(ECO_FLOW)/eco_base_cells.txt ECO_EDIT=$(ECO_FLOW)/eco_edit.txt ECO_NETLIST=$(ECO_FLOW)/1_synth.v \
  ECO_LOGIC=$(ECO_FLOW)/eco_logic.txt ECO_LOGIC_PINS=$(ECO_FLOW)/eco_logic_pins.txt ECO_MAPPED=$(ECO_FLOW)/eco_mapped.txt \
  ECO_LIBERTY=$(KIT_LIB_SLOW) ECO_LOGIC_TIMES=$(ECO_FLOW)/eco_logic_times.txt

# The edit on the base's netlist gives the new logic, which synthesis maps
# onto the spare types. The mapped cells take free spares of the base, only
# the touched nets are routed again, and their wires are spliced into the
# edited design.
$(ECO_FLOW)/eco_mapped.txt: $(ECO_FLOW)/$(ECO_STAGE).stamp
	@echo "ECO logic onto the spare types"
	@$(eco_revision_session) ECO_PHASE=logic $(ROUTER) flow/eco_revision.tcl >$(ECO_FLOW)/logs/12_eco_logic.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/12_eco_logic.log; exit 1; }
	@grep "^eco logic" $(ECO_FLOW)/logs/12_eco_logic.log
	@python3 flow/eco_logic.py rtl $(ECO_FLOW)/eco_logic.txt $(KIT_LIB_SLOW) $(ECO_FLOW)/eco_logic.v $(ECO_FLOW)/eco_ports.txt
	@FLOW_DIR=$(ECO_FLOW) ECO_BASE_DB=$(BASE_FLOW)/$(FINAL_STAGE).odb ECO_BASE_SPEF=$(BASE_FLOW)/$(FINAL_STAGE).spef ECO_PORTS=$(ECO_FLOW)/eco_ports.txt \
	  ECO_LOGIC_PINS=$(ECO_FLOW)/eco_logic_pins.txt ECO_LOGIC_SDC=$(ECO_FLOW)/eco_logic.sdc ECO_LOGIC_TIMES=$(ECO_FLOW)/eco_logic_times.txt \
	  $(ROUTER) flow/eco_timing.tcl >$(ECO_FLOW)/logs/12_eco_timing.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/12_eco_timing.log; exit 1; }
	@grep "^eco timing" $(ECO_FLOW)/logs/12_eco_timing.log
	@SPARE_TYPES="$(ECO_SPARE_TYPES)" SPARE_TIE_CELLS="$(ECO_SPARE_TIES)" SPARE_LOGIC_RTL=$(ECO_FLOW)/eco_logic.v SPARE_LOGIC_SDC=$(ECO_FLOW)/eco_logic.sdc SPARE_NETLIST=$(ECO_FLOW)/eco_mapped.v SPARE_REPORT=$(ECO_FLOW)/reports/eco_spare_types.txt \
	  $(SPARE_SYNTHESIS) >$(ECO_FLOW)/logs/12_eco_spare_map.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/12_eco_spare_map.log; exit 1; }
	@python3 flow/eco_logic.py cells $(ECO_FLOW)/eco_mapped.v $(ECO_FLOW)/eco_ports.txt $@.tmp && mv $@.tmp $@

$(ECO_FLOW)/$(ECO_STAGE).odb: $(ECO_FLOW)/$(ECO_STAGE).stamp $(ECO_FLOW)/eco_mapped.txt
	@echo "ECO revision"
	@rm -f $(ECO_FLOW)/eco_avoid.txt $(ECO_FLOW)/eco_avoid.txt.seen $(ECO_FLOW)/eco_diodes.txt $(ECO_FLOW)/eco_release.txt $(ECO_FLOW)/reports/eco_assign.txt
	@touch $(ECO_FLOW)/eco_avoid.txt $(ECO_FLOW)/eco_diodes.txt $(ECO_FLOW)/eco_release.txt
	@for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  $(eco_revision_session) ECO_PHASE=apply ECO_AVOID=$(ECO_FLOW)/eco_avoid.txt ECO_DIODES=$(ECO_FLOW)/eco_diodes.txt ECO_RELEASE=$(ECO_FLOW)/eco_release.txt \
	    $(ROUTER) flow/eco_revision.tcl >$(ECO_FLOW)/logs/$(ECO_STAGE).log 2>&1 || { tail -30 $(ECO_FLOW)/logs/$(ECO_STAGE).log; exit 1; }; \
	  $(ROUTER_LOG_CHECK) $(ECO_FLOW)/logs/$(ECO_STAGE).log || exit 1; \
	  grep -E "^eco: [0-9]+ (spare|nets)|takes spare flop" $(ECO_FLOW)/logs/$(ECO_STAGE).log; \
	  python3 flow/eco_keep.py $(BASE_FLOW)/$(FINAL_STAGE).def $(ECO_FLOW)/12_eco_edit.def $(ECO_FLOW)/reports/eco_routed.txt $(ECO_FLOW)/reports/eco_kept.txt \
	    $(ECO_FLOW)/12_eco_kept.def $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS) || exit 1; \
	  FLOW_DIR=$(ECO_FLOW) ECO_ROUND=$$round ECO_BLOCKERS=$(ECO_FLOW)/eco_blockers.txt ECO_EDIT_DEF=$(ECO_FLOW)/12_eco_kept.def ECO_NETS=$(ECO_FLOW)/reports/eco_routed.txt ECO_ROUTE_DEF=$(ECO_FLOW)/12_eco_route.def \
	    ECO_LAYOUT_PYTHON=$(LAYOUT_PYTHON) $(ROUTER) flow/eco_route.tcl >$(ECO_FLOW)/logs/12_eco_route.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/12_eco_route.log; exit 1; }; \
	  $(ROUTER_LOG_CHECK) $(ECO_FLOW)/logs/12_eco_route.log || exit 1; \
	  grep "^eco route" $(ECO_FLOW)/logs/12_eco_route.log; \
	  grep -q "^eco route: 0 violations, 0 antenna violations" $(ECO_FLOW)/logs/12_eco_route.log && break; \
	  python3 flow/eco_faults.py $(ECO_FLOW)/reports/12_eco_route_drc.rpt $(ECO_FLOW)/reports/12_eco_route_antenna.txt \
	    $(ECO_FLOW)/reports/eco_spares.txt $(ECO_FLOW)/eco_avoid.txt $(ECO_FLOW)/eco_diodes.txt \
	    $(ECO_FLOW)/eco_release.txt $(ECO_FLOW)/reports/eco_routed.txt $(ECO_FLOW)/eco_blockers.txt || break; \
	done
	@python3 flow/def_splice.py $(ECO_FLOW)/12_eco_edit.def $(ECO_FLOW)/12_eco_route.def $(ECO_FLOW)/reports/eco_routed.txt $(ECO_FLOW)/12_eco_spliced.def
	@FLOW_DIR=$(ECO_FLOW) ECO_SPLICED_DEF=$(ECO_FLOW)/12_eco_spliced.def \
	  $(ROUTER) flow/eco_finish.tcl >$(ECO_FLOW)/logs/12_eco_finish.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/12_eco_finish.log; exit 1; }
	@$(ROUTER_LOG_CHECK) $(ECO_FLOW)/logs/12_eco_finish.log
	@grep -E "^router check|^eco: setup" $(ECO_FLOW)/logs/12_eco_finish.log

# Where the ECO's cells, synthesized onto the spare types, want to stand on
# the base layout, and the measured spare regions from it. This rewrites
# flow/settings/spare_sites.tcl, which is committed, so it is run by hand on
# a base layout and the base rebuilt from the spare stage.
.PHONY: eco-spare-sites
eco-spare-sites: $(ECO_FLOW)/eco_mapped.txt
	@$(eco_revision_session) ECO_PHASE=measure $(ROUTER) flow/eco_revision.tcl >$(ECO_FLOW)/logs/12_eco_measure.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/12_eco_measure.log; exit 1; }
	@python3 flow/spare_sites.py $(ECO_FLOW)/reports/eco_wanted.txt "$(SPARE_SITES_RUN)" >flow/settings/spare_sites.tcl
	@tail -1 flow/settings/spare_sites.tcl

# The base nets that the ECO's new logic reads, whose drivers the base makes
# stronger at detailed placement and on the routed design. This rewrites
# flow/settings/eco_reads.tcl, which is committed, so it is run by hand after
# an ECO revision and the base rebuilt from detailed placement.
.PHONY: eco-reads
eco-reads:
	@python3 flow/eco_reads.py $(ECO_FLOW)/reports/eco_assign_problem.txt $(BASE_FLOW)/1_synth.v "$(SPARE_SITES_RUN)" flow/settings/eco_reads.tcl >$(ECO_FLOW)/eco_reads.tcl
	@mv $(ECO_FLOW)/eco_reads.tcl flow/settings/eco_reads.tcl
	@sed -n 4p flow/settings/eco_reads.tcl

# The ECO flow's own make decides whether its GDS and views are due. Marked
# as recursive, so that make -n shows what it would run.
$(ECO_FLOW)/mudbanker_sar.gds: $(ECO_FLOW)/$(ECO_STAGE).odb FORCE
	+@$(ECO_MAKE) gds

$(addprefix $(ECO_FLOW)/views/,$(VIEW_FILES)) &: $(ECO_FLOW)/$(ECO_STAGE).odb FORCE
	+@$(ECO_MAKE) views VIEW_STAGE=$(ECO_STAGE) VIEW_ROUTED=1

endif

ECO_MAKE = $(MAKE) --no-print-directory FLOW=$(ECO_FLOW) FINAL_STAGE=$(ECO_STAGE) RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG)

.PHONY: eco-sources eco-synth eco-revision eco-gds eco-views eco-bench eco-signoff
SPARE_SITES_RUN ?= $(shell git rev-parse --short HEAD 2>/dev/null)
eco-sources: $(ECO)/sources.done
eco-synth: $(ECO_FLOW)/1_synth.v
eco-revision: $(ECO_FLOW)/$(ECO_STAGE).odb
eco-gds: $(ECO_FLOW)/mudbanker_sar.gds
eco-views: $(addprefix $(ECO_FLOW)/views/,$(VIEW_FILES))

# The testbench of the ECO revision, by sign-off
eco-bench: $(ECO)/sources.done
	$(PIN) signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(ECO)/signoff_bench

# Unit bench of the AHB registers: an event against a clearing write in the
# same cycle, in both revisions
.PHONY: unit-benches
unit-benches: $(ECO)/sources.done
	tests/units/run_ahb_regs.sh base rtl/ahb_regs.sv
	tests/units/run_ahb_regs.sh eco $(ECO)/rtl/ahb_regs.sv

# Runs of the ECO sources that the sign-off bench leaves out to stay within its
# time budget. The base runs among them keep their expectations in the ECO
# revision. eco_block16 and eco_phase repeat the refill of eco_recentre with the
# underflow in block 16 and at another frame phase.
ECO_MORE_RUNS := justify resets paths96 collision eco_block16 eco_phase

.PHONY: eco-bench-more
eco-bench-more: $(ECO)/sources.done
	cd $(ECO) && $(PIN) tests/run_bench.sh $(ECO_MORE_RUNS)

# No underflow with a fabric delay that varies from 30 to 50 cycles per cell
# (Mudbanker-SAR plan, section Pointer generation), one run of 80 frames per
# seed in each revision. CI takes one seed; tests/fabric_delay.sh takes more.
FABRIC_DELAY_SEEDS ?= 1

.PHONY: fabric-delay
fabric-delay: $(ECO)/sources.done
	SEEDS="$(FABRIC_DELAY_SEEDS)" $(PIN) tests/fabric_delay.sh
	SEEDS="$(FABRIC_DELAY_SEEDS)" $(PIN) tests/fabric_delay.sh $(ECO)

# The ECO revision to GDS with its views, the own checks on it, and its
# sign-off run. It rewires spares only, so its clock leaves are the base's.
ECO_OWN_CHECKS := $(OWN_CHECKS) check-frozen check-frozen-selftest check-wiring check-wiring-selftest

eco-signoff:
	$(MAKE) eco-revision
	$(MAKE) eco-gds
	$(MAKE) eco-views
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "== $$check (ECO revision)"; \
	  $(ECO_MAKE) $$check LAYOUT_STAGE=$(ECO_STAGE) CLOCK_STAGE=$(ECO_STAGE) NETLIST_STAGE=$(ECO_STAGE) || status=1; \
	done; \
	echo "== sign-off (ECO revision)"; \
	$(PIN) signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off of both revisions to the chip: the GDS and views of each routed
# design, copied into one folder with a manifest. The layouts are built only
# where their stamps call for it.

HANDOFF := build/handoff
HANDOFF_REVISIONS := base eco
handoff_flow_base := $(BASE_FLOW)
handoff_flow_eco := $(ECO_FLOW)
HANDOFF_FILES := $(foreach r,$(HANDOFF_REVISIONS),$(HANDOFF)/$(r)/mudbanker_sar.gds $(addprefix $(HANDOFF)/$(r)/,$(VIEW_FILES)))

define handoff_copy
$(HANDOFF)/$(1)/mudbanker_sar.gds: $(handoff_flow_$(1))/mudbanker_sar.gds
	@mkdir -p $$(@D) && cp -p $$< $$@

$(HANDOFF)/$(1)/%: $(handoff_flow_$(1))/views/%
	@mkdir -p $$(@D) && cp -p $$< $$@
endef
$(foreach r,$(HANDOFF_REVISIONS),$(eval $(call handoff_copy,$(r))))

# Masks that differ between the two revisions' GDS. Every layer below Metal1
# must be equal, so that the ECO revision is a metal-only change, and Metal5,
# TopVia1 and TopMetal1 are reported first.
KIT_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_BASE_GDS ?= $(HANDOFF)/base/mudbanker_sar.gds
MASK_ECO_GDS ?= $(HANDOFF)/eco/mudbanker_sar.gds
MASK_LIST := $(HANDOFF)/mask_list.tsv

.PHONY: mask-list mask-list-selftest
mask-list: $(MASK_BASE_GDS) $(MASK_ECO_GDS) | $(LOGS)
	@$(PIN) $(LAYOUT_PYTHON) scripts/mask_list.py $(MASK_BASE_GDS) $(MASK_ECO_GDS) $(KIT_LAYER_PROPERTIES) $(MASK_LIST) \
	  >$(LOGS)/mask_list.log 2>&1; status=$$?; grep -E "^MASKS" $(LOGS)/mask_list.log || tail -5 $(LOGS)/mask_list.log; exit $$status

# The list must reject a copy of the base GDS with one Activ shape moved
mask-list-selftest: $(MASK_BASE_GDS) | $(LOGS)
	@$(PIN) $(LAYOUT_PYTHON) scripts/mask_list_break.py $(MASK_BASE_GDS) $(FLOW)/mask_list_broken.gds \
	  >$(LOGS)/mask_list_break.log 2>&1 || { tail -5 $(LOGS)/mask_list_break.log; exit 1; }
	@if $(PIN) $(LAYOUT_PYTHON) scripts/mask_list.py $(MASK_BASE_GDS) $(FLOW)/mask_list_broken.gds $(KIT_LAYER_PROPERTIES) $(FLOW)/mask_list_broken.tsv \
	  >$(LOGS)/mask_list_selftest.log 2>&1; then echo "mask-list passed a moved Activ shape"; exit 1; fi
	@grep "MASKS FAIL: Activ" $(LOGS)/mask_list_selftest.log || { tail -5 $(LOGS)/mask_list_selftest.log; exit 1; }
	@rm -f $(FLOW)/mask_list_broken.gds

.PHONY: handoff
handoff: $(HANDOFF_FILES) mask-list
	@python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_FILES) $(MASK_LIST)

# ---------------------------------------------------------------------------

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW)

# ---------------------------------------------------------------------------
# Own checks on the flow's last netlist: a scan shift through every chain, and
# a four-state run in which no control output stays unknown after reset

NETLIST_STAGE ?= 7_detail_place

.PHONY: netlist-scan netlist-reset netlist-checks
netlist-scan: $(FLOW)/$(NETLIST_STAGE).odb
	@SIMULATOR="$(SIMULATOR)" NETLIST=$(FLOW)/$(NETLIST_STAGE).v SCAN_CHAINS=$(REPORTS)/6_scan_chains.txt tests/netlist/scan_shift

netlist-reset: $(FLOW)/$(NETLIST_STAGE).odb
	@SIMULATOR="$(SIMULATOR)" NETLIST=$(FLOW)/$(NETLIST_STAGE).v tests/netlist/reset_x

netlist-checks: netlist-scan netlist-reset
