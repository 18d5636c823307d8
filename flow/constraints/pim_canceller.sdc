# clocks
# The clk period in ps is the speed grade's: the 1.2 GHz grade sets PIM_CLK_PERIOD to 833 in its flow
# settings, synthesis and sign-off configuration, and the 1.0625 GHz layouts leave it unset, at 941.
if {[info exists ::env(PIM_CLK_PERIOD)]} {
    set clk_period $::env(PIM_CLK_PERIOD)
} else {
    set clk_period 941
}
if {![string is double -strict $clk_period] || $clk_period <= 0} {
    error "PIM_CLK_PERIOD '$clk_period' is no period in ps"
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_en and scan_mode are held low, because shift is timed in its own mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk hclk}]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so their delays carry 10% instead of 5%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# transmit stream
set clk_reference [at_mean_arrival clk]
set_input_delay {*}$clk_reference -max 330 [get_ports {tx_tdata[*] tx_tuser tx_tvalid}]
set_input_delay {*}$clk_reference -min 0 [get_ports {tx_tdata[*] tx_tuser tx_tvalid}]
set_output_delay {*}$clk_reference -max 470 [get_ports tx_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports tx_tready]

# receive stream
set_input_delay {*}$clk_reference -max 375 [get_ports {rx_tdata[*] rx_tuser[*] rx_tlast rx_tvalid}]
set_input_delay {*}$clk_reference -min 0 [get_ports {rx_tdata[*] rx_tuser[*] rx_tlast rx_tvalid}]
set_output_delay {*}$clk_reference -max 470 [get_ports rx_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports rx_tready]

# output stream
set_input_delay {*}$clk_reference -max 470 [get_ports fft_tready]
set_input_delay {*}$clk_reference -min 0 [get_ports fft_tready]
set_output_delay {*}$clk_reference -max 470 [get_ports {fft_tdata[*] fft_tuser[*] fft_tlast fft_tvalid}]
set_output_delay {*}$clk_reference -min 0 [get_ports {fft_tdata[*] fft_tuser[*] fft_tlast fft_tvalid}]

# host bus
set hclk_reference [at_mean_arrival hclk]
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set host_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$hclk_reference -max 1250 $host_inputs
set_input_delay {*}$hclk_reference -min 0 $host_inputs
set_output_delay {*}$hclk_reference -max 1250 $host_outputs
set_output_delay {*}$hclk_reference -min 0 $host_outputs

# scan ports
# Chains 0 to 7 run on clk and chain 8 on hclk. The ports carry no data in this mode, and half a period
# keeps the chain ends constrained.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max 470 $core_scan_in
set_input_delay {*}$clk_reference -min 0 $core_scan_in
set_output_delay {*}$clk_reference -max 470 $core_scan_out
set_output_delay {*}$clk_reference -min 0 $core_scan_out
set_input_delay {*}$hclk_reference -max 1250 [get_ports {scan_in[8]}]
set_input_delay {*}$hclk_reference -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$hclk_reference -max 1250 [get_ports {scan_out[8]}]
set_output_delay {*}$hclk_reference -min 0 [get_ports {scan_out[8]}]

# clock domain crossings
# clk and hclk are asynchronous, and every path between them ends in a synchronizer or in a FIFO word that a
# synchronized Gray pointer qualifies. Setup is bounded to the faster period so that the bits of a pointer
# arrive within one clk cycle of each other.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# same bound from the host side
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# resets
# rst_n and hresetn are asserted asynchronously and released through reset synchronizers, and each also reaches
# the other domain through a plain synchronizer. They are given a clock only so that no port is left unconstrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
# the release must reach every synchronizer within one clk cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n hresetn}]
