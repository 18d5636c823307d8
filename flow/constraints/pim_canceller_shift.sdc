# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en and scan_mode are held high, because functional timing has its own mode
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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

# ports
# The tester drives every input 3 ns after the clock edge and strobes every output 3 ns before the
# next one. Chains 0 to 7 shift on clk and chain 8 on hclk.
set clk_reference [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]
set clk_inputs [get_ports {tx_tdata[*] tx_tuser tx_tvalid rx_tdata[*] rx_tuser[*] rx_tlast rx_tvalid fft_tready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {tx_tready rx_tready fft_tdata[*] fft_tuser[*] fft_tlast fft_tvalid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set hclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[8]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[8]}]
set_input_delay {*}$clk_reference -max 3000 $clk_inputs
set_input_delay {*}$clk_reference -min 0 $clk_inputs
set_output_delay {*}$clk_reference -max 3000 $clk_outputs
set_output_delay {*}$clk_reference -min 0 $clk_outputs
set_input_delay {*}$hclk_reference -max 3000 $hclk_inputs
set_input_delay {*}$hclk_reference -min 0 $hclk_inputs
set_output_delay {*}$hclk_reference -max 3000 $hclk_outputs
set_output_delay {*}$hclk_reference -min 0 $hclk_outputs

# clock domain crossings
# clk and hclk are asynchronous, and every path between them ends in a synchronizer or in a FIFO word that a
# synchronized Gray pointer qualifies. The functional bound (the clk period of the speed grade, as in the
# functional constraints: PIM_CLK_PERIOD, else 941 ps) is kept, so that the shift clocks do not relax these paths.
if {[info exists ::env(PIM_CLK_PERIOD)]} {
    set clk_period $::env(PIM_CLK_PERIOD)
} else {
    set clk_period 941
}
if {![string is double -strict $clk_period] || $clk_period <= 0} {
    error "PIM_CLK_PERIOD '$clk_period' is no period in ps"
}
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# same bound from the host side
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# resets
# rst_n and hresetn are asynchronous. With scan_mode high they bypass the reset synchronizers and reach the
# registers directly. They are given a clock only so that no port is left unconstrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
# the reset must reach every register within one functional clk cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n hresetn}]
