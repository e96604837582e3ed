# Trial change: a pair of spare inverters inserted on one net with large setup and hold slack

set setup_floor 300.0
set hold_floor 50.0
set reach 10.0

# Groups with two spare inverters still tied
set dbu [$block getDbUnitsPerMicron]
set free_inverters {}
foreach inst [$block getInsts] {
    if {![string match spare_*_INVx2_* [$inst getName]]} continue
    if {![regexp {^spare_.+_(low|high)_\d+$} [[[$inst findITerm A] getNet] getName]]} continue
    regexp {^spare_(.+)_INVx2_\d+$} [$inst getName] -> group
    dict lappend free_inverters $group $inst
}
set groups {}
dict for {group inverters} $free_inverters {
    if {[llength $inverters] < 2} continue
    lassign [[lindex $inverters 0] getLocation] x y
    lappend groups [list $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Candidate nets: one logic cell driving one logic cell, near a group
# Names with escapes are left out, so that the timer finds every candidate by its plain name.
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[$net getBTermCount] || [$net getITermCount] != 2 || ![regexp {^[A-Za-z0-9_]+$} [$net getName]]} continue
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { set load $iterm }
    }
    if {$driver eq "" || $load eq ""} continue
    set logic 1
    foreach inst [list [$driver getInst] [$load getInst]] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
            set logic 0
        }
    }
    if {!$logic} continue
    lassign [centre [$load getInst]] x y
    set nearest ""
    set distance $reach
    foreach group $groups {
        set d [expr {abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y)}]
        if {$d < $distance} {
            set nearest [lindex $group 0]
            set distance $d
        }
    }
    if {$nearest ne ""} { lappend candidates [list $net $load $nearest $distance] }
}

# The candidate nearest its group, among those with the slack to spare
set chosen ""
foreach candidate [lsort -real -index 3 $candidates] {
    lassign $candidate net load group distance
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    if {$setup >= $setup_floor && $hold >= $hold_floor} {
        set chosen [list $net $load $group $distance $setup $hold]
        break
    }
}
if {$chosen eq ""} {
    error "trial: none of [llength $candidates] nets near a spare group has $setup_floor ps of setup and $hold_floor ps of hold slack"
}
lassign $chosen net load group distance setup hold
puts [format "trial: net %s into %s, setup slack %.1f ps, hold slack %.1f ps, group %s at %.1f um" \
    [$net getName] [$load getName] $setup $hold $group $distance]

# Inverter pair between the driver and the load
# The first inverter joins the net, the second drives the load from the first one's output.
lassign [lrange [dict get $free_inverters $group] 0 1] first second
set first_output [[[$first findITerm Y] getNet] getName]
set second_output [[[$second findITerm Y] getNet] getName]
eco_connect [$first getName] A [$net getName]
eco_connect [$second getName] A $first_output
eco_connect [[$load getInst] getName] [[$load getMTerm] getName] $second_output
