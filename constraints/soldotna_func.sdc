# CLOCKS

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE

# Functional mode holds scan shift off. The layout flow sets scan_enable_free
# so that repair also sees the shift paths, which the shift mode times.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] soldotna_common.sdc]

# CLOCK CROSSINGS

# clk and cfg_clk are asynchronous. Every path between them ends at a
# synchronizer or at data that a synchronized handshake qualifies, so one core
# period bounds it and the data settles before the handshake is seen.

# Read data and acknowledge from the core to the register side
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] 1250
# Request, address and write data from the register side to the core
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] 1250
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# CORE CLOCK PORTS

set core [at_mean_arrival clk]

port_budget input $core 500 [get_ports {req0_valid req0_data* req1_valid req1_data*}]
port_budget output $core 500 [get_ports {req0_ready req1_ready}]

port_budget output $core 500 [get_ports {rel_valid* rel_data*}]

port_budget output $core 650 [get_ports {lnk*_valid lnk*_vc* lnk*_data*}]

port_budget input $core 600 [get_ports {crd*_return*}]

port_budget input $core 600 [get_ports {rsp*_valid rsp*_data*}]

port_budget input $core 500 [get_ports {rst_n scan_en}]

# REGISTER PORT

set register [at_mean_arrival cfg_clk]

port_budget input $register 4000 [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr* cfg_wdata*}]
port_budget output $register 4000 [get_ports {cfg_ack cfg_rdata*}]

# SCAN PORTS

# A chain may start or end in either clock domain, as the layout stitches it,
# so the scan data ports have a budget against both clocks.
port_budget input $core 500 [get_ports scan_in*]
port_budget input $register 500 [get_ports scan_in*] -add_delay
port_budget output $core 500 [get_ports scan_out*]
port_budget output $register 500 [get_ports scan_out*] -add_delay
