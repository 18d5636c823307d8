# Flow settings of the 1.2 GHz speed grade (release 3.0): the default settings of flow/config.mk, in the
# default outline, with clk at 833 ps. The PIM canceller specification, section "The 1.2 GHz speed
# grade", gives the period and budgets. The constraints read the period from PIM_CLK_PERIOD.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clk period in ps
export PIM_CLK_PERIOD = 833

# synthesis
# The higher effort gives a netlist that placement repairs with fewer buffers, which keeps the logic power
# under the grade's goal (run record r47).
export SYNTH_EFFORT = high

# SYNTH_CLOCK_LATENCY stays unset. Timing the ports from the registers' clock took the failing endpoints at global
# route from 35 to 1, but the signed-off grade then had 4.1 ps less setup slack at SS and 0.30 mW more logic power
# (run records r52, r53).
