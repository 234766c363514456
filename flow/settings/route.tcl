# Routing settings

# Global routing capacity kept back on each layer. Only Metal2 and Metal4 run
# north to south, and the macros block both, so the vertical layers are the
# scarce ones and keep little back. The placer reads the same figures.
set layer_adjustments {
  Metal1 0.50
  Metal2 0.25
  Metal3 0.25
  Metal4 0.15
  Metal5 0.10
}

# The exit of the store channel (design review DR-09): the vertical cut at the
# west end of the stores, between the upper and lower store macros
set channel_exit_west u_es0
set channel_exit_upper u_es0
set channel_exit_lower u_es2

# Share of the exit's tracks on any layer that the crossing nets may take, in
# percent
set channel_exit_limit 60

# Routing stage. Antenna repair keeps this margin below the allowed ratios,
# in percent.
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Fill without decap cells, whose Metal1 breaks rule M1.b beside some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
