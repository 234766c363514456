# Routed timing repair in laypnr: repair on extracted parasitics, detailed
# route and extract again, round by round, keeping only rounds that gain.
# Reads eco_setup_margin, eco_hold_margin and eco_rounds from the flow's
# settings, and the extraction rules from the kit.
repair_routed_timing -rounds $eco_rounds \
  -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file [setting KIT_RC_RULES]]
