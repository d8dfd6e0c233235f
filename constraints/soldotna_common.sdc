# OCV DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, which every corner reads, so they get twice the derate.
set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLOCK CROSSINGS

# clk and cfg_clk are asynchronous. Every path between them ends at a
# synchronizer or at data that a synchronized handshake qualifies, so one core
# period bounds it and the data settles before the handshake is seen. In shift
# mode the same paths carry no test data, or pass a lockup latch.

# Read data and acknowledge from the core to the register side
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] 1250
# Request, address and write data from the register side to the core
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] 1250
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# PORT BUDGETS

source /opt/signoff/sdc.tcl

proc port_budget {kind outside budget ports args} {
    set_${kind}_delay {*}$outside {*}$args -max $budget $ports
    set_${kind}_delay {*}$outside {*}$args -min 0 $ports
}
