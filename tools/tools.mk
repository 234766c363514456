# The four tools of the flow, their command lines and options. Nothing outside
# tools/ names them; the Makefile uses SYNTHESIS, ROUTER, SIMULATOR and
# EQUIVALENCE.

# The layout repeats exactly only at one thread count, so results are made
# with 8 threads whatever the processors. CPUS pins the tools to processors.
THREADS ?= 8
CPUS ?= 0-3
PIN := taskset -c $(CPUS)

SYNTHESIS_VERSION := gatesyn 0.19.0
ROUTER_VERSION := laypnr 0.25.0
SIMULATOR_VERSION := poppy 2026-12-14
EQUIVALENCE_VERSION := eqcheck 0.14.0

export SYNTH_THREADS := $(THREADS)

# Synthesis: a Tcl script, settings from the environment
SYNTHESIS = $(PIN) gatesyn tools/synth.tcl

# Floorplan, placement and the layout checks: OpenROAD Tcl in laypnr
ROUTER = $(PIN) laypnr -no_init -no_splash -threads $(THREADS) -exit

# Four-state simulation
SIMULATOR = $(PIN) poppy sim

# Equivalence of the flow's last netlist against the RTL
EQUIVALENCE = $(PIN) tools/equiv.sh

# Reading a router log: messages that make a stage fail
ROUTER_LOG_CHECK = tools/check_router_log.sh

# Formal equivalence budget in seconds
EQUIVALENCE_WALL_S ?= 3000

# The router's own repair of a routed design (flow/eco.tcl)
export ROUTER_ROUTED_REPAIR := tools/hooks/routed_repair.tcl

# The router's netlist change, which finds the edit between two synthesized
# netlists (flow/eco_edit.tcl)
export ROUTER_NETLIST_UPDATE := tools/hooks/netlist_update.tcl

# Synthesis of the ECO's new logic onto the spare cell types
SPARE_SYNTHESIS = $(PIN) gatesyn tools/spare_map.tcl
