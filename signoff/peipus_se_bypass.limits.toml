# Peipus-SE with plain blocks (release 1.6): release 1.5, the 1.12 GHz part in the smaller
# outline, with a job field that runs one pass without the gate. Times in ns, loads in fF.
# Everything is as release 1.5's limits, with a goal on the plain block's cycles.

kind = "block"
kit = "asap7"

# Ceiling, twice the planned 49,000 placed cells.
cells = 98000

[limits]
ir_drop_pct = 2

# Functional clock, 1.12 GHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.010, 0.027]

# Scan shift, 100 MHz on the same port.
[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Functional ports: input delay 360 ps, output delay 400 ps on the streams.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sideband outputs: 450 ps.
[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.450]

# Scan shift: the tester's budget is 30% of the shift period on each side.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Signals on M1 to M7, M8 and M9 for power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the static drop.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32 = 0.8

# Throughput: a 14x14 block, 16 in, 64 expanded, 16 out channels, both passes
# within 27,000 cycles at 16 lanes. Cycles scale inversely with lanes.
[[goal]]
figure = "block_cycles_at_16_lanes"
value = "bench_block_cycles * bench_lanes / 16"
max = 27000

# Outline: at most 28,000 um2, 12.5% below release 1.2's 31,992 um2, and still a 1.3:1
# rectangle with its long side west.
[[goal]]
figure = "die_area_um2"
max = 28000

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.28
max = 1.32

# Power at the typical corner over the workload, at 893 ps, as release 1.4: 26% below
# release 1.2's 97.0 mW.
[[goal]]
figure = "power_mw"
max = 72

# Throughput of a plain block: the same 14x14 block, 16 in, 64 expanded, 16 out channels,
# in one pass with the gate bypassed, within 14,000 cycles at 16 lanes.
[[goal]]
figure = "plain_block_cycles_at_16_lanes"
value = "bench_plain_block_cycles * bench_lanes / 16"
max = 14000
