# Scan chains stitched by location after global placement
#
# The flops are ordered in a serpentine over vertical strips of the core, west to east, and the order is cut
# into chains of equal length. Chain i runs from scan_in[i] to scan_out[i]. The SDFH flops have only QN, so
# data is inverted at every stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_width [expr {round($scan_strip_width * $dbu)}]

set entries {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set strip [expr {$x / $strip_width}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend entries [list $strip $along $x [$inst getName] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $entries]]]] {
    lindex $entry 4
}]
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "scan stitch: only $flop_count scan flops"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set chain_file [open $results_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set end [expr {($chain + 1) * $flop_count / $scan_chain_count}]
    set previous [port_net "scan_in\[$chain\]"]
    for {set index $start} {$index < $end} {incr index} {
        set flop [lindex $flops $index]
        set scan_pin [$flop findITerm SI]
        if {[$scan_pin getNet] ne "NULL"} {
            error "scan stitch: [$flop getName] is stitched already"
        }
        $scan_pin connect $previous
        set previous [output_net $flop]
        puts $chain_file "$chain\t[expr {$index - $start}]\t[$flop getName]"
    }

    # The RTL ties scan_out low behind its port buffer; the buffer now takes the chain's last flop.
    set out_net [port_net "scan_out\[$chain\]"]
    set drivers [lmap pin [$out_net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
    if {[llength $drivers] != 1} {
        error "scan stitch: scan_out\[$chain\] has [llength $drivers] drivers"
    }
    set driver [[lindex $drivers 0] getInst]
    set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $inputs] != 1} {
        error "scan stitch: scan_out\[$chain\] is driven by [[$driver getMaster] getName], not a buffer"
    }
    set tie_net [[lindex $inputs 0] getNet]
    [lindex $inputs 0] disconnect
    [lindex $inputs 0] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    set start $end
}
close $chain_file
puts "Scan stitch: $flop_count flops in $scan_chain_count chains"
