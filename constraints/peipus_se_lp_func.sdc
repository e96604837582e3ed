# Peipus-SE release 1.4 (power recovery), mode func (ps, fF)

# Clock
create_clock -name core_clk -period 893 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate on their delays.
# Their setup and hold requirements come from the same typical view, so both are taken 10%
# larger at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Scan enable is 0 in this mode.
# The layout steps set scan_en_free to leave it open, so that the shift paths also get hold repair.
# Left open there, scan_en's tree would be timed at the functional period, although it changes
# only between shift and capture, at the shift clock: in release 1.3 at 800 ps that put 1,043
# SLVT buffers into its tree. The layout therefore times scan_en at the shift mode's budget,
# 10 ns with 30% outside (set_max_delay from the port, setup only; hold stays at the clock). Sign-off
# never reads this branch: this mode holds scan_en at 0, and scan shift holds it at 1.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_max_delay 7000 -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Design rules, the limits that the layout repairs to
set_max_transition 250 [current_design]
set_max_transition -clock_path 100 [get_clocks core_clk]
set_max_fanout 24 [current_design]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Input stream
set_input_delay {*}$outside -max 360 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream
set_output_delay {*}$outside -max 400 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 360 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Reset and sideband
set_input_delay {*}$outside -max 360 [get_ports {core_rst_n irq_clear}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n irq_clear}]
set_output_delay {*}$outside -max 450 [get_ports {done irq}]
set_output_delay {*}$outside -min 0 [get_ports {done irq}]

# Scan ports
set_input_delay {*}$outside -max 360 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
