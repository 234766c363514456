# IHP SG13G2 views used by every stage

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist \
          RM_IHPSG13_1P_256x64_c2_bm_bist \
          RM_IHPSG13_1P_256x32_c2_bm_bist

export KIT_TECH_LEF   := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
export KIT_CELL_LEF   := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
export KIT_MACRO_LEFS := $(foreach m,$(MACROS),$(KIT_SRAM)/lef/$(m).lef)

export KIT_LIB_SLOW := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export KIT_LIB_FAST := $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export KIT_MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export KIT_MACRO_LIBS_FAST := $(foreach m,$(MACROS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)

export KIT_RC_SCRIPT := $(KIT_PLATFORM)/setRC.tcl
export KIT_RC_RULES  := $(KIT_PLATFORM)/IHP_rcx_patterns.rules

# Cells barred for congestion or special use, as the kit's platform bars them
export KIT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

KIT_FILES := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS) \
             $(KIT_LIB_SLOW) $(KIT_LIB_FAST) $(KIT_MACRO_LIBS_SLOW) $(KIT_MACRO_LIBS_FAST) \
             $(KIT_RC_SCRIPT) $(KIT_RC_RULES)
