# A SPEF through the views' scaling alone, for its bad-input test

source flow/common.tcl
source flow/spef_scale.tcl

scale_spef [setting SPEF_SOURCE] [setting SPEF_SINK] 1
