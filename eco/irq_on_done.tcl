# Release 1.2 change: the irq_on_done register and its term in the irq set, from spare cells
#
# In the RTL patch, stream_in loads irq_on_done from s_axis_tdata[66] in every cycle of
# STATE_JOB_BODY, and stream_out sets irq on status_taken && (head_data_q[7] || irq_on_done).
# Here the register is a spare SDFHx1 by the input stream, and its hold mux and state decode
# are built from the spare gates of the same group:
#   a      = NOR2(~s0, ~s1)         state bits 1:0 are 11
#   c      = NAND2(~s2, ~s3)        state bits 3:2 are not 00
#   b      = INV(c)
#   load_n = NAND2(a, b)            not STATE_JOB_BODY (4'b0011)
#   load   = INV(load_n)
#   bit_n  = INV(s_axis_tdata[66]), behind three inverter pairs for hold
#   D      = AOI22(load, bit_n, load_n, QN), so D = load ? bit : irq_on_done
# The flop's QN is ~irq_on_done. In the irq set term, the input that takes head_data_q[7]
# takes NAND2(~head_data_q[7], QN) instead, which is head_data_q[7] || irq_on_done.

set dbu [$block getDbUnitsPerMicron]
set job_body_code 3

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "irq_on_done: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "irq_on_done: [$inst getName]/$pin is not connected" }
    return [$net getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Free spare cells by group: inputs still on a tie net
set free_spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_([A-Z0-9]+x[0-9]+)_\d+$} [$inst getName] -> group kind]} continue
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" ? $iterm : [continue]} }] 0]
    if {$input eq ""} continue
    set net [$input getNet]
    if {$net eq "NULL" || ![regexp {^spare_.+_(low|high)_\d+$} [$net getName]]} continue
    dict lappend free_spares $group/$kind $inst
}
set used_spares {}

proc take_spare {group kind use} {
    global free_spares used_spares
    if {![dict exists $free_spares $group/$kind] || ![llength [dict get $free_spares $group/$kind]]} {
        error "irq_on_done: group $group has no free $kind"
    }
    set cells [dict get $free_spares $group/$kind]
    dict set free_spares $group/$kind [lrange $cells 1 end]
    set inst [lindex $cells 0]
    lappend used_spares [list $group [$inst getName] [[$inst getMaster] getName] {*}[centre $inst] $use]
    return $inst
}

proc nearest_group {point prefix needs} {
    global free_spares block
    set best ""
    set best_distance 1e9
    foreach group [lsort -unique [lmap key [dict keys $free_spares] { lindex [split $key /] 0 }]] {
        if {![string match $prefix $group]} continue
        set enough 1
        dict for {kind count} $needs {
            if {![dict exists $free_spares $group/$kind] || [llength [dict get $free_spares $group/$kind]] < $count} { set enough 0 }
        }
        if {!$enough} continue
        set d [distance $point [centre [lindex [dict get $free_spares $group/[lindex [dict keys $needs] end]] 0]]]
        if {$d < $best_distance} {
            set best $group
            set best_distance $d
        }
    }
    if {$best eq ""} { error "irq_on_done: no $prefix group has the cells $needs" }
    return $best
}

# Design objects
set port [$block findBTerm {s_axis_tdata[66]}]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "irq_on_done: no net on s_axis_tdata\[66\]" }
set port_loads [[$port getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "irq_on_done: s_axis_tdata\[66\] does not end on one input buffer"
}
set input_buffer [[lindex $port_loads 0] getInst]
set bit_net [pin_net $input_buffer Y]

# Names keep the escapes of the netlist (u_stream_in.state_q\[0\]$_DFF_P_).
set state_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_stream_in\.state_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} { dict lappend state_flops $bit $inst }
}
if {[lsort -integer [dict keys $state_flops]] ne {0 1 2 3}} {
    error "irq_on_done: the state register holds bits [lsort -integer [dict keys $state_flops]], not 0 to 3"
}
set state_n [lmap bit {0 1 2 3} {
    if {[llength [dict get $state_flops $bit]] != 1} { error "irq_on_done: more than one register for state bit $bit" }
    pin_net [dict get $state_flops $bit] QN
}]

set error_flop [instance {u_stream_out.head_data_q[7]$_DFFE_PP_}]
set error_n [pin_net $error_flop QN]
set irq_flop [instance {u_stream_out.irq$_DFFE_PP_}]

# The irq set term's input that takes head_data_q[7]
# Buffers that hold repair put on the D input are passed, up to the first gate.
set net [[$irq_flop findITerm D] getNet]
set gate ""
while {1} {
    set source [driver_of $net]
    if {$source eq ""} { error "irq_on_done: the D input of the irq register has no driver" }
    set gate [$source getInst]
    if {![string match BUF* [[$gate getMaster] getName]]} break
    set net [[$gate findITerm A] getNet]
}
set error_input ""
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [driver_of [$iterm getNet]]
    if {$source eq "" || ![string match INV* [[[$source getInst] getMaster] getName]]} continue
    if {[pin_net [$source getInst] A] eq $error_n} { set error_input $iterm }
}
if {$error_input eq ""} { error "irq_on_done: no input of [$gate getName] takes head_data_q\[7\]" }
puts "irq_on_done: irq set term [$gate getName]/[[$error_input getMTerm] getName] takes head_data_q\[7\] from [[$error_input getNet] getName]"

# Register and decode, in the stream_in group nearest the input buffer
set group [nearest_group [centre $input_buffer] stream_in_* {SDFHx1 1 INVx2 3 NAND2x1 2 NOR2x1 1 AOI22x1 1}]
set register [take_spare $group SDFHx1 "register irq_on_done"]
set state_low [take_spare $group NOR2x1 "state bits 1:0 are 11"]
set state_high [take_spare $group NAND2x1 "state bits 3:2 are not 00"]
set state_high_n [take_spare $group INVx2 "state bits 3:2 are 00"]
set load_n [take_spare $group NAND2x1 "not STATE_JOB_BODY"]
set load [take_spare $group INVx2 "STATE_JOB_BODY"]
set bit_n [take_spare $group INVx2 "s_axis_tdata\[66\] inverted"]
set hold_mux [take_spare $group AOI22x1 "load or hold mux of irq_on_done"]
puts "irq_on_done: register [$register getName] in group $group"

set register_n [pin_net $register QN]
eco_connect [$state_low getName] A [lindex $state_n 0]
eco_connect [$state_low getName] B [lindex $state_n 1]
eco_connect [$state_high getName] A [lindex $state_n 2]
eco_connect [$state_high getName] B [lindex $state_n 3]
eco_connect [$state_high_n getName] A [pin_net $state_high Y]
eco_connect [$load_n getName] A [pin_net $state_low Y]
eco_connect [$load_n getName] B [pin_net $state_high_n Y]
eco_connect [$load getName] A [pin_net $load_n Y]

# Hold of the port path
# The register's clock comes about 28 ps after the reference register of the input delays at
# FF, and the path from the port through the input buffer, the inverter and the mux takes
# about 23 ps, so hold at FF missed by 20 ps on the first route of this change. Three spare
# inverter pairs ahead of the inverter add about 30 ps, for the 8 ps margin and some to spare.
set hold_pairs 3
set delayed $bit_net
set point [centre $input_buffer]
for {set pair 1} {$pair <= $hold_pairs} {incr pair} {
    set pair_group [nearest_group $point * {INVx2 2}]
    set first [take_spare $pair_group INVx2 "hold delay of s_axis_tdata\[66\], pair $pair"]
    set second [take_spare $pair_group INVx2 "hold delay of s_axis_tdata\[66\], pair $pair"]
    eco_connect [$first getName] A $delayed
    eco_connect [$second getName] A [pin_net $first Y]
    set delayed [pin_net $second Y]
    set point [centre $second]
}
eco_connect [$bit_n getName] A $delayed
eco_connect [$hold_mux getName] A1 [pin_net $load Y]
eco_connect [$hold_mux getName] A2 [pin_net $bit_n Y]
eco_connect [$hold_mux getName] B1 [pin_net $load_n Y]
eco_connect [$hold_mux getName] B2 $register_n
eco_connect [$register getName] D [pin_net $hold_mux Y]

# Term of the irq set, in the group nearest the set term's gate
set or_group [nearest_group [centre $gate] * {NAND2x1 1}]
set error_or [take_spare $or_group NAND2x1 "head_data_q\[7\] or irq_on_done"]
eco_connect [$error_or getName] A $error_n
eco_connect [$error_or getName] B $register_n
eco_connect [[$error_input getInst] getName] [[$error_input getMTerm] getName] [pin_net $error_or Y]

# Scan: the register joins the chain of the nearest stitched flop, ahead of it
# It takes that flop's scan input and scan enable, and drives the flop's scan input from QN
# like every other link, so the chain's inversions stay one for each flop.
set chain_table [open $results_dir/scan_chains.tsv]
gets $chain_table header
set chains {}
while {[gets $chain_table line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
}
close $chain_table
set nearest ""
set nearest_distance 1e9
dict for {chain names} $chains {
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "irq_on_done: chain $chain names $name, which the database does not hold" }
        set d [distance [centre $register] [centre $inst]]
        if {$d < $nearest_distance} {
            set nearest [list $chain $name]
            set nearest_distance $d
        }
    }
}
lassign $nearest scan_chain scan_next
set scan_next_inst [$block findInst $scan_next]
set scan_position [lsearch -exact [dict get $chains $scan_chain] $scan_next]
eco_connect [$register getName] SI [pin_net $scan_next_inst SI]
eco_connect [$register getName] SE [pin_net $scan_next_inst SE]
eco_connect $scan_next SI $register_n
lset used_spares 0 end "register irq_on_done, chain $scan_chain position $scan_position"
puts [format "irq_on_done: chain %d takes the register at position %d, ahead of %s (%.1f um away)" \
    $scan_chain $scan_position $scan_next $nearest_distance]

set names [dict get $chains $scan_chain]
dict set chains $scan_chain [linsert $names $scan_position [$register getName]]
set chain_table [open $eco_dir/scan_chains.tsv w]
puts $chain_table $header
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $chain_table "$chain\t$position\t$name"
        incr position
    }
}
close $chain_table

# Spares used, for the spare map and the record
set use_table [open $eco_dir/spare_use.tsv w]
puts $use_table "group\tinstance\tmaster\tx_um\ty_um\tuse"
foreach row $used_spares {
    lassign $row group name master x y use
    puts $use_table [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $group $name $master $x $y $use]
}
close $use_table
puts "irq_on_done: [llength $used_spares] spare cells used, listed in $eco_dir/spare_use.tsv"
