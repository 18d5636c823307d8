set block [ord::get_db_block]

# clock root and gate above a leaf net
proc restitch_clock_of {net} {
    set gate ""
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $gate]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [string map {\\ ""} [$cell getName]]
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc restitch_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc restitch_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# leaf nets of a strip
# The western half runs north and the eastern half comes back south, so that a chain starts and
# ends near its ports on the south edge.
proc restitch_leaf_order {leaves} {
    set by_x [lsort -real -index 1 $leaves]
    set half [expr {[llength $by_x] / 2}]
    concat [lsort -real -index 2 [lrange $by_x 0 $half-1]] [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
}

# scan flops by leaf net
# The flops are those of the first stitch. Synchronizer first stages and reset synchronizers stay out.
set leaf_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match *first_stage* $name] || [string match *reset_sync.* $name]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan restitch: $name was in no chain"
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan restitch: $name has no clock"
    }
    dict lappend leaf_flops [$net getName] $inst
}

# a leaf is its net, the mean place of its flops, its flops, its clock and its gate or clock
set leaves [dict create clk {} hclk {}]
dict for {net_name flops} $leaf_flops {
    lassign [restitch_clock_of [$block findNet $net_name]] clock gate
    if {$clock ni {clk hclk}} {
        error "scan restitch: the flops on $net_name are clocked by '$clock'"
    }
    set x 0.0
    set y 0.0
    foreach inst $flops {
        lassign [restitch_center $inst] flop_x flop_y
        set x [expr {$x + $flop_x / double([llength $flops])}]
        set y [expr {$y + $flop_y / double([llength $flops])}]
    }
    dict lappend leaves $clock [list $net_name $x $y $flops $clock [expr {$gate eq "" ? $clock : $gate}]]
}

# strips
# The clk leaves are shared out west to east over eight strips of about equal count, in the order of
# the scan ports along the south edge. A leaf goes to the strip that holds its middle flop.
set core_chains 8
set core_count 0
foreach leaf [dict get $leaves clk] {
    incr core_count [llength [lindex $leaf 3]]
}
set strips [lrepeat $core_chains {}]
set before 0
foreach leaf [lsort -real -index 1 [dict get $leaves clk]] {
    set size [llength [lindex $leaf 3]]
    set strip [expr {min($core_chains - 1, int(($before + $size / 2.0) * $core_chains / $core_count))}]
    lset strips $strip end+1 $leaf
    incr before $size
}
lappend strips [dict get $leaves hclk]

# flop order
# Leaves follow each other by location, and within a leaf each flop is the one nearest to the flop
# before it.
set order {}
set domain [dict create]
set k 0
foreach strip $strips {
    set buffer [$block findInst "scan_in_${k}_buffer"]
    if {$buffer eq "NULL"} {
        error "scan restitch: no buffer at scan_in\[$k\]"
    }
    lassign [restitch_center $buffer] x y
    set strip_order {}
    foreach leaf [restitch_leaf_order $strip] {
        set leaf_domain [lindex $leaf 5]
        set left [lmap inst [lindex $leaf 3] { concat [list $inst] [restitch_center $inst] }]
        while {[llength $left]} {
            set best 0
            set best_distance ""
            set index 0
            foreach entry $left {
                set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $left $best] inst x y
            set left [lreplace $left $best $best]
            lappend strip_order $inst
            dict set domain $inst $leaf_domain
        }
    }
    lappend order $strip_order
    incr k
}

# chains
# The clk chains keep the lengths of the first stitch, so a leaf at the end of a strip can be shared
# with the next chain.
set core_order [concat {*}[lrange $order 0 end-1]]
set chains {}
for {set k 0} {$k < $core_chains} {incr k} {
    set first [expr {$k * $core_count / $core_chains}]
    set last [expr {($k + 1) * $core_count / $core_chains - 1}]
    lappend chains [list clk [lrange $core_order $first $last]]
}
lappend chains [list hclk [lindex $order end]]

# stitch
set old_nets {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# generated by flow/scripts/scan_restitch.tcl after the clock tree"
set leaf_hops 0
set hops 0
set domain_changes 0
set k 0
foreach chain $chains {
    lassign $chain clock flops
    set previous [[[$block findInst "scan_in_${k}_buffer"] findITerm Y] getNet]
    set previous_leaf ""
    set previous_domain ""
    puts $chain_file "chain $k $clock [llength $flops]"
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        lappend old_nets [[$scan_input getNet] getName]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            error "scan restitch: [$inst getName] has no net on QN"
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set this_domain [dict get $domain $inst]
        if {$previous_leaf ne ""} {
            incr hops
            if {$leaf ne $previous_leaf} {
                incr leaf_hops
            }
            if {$this_domain ne $previous_domain} {
                incr domain_changes
            }
        }
        set previous_leaf $leaf
        set previous_domain $this_domain
        puts $chain_file "[string map {\\ ""} [$inst getName]] # $this_domain"
    }
    set buffer [$block findInst "scan_out_${k}_buffer"]
    if {$buffer eq "NULL"} {
        error "scan restitch: no buffer at scan_out\[$k\]"
    }
    # the port buffers are marked do-not-touch against repairs, so the mark is lifted while the chain end moves
    set buffer_input [$buffer findITerm A]
    lappend old_nets [[$buffer_input getNet] getName]
    $buffer setDoNotTouch 0
    $buffer_input disconnect
    $buffer_input connect $previous
    $buffer setDoNotTouch 1
    puts [format "scan restitch: chain %d on %s, %d flops" $k $clock [llength $flops]]
    incr k
}
close $chain_file

# repeaters of the old hops
# Buffers and inverters that the repairs put on the old hops and that fed only scan inputs are left
# without loads, and are removed.
set removed 0
foreach net_name [lsort -unique $old_nets] {
    set net [$block findNet $net_name]
    while {$net ne "NULL" && [restitch_loads $net] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
puts "scan restitch: $leaf_hops of $hops hops cross leaf nets, $domain_changes change clock gate, $removed repeaters removed"
