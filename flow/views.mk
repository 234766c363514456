# Hand-off views, one corner a session

VIEW_STAGE ?= 7_detail_place
VIEW_ROUTED ?= 0
VIEWS := $(FLOW)/views
VIEW_CORNERS := slow typical fast

view_cell_lib_slow := $(KIT_LIB_SLOW)
view_cell_lib_typical := $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
view_cell_lib_fast := $(KIT_LIB_FAST)
view_macro_libs_slow := $(KIT_MACRO_LIBS_SLOW)
view_macro_libs_typical := $(foreach m,$(MACROS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
view_macro_libs_fast := $(KIT_MACRO_LIBS_FAST)

.PHONY: views
views: $(foreach c,$(VIEW_CORNERS),$(VIEWS)/mudbanker_sar.$(c).lib)

$(VIEWS)/mudbanker_sar.%.lib: $(FLOW)/$(VIEW_STAGE).odb flow/views.tcl constraints/func.sdc | $(LOGS)
	@echo "views, $* corner"
	@VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_ROUTED=$(VIEW_ROUTED) \
	  VIEW_RC_RULES=$(KIT_PLATFORM)/IHP_rcx_patterns.rules \
	  VIEW_CELL_LIB=$(view_cell_lib_$*) VIEW_MACRO_LIBS="$(view_macro_libs_$*)" \
	  $(ROUTER) flow/views.tcl >$(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }
