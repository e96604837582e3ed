# Synthesis of peipus_se with gatesyn (run from tools/tools.mk)

set top $::env(DESIGN_TOP)
set results $::env(SYNTH_RESULTS)
set reports $::env(SYNTH_REPORTS)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# Libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

# Flops only of a kind that has a scan twin (DFFHQN, swapped for SDFH after the floorplan).
# Scan flops and clock gates come from the flow and the RTL alone.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and bits, so that the layout can be proved against the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells by unit: the same build with the cells grouped into their modules, for the count alone
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
    set_keep_hierarchy -all -across
}

# Design
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Synthesis aims 5% beyond the layout's late derate, which leaves room for wires and placement at little area
set_timing_derate -late 1.10 -cell_delay

if {$by_unit} {
    synthesize -effort $::env(SYNTH_EFFORT)
    report_results
    report_cell_usage
    exit
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages
report_results
write_netlist -flat $results/1_synth.v
report_cell_usage
