# Release 1.6 change: the gate_bypass register and the logic that reads it, on release 1.5's routed block
#
# The edits come from comparing release 1.5's routed DEF with the synthesis of the patched RTL
# (scripts/eco_patch.py): the new register with its input logic, and the gates between it and
# the nets that it changes (the scale field selects and bit 8 of the scale, the cr check, the
# expected pass, the reload request and the scale reads), whose loads move to the new gates.

set edits $eco_dir/gate_bypass_edits.tcl
set liberty [lmap lib $slow_libs { expr {[string match *_SLVT_* $lib] || [string match *_LVT_* $lib] || [string match *fake* $lib] ? $lib : [continue]} }]
exec python3 [file join $flow_root scripts eco_patch.py] --def $eco_dir/start.def --netlist $::env(ECO_SYNTH) \
    --liberty {*}$liberty --out $edits >@ stdout 2>@ stderr
source $edits

# The register clocks from the nearest leaf without a clock gate on its path, because the gates
# near the descriptor logic open only on pixel writes and LOAD beats, never while a JOB descriptor
# comes in. It joins the scan chain of the nearest stitched flop.
set leaves [eco_ungated_leaves]
puts "gate bypass: [llength $leaves] leaf clock nets without a clock gate"
eco_place_new_cells
foreach number [array names patch_register] {
    set flop $patch_register($number)
    set name [$flop getName]
    set point [eco_centre $flop]
    set leaf [eco_nearest_net $leaves $point]
    eco_connect $flop CLK $leaf
    puts "gate bypass: $name on leaf [$leaf getName]"
    eco_stitch $flop $point
}

# Slack of the paths through the forced scale bit into scaled_q, at the first timing of the routed change
proc eco_report {} {
    global eco_forced_cells
    foreach name $eco_forced_cells {
        set pin [get_pins $name/Y]
        puts [format "gate bypass: forced scale bit %s, setup slack %.1f ps, hold slack %.1f ps" $name \
            [get_property $pin slack_max] [get_property $pin slack_min]]
        report_checks -path_delay max -through $pin -format full -digits 1
    }
}
