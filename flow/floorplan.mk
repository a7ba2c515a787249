FLOORPLAN_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# OUTLINE
export FLOORPLAN_PLAN_DIR = $(OBJECTS_DIR)/floorplan
export FLOORPLAN_NETLIST ?= $(RESULTS_DIR)/1_2_yosys.v
# The outline is derived from this fixed standard-cell area and not from each
# synthesis. 18,390 um2 is the synthesized 14,595 um2 of the RTL with the
# shared delay line, with 26% growth, and gives a box of 305.80 x 203.85 um
# (see the plan, section Floorplan). An RTL change moves the outline only by
# changing this.
export FLOORPLAN_CELL_AREA ?= 18390
export PRE_FLOORPLAN_TCL = $(FLOORPLAN_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOORPLAN_SCRIPTS)/notch.tcl

# PINS
export IO_CONSTRAINTS = $(FLOORPLAN_SCRIPTS)/io.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export FLOORPLAN_MACRO_HALO = $(MACRO_ROWS_HALO_X)

# POWER
export PDN_TCL = $(FLOORPLAN_SCRIPTS)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(FLOORPLAN_SCRIPTS)/supply_rc.tcl

# PLACEMENT
# The placer overshoots its target by up to 0.07 in a bin, and no bin may pass 60%.
export PLACE_DENSITY = 0.50
