# Scan flops: every flop becomes its scan twin, SE on scan_en, SI left for stitching

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
    error "scan swap: no net scan_en"
}

set swap_targets {}
foreach {plain scan} $scan_flop_map {
    dict set swap_targets ${plain}_ASAP7_75t_L [$db findMaster ${scan}_ASAP7_75t_L]
}

# The scan twin has two pins more, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $swap_targets $master_name]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [dict get $swap_targets $master_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable_net
    incr swapped
}

# A flop without a scan twin would leave a hole in the chains
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "scan swap: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
puts "Scan swap: $swapped flops are scan flops"
