set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the design has no scan_en net"
}

# swap plain flops for scan flops
# SDFH has only QN, like DFFHQN, so the swap keeps every polarity. The first stage of each pim_sync
# stays a plain flop so that no scan chain passes through it. SI is left open for the chain stitching
# after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[string match *.first_stage* $name]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: SDFHx${drive}_ASAP7_75t_$vt is not in the libraries"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFFHQN}]]
puts "scan swap: $swapped flops swapped, $kept synchronizer first stages kept"
if {$left != $kept} {
    error "scan swap: [expr {$left - $kept}] plain flops were not swapped"
}
