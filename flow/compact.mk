# Flow settings of the compact derivative (release 2.1): the default settings of flow/config.mk, with
# the outline and what follows from it. The PIM canceller specification, section "The compact
# derivative", derives these figures.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# outline
export DIE_AREA = 0 0 132.138 183.6
export CORE_AREA = 2.16 2.16 129.978 181.44
export PILOT_CHANNEL = 14.04

# placement
export SLICE_BAND_FILL = 0.75
export PLACE_DENSITY = 0.70

# floorplan check
export FLOORPLAN_UTILIZATION = 0.75
export FLOORPLAN_UTILIZATION_ALLOWANCE = 0.05
export FLOORPLAN_ASPECT = 1.33 1.47
