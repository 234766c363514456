# Netlist change in laypnr: the loaded design takes on the registers' next
# state functions of the netlist in eco_netlist, keeping every cell that
# still serves. Used on synthesized netlists only, where it finds the
# smallest edit between the two.
update_netlist $eco_netlist
