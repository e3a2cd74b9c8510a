# rmc_top_eco: the base's configuration with the revision's constraints

include $(PROJECT_ROOT)/flow/rmc_top/config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/rmc_top_eco.sdc

# m_axis_tready from the north edge: a strong buffer beside each pin drives
# the wire to the spine, with repeaters down the east margin
# (flow/rmc_top_eco/eco.tcl). Built on the top of runs/022, tready missed
# 450 ps by 10.7 ps with RVT buffers and by 4.0 ps with SLVT ones, and met it
# by 17.8 ps with SLVT buffers and double spacing on their wires (runs/024).
export RMC_ECO_TREADY_BUFFER ?= BUFx16f_ASAP7_75t_SL
export RMC_ECO_TREADY_REPEATERS ?= 1
# Spacing of their wires on M6 and M7, in um (empty: the layers' own)
export RMC_ECO_TREADY_SPACING ?= 0.064
# The logic after them may be sized, to this depth
export RMC_ECO_TREADY_DEPTH ?= 4
# Layers of the port nets' global routes (empty: the whole stack)
export RMC_ECO_PORT_LAYERS ?=
# Output nets' guides written by the script (0: the global router's), and
# their boxes' reach around the route, in GCells
export RMC_ECO_PORT_GUIDES ?= 1
export RMC_ECO_GUIDE_MARGIN ?= 2
# 1 ends the script at its timing estimates (make eco-revision-trial)
export RMC_ECO_TRIAL ?= 0
# Capacitance of M6 and M7 in the port nets' estimate, fF/um (empty: the
# platform's)
export RMC_ECO_WIRE_CAP ?=
