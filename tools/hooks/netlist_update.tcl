# Netlist change in laypnr: the loaded design takes on the registers' next
# state functions of the netlist in eco_netlist, keeping every cell that
# still serves. Loaded with the routed netlist, it gives the smallest edit
# towards the new synthesized one, which the flow then filters and carries
# out on the routed database.
update_netlist $eco_netlist
