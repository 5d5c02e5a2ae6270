export PLATFORM = asap7
export DESIGN_NAME = gcd
export DESIGN_NICKNAME = gcd_views

export VERILOG_FILES = $(DESIGN_HOME)/src/gcd/gcd.v
export SDC_FILE = $(DESIGN_HOME)/asap7/gcd/constraint.sdc

# FLOORPLAN
# The block's outline in small: 1.6 to 1, long side west to east, the core
# inset by 2.16 um.
export DIE_AREA = 0 0 27.648 17.28
export CORE_AREA = 2.16 2.16 25.488 15.12
export PDN_TCL = $(PROJECT_ROOT)/tests/views_access/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/tests/views_access/pins.tcl
export PLACE_DENSITY = 0.35
