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

# The ports are timed from the registers' clock, as in placement and sign-off, so that synthesis spends no effort on
# register-to-port paths that its own tree estimate makes short by the tree's depth. At global route the grade then
# has 1 failing endpoint in place of 35 (run record r52). The value cancels on every path.
export SYNTH_CLOCK_LATENCY = 153
