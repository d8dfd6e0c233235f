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

# PORT BUDGETS

source /opt/signoff/sdc.tcl

proc port_budget {kind outside budget ports args} {
    set_${kind}_delay {*}$outside {*}$args -max $budget $ports
    set_${kind}_delay {*}$outside {*}$args -min 0 $ports
}
