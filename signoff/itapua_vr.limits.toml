# itapua_vr: the top level's limits, from the specification

kind = "block"
kit = "asap7"
cells = 53000                    # the top's planned size as the specification's Size section
                                 # corrects it from the first synthesis (52,909 cells);
                                 # the first estimate of 16,000 is superseded

[limits]
ir_drop_pct = 1.7                # the top's share of the 2% per rail; a lane keeps 0.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeregfile_128x64 = 2.0

# clk: 1.0625 GHz in func, 250 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# binner stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# blender stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained rates of the workload run
[[goal]]
figure = "bench_crossings_per_cycle"
min = 8.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 16.0

# outline, specification section 12: die 498.528 x 332.640 um, a 3:2 rectangle
[[goal]]
figure = "die_area_um2"
max = 165831

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
