# Hand-off views, one corner a session

VIEW_STAGE ?= $(FINAL_STAGE)
VIEW_ROUTED ?= 1
VIEWS := $(FLOW)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

view_cell_lib_slow := $(KIT_LIB_SLOW)
view_cell_lib_typical := $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
view_cell_lib_fast := $(KIT_LIB_FAST)
view_macro_libs_slow := $(KIT_MACRO_LIBS_SLOW)
view_macro_libs_typical := $(foreach m,$(MACROS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
view_macro_libs_fast := $(KIT_MACRO_LIBS_FAST)

# Capacitance against the extracted nominal, as sign-off times the kit's
# corners (max RC at slow, min RC at fast)
view_cap_scale_slow := 1.12
view_cap_scale_typical := 1
view_cap_scale_fast := 0.88

view_mode_sdc_func := constraints/func.sdc constraints/func_scan.sdc
view_mode_sdc_shift := constraints/shift.sdc

VIEW_CORNER_FILES := $(foreach c,$(VIEW_CORNERS),mudbanker_sar.$(c).lib $(if $(filter 1,$(VIEW_ROUTED)),mudbanker_sar.$(c).spef))
VIEW_FILES := mudbanker_sar.lef mudbanker_sar.v $(foreach m,$(VIEW_MODES),mudbanker_sar.$(m).sdc) $(VIEW_CORNER_FILES)

.PHONY: views
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

# The stage and the extraction setting are part of the stamp, so views of
# another stage are never taken for these. The stamp runs under make -n too,
# so a dry run shows only the sessions that would really run.
$(VIEWS)/views.stamp: $(FLOW)/$(VIEW_STAGE).odb FORCE
	+@flow/stamp.sh $@ $(FLOW)/$(VIEW_STAGE).odb flow/common.tcl flow/views.tcl flow/spef_scale.tcl flow/view_mode.tcl constraints flow/kit.mk $(KIT_FILES) \
	  $(view_cell_lib_typical) $(view_macro_libs_typical) tools/tools.mk -- "$(VIEW_STAGE)" "$(VIEW_ROUTED)" "$(foreach c,$(VIEW_CORNERS),$(view_cap_scale_$(c)))" "$(ROUTER_VERSION)"

view_session = VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(VIEWS) VIEW_ROUTED=$(VIEW_ROUTED) VIEW_RC_RULES=$(KIT_RC_RULES)

$(VIEWS)/mudbanker_sar.%.lib $(VIEWS)/mudbanker_sar.%.spef: $(VIEWS)/views.stamp | $(LOGS)
	@echo "views, $* corner"
	@rm -f $(VIEWS)/mudbanker_sar.$*.spef
	@$(view_session) VIEW_CORNER=$* VIEW_CAP_SCALE=$(view_cap_scale_$*) VIEW_CELL_LIB=$(view_cell_lib_$*) VIEW_MACRO_LIBS="$(view_macro_libs_$*)" \
	  $(ROUTER) flow/views.tcl >$(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; rm -f $(VIEWS)/mudbanker_sar.$*.lib; exit 1; }
	@test -s $(VIEWS)/mudbanker_sar.$*.lib || { echo "views: no timing model in $(LOGS)/views_$*.log"; exit 1; }
	@test $(VIEW_ROUTED) != 1 || test -s $(VIEWS)/mudbanker_sar.$*.spef || { echo "views: no parasitics in $(LOGS)/views_$*.log"; exit 1; }

$(VIEWS)/mudbanker_sar.lef $(VIEWS)/mudbanker_sar.v: $(VIEWS)/mudbanker_sar.slow.lib
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# Each mode's constraints as read with the slow corner's parasitics, so that
# the reference pins stand at the routed mean clock arrival
$(VIEWS)/mudbanker_sar.%.sdc: $(VIEWS)/mudbanker_sar.slow.lib | $(LOGS)
	@echo "views, $* mode"
	@$(view_session) VIEW_MODE=$* VIEW_MODE_SDC="$(view_mode_sdc_$*)" VIEW_CELL_LIB=$(view_cell_lib_slow) VIEW_MACRO_LIBS="$(view_macro_libs_slow)" \
	  $(ROUTER) flow/view_mode.tcl >$(LOGS)/views_$*_mode.log 2>&1 || { tail -20 $(LOGS)/views_$*_mode.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "views: no constraints in $(LOGS)/views_$*_mode.log"; exit 1; }

# The SPEF scaling must reject a file without the 1 PF unit, one with a factor
# in its unit and one with a line that it does not know
.PHONY: views-selftest
views-selftest: $(VIEWS)/mudbanker_sar.typical.spef | $(LOGS)
	@for edit in 's/^\*C_UNIT 1 PF$$//' 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' '0,/^\*CAP$$/s//*CAP\n*L 0.5/'; do \
	  sed "$$edit" $(VIEWS)/mudbanker_sar.typical.spef >$(FLOW)/views_broken.spef; \
	  if SPEF_SOURCE=$(FLOW)/views_broken.spef SPEF_SINK=$(FLOW)/views_broken_scaled.spef \
	    $(ROUTER) scripts/spef_scale_bad.tcl >$(LOGS)/views_selftest.log 2>&1; then \
	    echo "the SPEF scaling passed a file edited by $$edit"; exit 1; fi; \
	  grep "FLOW FAIL" $(LOGS)/views_selftest.log || { tail -5 $(LOGS)/views_selftest.log; exit 1; }; \
	done
	@rm -f $(FLOW)/views_broken.spef $(FLOW)/views_broken_scaled.spef
