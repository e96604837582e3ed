# Layout settings for peipus_se, by stage

proc setting_from_env {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Platform
set design_top peipus_se
set platform_dir [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_cells {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}
set macro_lefs [lmap cell $macro_cells { file join $platform_dir lef $cell.lef }]
set macro_libs [lmap cell $macro_cells { file join $lib_dir $cell.lib }]

proc corner_libs {corner vts} {
    global lib_dir
    set libs {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    return $libs
}

# LVT for every cell that synthesis writes; SLVT only where repair swaps a late cell
set vt_flavours {LVT SLVT}
set slow_libs [concat [corner_libs SS $vt_flavours] $macro_libs]
set fast_libs [concat [corner_libs FF $vt_flavours] $macro_libs]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set flow_root [file dirname [file dirname [file normalize [info script]]]]
set sdc_func [setting_from_env FLOW_SDC $flow_root/constraints/peipus_se_func.sdc]
set sdc_scan_shift [setting_from_env FLOW_SDC_SCAN_SHIFT $flow_root/constraints/peipus_se_scan_shift.sdc]

# Constraints of a mode, func or scan_shift
proc mode_sdc {mode} {
    switch -- $mode {
        func { return $::sdc_func }
        scan_shift { return $::sdc_scan_shift }
        default { error "settings: no constraints for mode $mode" }
    }
}
set thread_count [setting_from_env NUM_CORES 4]
set random_seed 42

# Build folders
set results_dir [setting_from_env RESULTS $flow_root/build/peipus_se/results]
set logs_dir [setting_from_env LOGS $flow_root/build/peipus_se/logs]
set reports_dir [setting_from_env REPORTS $flow_root/build/peipus_se/reports]
file mkdir $results_dir $logs_dir $reports_dir

# Floorplan
# The outline is that of release 1.0, fixed at RTL freeze, where 54% starting utilization of that
# synthesis at 1.3:1 gave a core of 153.036 x 198.990 um.
set start_utilization 0.54
set aspect_ratio 1.3
set die_width 157.356
set die_height 203.310
set core_margin 2.16
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo_x 1.08
set macro_halo_y 0.54
set min_row_width 5.0
set pin_side_clearance 15.0

# Width kept between the line buffer column and u_weights_depthwise, where a part sets it; release
# 1.2's lane arrays take 70/152 of the core width instead
set depthwise_region_width ""

# South memories: release 1.2 leaves the strip under the line buffer column and the one east of
# u_weights_gate_expand to blockages; a part may abut the memories instead
set south_memories_abut 0
set min_tap_row_width 14.0
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set sram_m5_strap_pitch 2.7
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set top_strap_width 1.6
set top_strap_pitch 21.6
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Bit slices: the stream logic's strip at the core's west edge, where a part derives its slice
# columns from the array width (flow/slice_map.tcl)
set slice_stream_width ""

# Scan
set scan_chain_count 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_strip_width 10.8

# Placement
set place_density 0.62
set place_pad 1
set place_routability_driven 0

# Input ports: with port_buffers_at_pins, every input port, the scan inputs too, drives one buffer
# placed at its pin, so that no port drives a long net
set port_buffers_at_pins 0

# Clock gate at an SRAM's clock pin (release 1.4), sized to drive the pin like the BUFx12 whose place
# it takes: at SS, 40 ps of slew and 23 to 46 fF, ICGx4 takes 41 to 56 ps and BUFx12 43 to 54 ps
set memory_gate_cell ICGx4_ASAP7_75t_L

# Skew bound within each tree below a tap or gate, in ps
set tree_max_skew 20

# Setup margin of the ECO on the routed design, which it repairs to where the slack is lower
set eco_setup_margin 5

# Floorplan check: the outline is release 1.0's from 54% starting utilization of its synthesis,
# or, with outline_exact, exactly die_width x die_height with the starting utilization reported
set outline_exact 0

# Floorplan check: a part with an outline of its own sets a ceiling on the die area (um2) and the
# range of its height over width, which the check tests in place of the above
set outline_goal_area ""
set outline_goal_aspect ""

# Spare cells: the mix of one group, the units that get groups of their own, and the grid
# of groups over the whole core
set spare_mix {
    INVx2_ASAP7_75t_L 3
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 2
}
set spare_units {
    sequencer {u_sequencer} 4
    stream_in {u_stream_in} 4
    pool_gate {u_pool_gate} 4
    stream_out {u_output_packer u_stream_out} 4
}
set spare_grid_columns 5
set spare_grid_rows 5
set spare_tie_fanout 18

# Parasitics estimate for the clock: M5 carries the trunk, not the platform's mean wire
proc set_flow_rc {} {
    global platform_dir
    global m8_resistance m9_resistance
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5

    # The platform gives M8 and M9 no resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}

# Common start of every stage after synthesis
proc read_platform {} {
    global tech_lef cell_lefs macro_lefs slow_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc read_constraints {} {
    global sdc_func dont_use_cells
    set ::scan_en_free 1
    read_sdc $sdc_func
    set_dont_use $dont_use_cells
    set_flow_rc
}

# Every supply pin of every cell and macro on its net; check_power_grid only looks at the wires
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            set kind [[$pin getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$pin getNet]
            set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend open "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supply: [llength $open] supply pins are not on their net, such as [lrange $open 0 4]"
    }
}

# Settings of a part, such as the speed grade, which override the ones above (FLOW_PART_SETTINGS
# names the file)
set part_settings [setting_from_env FLOW_PART_SETTINGS ""]
if {$part_settings ne ""} {
    source $part_settings
}
