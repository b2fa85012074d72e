# Top timing, functional mode

# Define the core and register clocks
set core_period 841.75
set reg_period 6734.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Hold the partitions' scan outputs low, as each partition does outside test mode. Their timing views keep the scan
# arcs for the shift mode and cannot see the gate inside.
set_case_analysis 0 [get_pins u_lane*/scan_out*]

# Drive the inputs from a kit buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load the outputs
set_load 4 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

proc budget_inputs {reference ports delay} {
  set_input_delay {*}$reference -max $delay $ports
  set_input_delay {*}$reference -min 0 $ports
}

proc budget_outputs {reference ports delay} {
  set_output_delay {*}$reference -max $delay $ports
  set_output_delay {*}$reference -min 0 $ports
}

# Budget the luma ingest
set luma_budget [expr {0.50 * $core_period}]
budget_inputs $core [get_ports {luma_valid* luma_data* luma_mode* luma_hdr*}] $luma_budget
budget_outputs $core [get_ports luma_ready*] $luma_budget

# Budget the write-back
set wb_budget [expr {0.40 * $core_period}]
budget_inputs $core [get_ports {wb_valid* wb_data* wb_hdr*}] $wb_budget
budget_outputs $core [get_ports wb_ready*] $wb_budget

# Budget the fetch requests and responses
set fetch_budget [expr {0.65 * $core_period}]
budget_inputs $core [get_ports {fetch_req_valid* fetch_req_op* fetch_req_x* fetch_req_y* fetch_req_log2w*
  fetch_req_log2h* fetch_req_index* fetch_req_tr* fetch_req_bl* fetch_req_tag*}] $fetch_budget
budget_outputs $core [get_ports {fetch_req_ready* fetch_rsp_valid* fetch_rsp_tag* fetch_rsp_data*}] $fetch_budget

# Budget the register port
set reg_budget [expr {0.45 * $reg_period}]
budget_inputs $reg [get_ports {reg_req reg_we reg_addr* reg_wdata*}] $reg_budget
budget_outputs $reg [get_ports {reg_ack reg_rdata*}] $reg_budget

# Budget the MBIST status
budget_outputs $core [get_ports {mbist_done mbist_fail}] [expr {0.40 * $core_period}]

# Budget the scan chains
set scan_budget [expr {0.40 * $core_period}]
budget_inputs $core [get_ports scan_in*] $scan_budget

# Give the scan outputs 25%: each chain ends on a lockup latch that launches at the falling edge, so the hop starts
# half a cycle late, and in the functional modes these ports carry no data.
budget_outputs $core [get_ports scan_out*] [expr {0.25 * $core_period}]

# Bound each asynchronous reset port to one period of the clock that samples it, and drop its hold check. With test
# mode off, each port reaches only the first stage of its synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Bound every path between the asynchronous register and core clocks to one core period, and drop its hold check.
# Each such path ends at a synchronizer's first stage or at a register that loads held data after a synchronized
# handshake edge, and the bound lets that data settle before its qualifier leaves the two-flop synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
