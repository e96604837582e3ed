# Release 1.6: release 1.5 with plain blocks, a functional ECO on its routed block
include = "signoff/peipus_se_bypass.limits.toml"
design = "bypass/design.json"

# Design rules, which the SDC of each mode must set
[timing]
max_slew_ns = 0.25
max_fanout = 24

# The reference netlist is the synthesis of the patched RTL.
[files]
synth = "build/peipus_se_bypass/results/1_synth.v"
def = "build/peipus_se_bypass/results/6_final.def"
gds = "build/peipus_se_bypass/results/6_final.gds"

# Release 1.5's placement, pins, outline, ports and clock tree stay, and so do the supply layers
# above the signal layers. The change adds its cells in free sites and removes the gates that it
# leaves without a load.
[frozen]
start = "build/peipus_se_compact/results/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
# The 17 gates that the change left without a load and swept, and the new register, which joins a
# leaf of the tree as a sink (the change record lists both).
except = [
    "_065103_", "_088481_", "_088531_", "_094578_", "_094605_", "_094607_", "_066763_", "_078744_",
    "_078889_", "_088340_", "_088341_", "_089340_", "_089365_", "_066634_", "_088339_", "_089364_",
    "_089341_", "u_stream_in.gate_bypass$_DFFE_PP_",
]
reason = "release 1.5's closure, site and abstract carry over: the change adds cells in free sites and sweeps the gates that it leaves without a load, and its new register joins a leaf of the existing clock tree"

[[mode]]
name = "func"
sdc = ["constraints/peipus_se_lp_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/peipus_se_lp_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# Own checks on a bad input, run on the part's database
[[fault]]
name = "floorplan_unmirrored_macro"
build = "tclsh tests/faults/check_floorplan.tcl build/peipus_se_bypass/results/6_final.def"
command = "make bypass-check-floorplan-final GIVEN_DATABASE=1"
says = "FAIL  orientation: u_weights_reduce R0"
needs = ["build/peipus_se_bypass/results/6_final.odb", "build/peipus_se_bypass/results/6_final.def", "build/peipus_se_bypass/results/1_synth.v"]

[[fault]]
name = "floorplan_die_widened"
build = "tclsh tests/faults/check_floorplan_outline.tcl build/peipus_se_bypass/results/6_final.def 1000"
command = "make bypass-check-floorplan-final GIVEN_DATABASE=1"
says = "FAIL  outline: die 147.178 x 191.430 um"
needs = ["build/peipus_se_bypass/results/6_final.odb", "build/peipus_se_bypass/results/6_final.def", "build/peipus_se_bypass/results/1_synth.v"]

[[fault]]
name = "floorplan_pins_out_of_order"
build = "tclsh tests/faults/check_floorplan_pin_order.tcl build/peipus_se_bypass/results/6_final.def"
command = "make bypass-check-floorplan-final GIVEN_DATABASE=1"
says = "FAIL  pins: 284 pins in release 1.0's order and spacing along their edges"
needs = ["build/peipus_se_bypass/results/6_final.odb", "build/peipus_se_bypass/results/6_final.def", "build/peipus_se_bypass/results/1_synth.v"]

[[fault]]
name = "vt_mix_slvt_buffers"
build = "tclsh tests/faults/check_vt_mix.tcl build/peipus_se_bypass/results"
command = "make bypass-check-vt-mix GIVEN_DATABASE=1"
says = "FAIL vt_mix: SLVT"
release = true
needs = ["build/peipus_se_bypass/results/6_final.odb", "build/peipus_se_bypass/results/6_final.def"]

[[fault]]
name = "vt_mix_slvt_clock_buffer"
build = "tclsh tests/faults/check_vt_mix_clock.tcl build/peipus_se_bypass/results"
command = "make bypass-check-vt-mix GIVEN_DATABASE=1"
says = "clock-tree cells not LVT: clock_center"
release = true
needs = ["build/peipus_se_bypass/results/6_final.odb", "build/peipus_se_bypass/results/6_final.def"]

[[fault]]
name = "slices_register_in_next_column"
build = "tclsh tests/faults/check_slices.tcl build/peipus_se_bypass/results"
command = "make bypass-check-slices GIVEN_DATABASE=1 GIVEN_PARASITICS=1"
says = "outside its column: u_expansion_array.lane\\[5\\].u_lane.accumulator_q\\[7\\]"
release = true
needs = ["build/peipus_se_bypass/results/6_final.odb", "build/peipus_se_bypass/results/6_final.def", "build/peipus_se_bypass/results/6_final.spef"]

[[fault]]
name = "slices_lane_spread_loaded_lane"
build = "tclsh tests/faults/check_slices_spread.tcl build/peipus_se_bypass/results"
command = "make bypass-check-slices GIVEN_DATABASE=1 GIVEN_PARASITICS=1"
says = "FAIL slices: 0 of 2560 registers outside their column, expansion spread"
release = true
needs = ["build/peipus_se_bypass/results/6_final.odb", "build/peipus_se_bypass/results/6_final.def", "build/peipus_se_bypass/results/6_final.spef"]

[[fault]]
name = "insertion_slow_clock_trunk"
build = "tclsh tests/faults/check_insertion.tcl build/peipus_se_bypass/results"
command = "make bypass-check-insertion GIVEN_DATABASE=1 GIVEN_PARASITICS=1"
says = "FAIL insertion slow"
release = true
needs = ["build/peipus_se_bypass/results/6_final.odb", "build/peipus_se_bypass/results/6_final.def", "build/peipus_se_bypass/results/6_final.spef"]

[[fault]]
name = "insertion_two_gates_in_series"
build = "tclsh tests/faults/check_insertion_gates.tcl build/peipus_se_bypass/results"
command = "make bypass-check-insertion GIVEN_DATABASE=1 GIVEN_PARASITICS=1"
says = "2 clock gates in series before u_weights_reduce.u_macro/clk"
release = true
needs = ["build/peipus_se_bypass/results/6_final.odb", "build/peipus_se_bypass/results/6_final.def", "build/peipus_se_bypass/results/6_final.spef"]

[[fault]]
name = "insertion_new_register_gated"
build = "tclsh tests/faults/check_insertion_new_gated.tcl build/peipus_se_bypass/results"
command = "make bypass-check-insertion GIVEN_DATABASE=1 GIVEN_PARASITICS=1"
says = "new registers on gated clocks: u_stream_in.gate_bypass"
release = true
needs = ["build/peipus_se_bypass/results/6_final.odb", "build/peipus_se_bypass/results/6_final.def", "build/peipus_se_bypass/results/6_final.spef", "build/peipus_se_bypass/results/change.tsv"]

[[fault]]
name = "scan_flush_skipped_flop"
build = "tclsh tests/faults/scan_flush.tcl build/peipus_se_bypass/results"
command = "make bypass-scan-flush GIVEN_DATABASE=1"
says = "FAIL scan_flush: 1 of 8 chains wrong"
release = true
needs = ["build/peipus_se_bypass/results/6_final.odb", "build/peipus_se_bypass/results/6_final.v", "build/peipus_se_bypass/results/scan_chains.tsv"]

[[fault]]
name = "scale_latency_extra_stages"
patch = "tests/faults/check_scale_latency.patch"
command = "make bypass-check-scale-latency"
says = "FAIL scale_latency: 11 cycles"

[[fault]]
name = "descriptor_bit_71_set_in_locked_case"
build = "python3 tests/faults/descriptor_bit_71.py tests/cases/shapes.in.hex 2"
command = "python3 scripts/check_descriptor_bit.py tests/cases/shapes.in.hex"
says = "FAIL  shapes: job 2"

[[fault]]
name = "reset_check_irq_without_reset"
patch = "tests/faults/reset_check.patch"
command = "make bypass-reset-check"
says = "irq is x"

# Hand-off views read back on a bad input
[[fault]]
name = "handoff_lef_pin_moved"
build = "tclsh tests/faults/handoff_lef_pin.tcl build/peipus_se_bypass/handoff/peipus_se.lef build/peipus_se_bypass/handoff/peipus_se.lef"
command = "make bypass-handoff-check-lef"
says = "no pin shape of that size there in the GDS"
release = true
needs = ["build/peipus_se_bypass/handoff/peipus_se.lef", "build/peipus_se_bypass/handoff/peipus_se.gds"]

[[fault]]
name = "handoff_liberty_arc_missing"
build = "tclsh tests/faults/handoff_liberty_arc.tcl build/peipus_se_bypass/handoff/peipus_se_slow.lib build/peipus_se_bypass/handoff/peipus_se_slow.lib"
command = "make bypass-handoff-check-liberty"
says = "irq_clear has no setup arc"
release = true
needs = ["build/peipus_se_bypass/handoff/peipus_se_slow.lib", "build/peipus_se_bypass/handoff/peipus_se_typical.lib", "build/peipus_se_bypass/handoff/peipus_se_fast.lib", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_slow.lib", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_typical.lib", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_fast.lib", "build/peipus_se_bypass/handoff/peipus_se_func_slow.sdc", "build/peipus_se_bypass/handoff/peipus_se_func_typical.sdc", "build/peipus_se_bypass/handoff/peipus_se_func_fast.sdc", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_slow.sdc", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_typical.sdc", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_fast.sdc", "build/peipus_se_bypass/handoff/peipus_se.v", "build/peipus_se_bypass/results/6_final.def", "build/peipus_se_bypass/handoff_check/signoff_parasitics/SS.spef", "build/peipus_se_bypass/handoff_check/signoff_parasitics/TT.spef", "build/peipus_se_bypass/handoff_check/signoff_parasitics/FF.spef"]

[[fault]]
name = "handoff_liberty_delay_slow"
build = "tclsh tests/faults/handoff_liberty_delay.tcl build/peipus_se_bypass/handoff/peipus_se_slow.lib build/peipus_se_bypass/handoff/peipus_se_slow.lib"
command = "make bypass-handoff-check-liberty"
says = "done setup slack"
release = true
needs = ["build/peipus_se_bypass/handoff/peipus_se_slow.lib", "build/peipus_se_bypass/handoff/peipus_se_typical.lib", "build/peipus_se_bypass/handoff/peipus_se_fast.lib", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_slow.lib", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_typical.lib", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_fast.lib", "build/peipus_se_bypass/handoff/peipus_se_func_slow.sdc", "build/peipus_se_bypass/handoff/peipus_se_func_typical.sdc", "build/peipus_se_bypass/handoff/peipus_se_func_fast.sdc", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_slow.sdc", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_typical.sdc", "build/peipus_se_bypass/handoff/peipus_se_scan_shift_fast.sdc", "build/peipus_se_bypass/handoff/peipus_se.v", "build/peipus_se_bypass/results/6_final.def", "build/peipus_se_bypass/handoff_check/signoff_parasitics/SS.spef", "build/peipus_se_bypass/handoff_check/signoff_parasitics/TT.spef", "build/peipus_se_bypass/handoff_check/signoff_parasitics/FF.spef"]

[[fault]]
name = "handoff_sdc_unknown_port"
build = "tclsh tests/faults/handoff_sdc_port.tcl build/peipus_se_bypass/handoff/peipus_se_func_slow.sdc build/peipus_se_bypass/handoff/peipus_se_func_slow.sdc"
command = "make bypass-handoff-check-sdc"
says = "port 'irq_clr' not found"
release = true
needs = ["build/peipus_se_bypass/handoff/peipus_se_func_slow.sdc", "build/peipus_se_bypass/handoff/peipus_se.v"]

[[fault]]
name = "handoff_sdc_sources_helper"
build = "tclsh tests/faults/handoff_sdc_source.tcl build/peipus_se_bypass/handoff/peipus_se_func_fast.sdc build/peipus_se_bypass/handoff/peipus_se_func_fast.sdc"
command = "make bypass-handoff-check-sdc"
says = "it sources another file"
release = true
needs = ["build/peipus_se_bypass/handoff/peipus_se_func_fast.sdc", "build/peipus_se_bypass/handoff/peipus_se.v"]

[[fault]]
name = "handoff_sdc_fanout_missing"
build = "tclsh tests/faults/handoff_sdc_rule.tcl build/peipus_se_bypass/handoff/peipus_se_func_slow.sdc build/peipus_se_bypass/handoff/peipus_se_func_slow.sdc"
command = "make bypass-handoff-check-sdc"
says = "the design rule 'set_max_fanout 24' of peipus_se_lp_func.sdc is missing"
release = true
needs = ["build/peipus_se_bypass/handoff/peipus_se_func_slow.sdc", "build/peipus_se_bypass/handoff/peipus_se.v"]
