# CLOCKS

# The tester drives both clock ports from one shift clock, so the two clocks are
# timed together and a chain that changes tree is timed through its lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE

# Scan shift mode holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] soldotna_common.sdc]

# CORE CLOCK PORTS

set core [at_mean_arrival clk]

port_budget input $core 2000 [get_ports {req0_valid req0_data* req1_valid req1_data*}]
port_budget output $core 2000 [get_ports {req0_ready req1_ready}]

port_budget output $core 2000 [get_ports {rel_valid* rel_data*}]

port_budget output $core 2000 [get_ports {lnk*_valid lnk*_vc* lnk*_data*}]

port_budget input $core 2000 [get_ports {crd*_return* rsp*_valid rsp*_data*}]

port_budget input $core 2000 [get_ports {rst_n scan_en}]

# REGISTER PORT

set register [at_mean_arrival cfg_clk]

port_budget input $register 2000 [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr* cfg_wdata*}]
port_budget output $register 2000 [get_ports {cfg_ack cfg_rdata*}]

# SCAN PORTS

# Both clocks come from one shift clock here, so the scan ports are timed
# against the core clock alone, and a chain that starts or ends in the
# register clock's domain is timed across the two related clocks.
port_budget input $core 2000 [get_ports scan_in*]
port_budget output $core 2000 [get_ports scan_out*]

# SYNCHRONIZERS

# The first stage of each synchronizer is no scan flop and holds no test
# data. Its input comes from the other clock's domain, whose tree is balanced
# apart, so hold into it is not checked in shift; setup keeps its bound.
set_false_path -hold -to [get_cells *first_stage*]
