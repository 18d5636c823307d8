proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spreads the pins evenly over a stretch of one edge, first name at the lower or left end.
proc place_pin_row {names edge layer from to} {
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set middle_y [expr {$height / 2}]
set middle_x [expr {$width / 2}]

# west: receive stream below, transmit stream above, clock between
place_pin_row [concat [bus rx_tdata 128] [bus rx_tuser 2] rx_tlast rx_tvalid rx_tready] west M6 4 [expr {$middle_y - 4}]
place_pin_row {rst_n clk} west M6 [expr {$middle_y - 4}] [expr {$middle_y + 4}]
place_pin_row [concat [bus tx_tdata 128] tx_tuser tx_tvalid tx_tready] west M6 [expr {$middle_y + 4}] [expr {$height - 4}]

# east: output stream
place_pin_row [concat [bus fft_tdata 128] [bus fft_tuser 2] fft_tlast fft_tvalid fft_tready] east M6 4 [expr {$height - 4}]

# north: host bus, its clock in the middle
set host_west [concat [bus ahb_haddr 16] [bus ahb_htrans 2] [bus ahb_hsize 3] ahb_hsel ahb_hwrite ahb_hready [bus ahb_hwdata 32]]
set host_east [concat ahb_hreadyout ahb_hresp [bus ahb_hrdata 32] irq]
place_pin_row $host_west north M5 4 [expr {$middle_x - 4}]
place_pin_row {hresetn hclk} north M5 [expr {$middle_x - 4}] [expr {$middle_x + 4}]
place_pin_row $host_east north M5 [expr {$middle_x + 4}] [expr {$width - 4}]

# south: scan
place_pin_row [concat scan_mode scan_en [bus scan_in 9] [bus scan_out 9]] south M5 4 [expr {$width - 4}]
