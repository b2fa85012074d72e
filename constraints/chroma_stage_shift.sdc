# Top timing, scan shift

# Define the shift clocks on both clock ports. The tester drives them in phase, so they are timed together.
set core_period 10000.0
set reg_period 10000.0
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

# Hold test mode on. The tester sets scan_mode once for a whole test session, so it stays constant here, while
# scan_en is timed as an input below.
set_case_analysis 1 [get_ports scan_mode]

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

# Time the scan enable to every SE and TE pin. It rises before the first shift edge and falls after the last,
# and must settle before the next edge, the capture edge included.
budget_inputs $core [get_ports scan_en] $scan_budget
budget_outputs $core [get_ports scan_out*] $scan_budget

# Time both reset ports as inputs of their domains, which test mode drives straight from the ports
budget_inputs $core [get_ports rst_core_n] [expr {0.40 * $core_period}]
budget_inputs $reg [get_ports rst_reg_n] [expr {0.40 * $reg_period}]

# Drop the hold check of the functional crossings between the two clocks, which end on D pins. While scan_en is high
# every flop loads its SI pin, so these paths carry nothing, and a capture pulses one of the two clocks alone, so no
# crossing launches at its capture edge (with both clocks in phase they miss hold by up to 0.3 ns). The scan hops
# between the clocks end on SI pins behind lockup latches and keep their checks.
foreach {from to} {clk_reg clk_core clk_core clk_reg} {
  set crossing_pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $to -edge_triggered]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend crossing_pins $pin
    }
  }
  set_false_path -hold -from [get_clocks $from] -to $crossing_pins
}

# Drop the hold check from each reset port to the first stage of its synchronizer. The tester holds both reset pins
# steady through shift and capture, and the reset reaches its domain through the test bypass, whose paths keep their
# checks.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}] \
  -to [get_pins {u_reset_ctrl.u_core_sync.stage1*/D u_reset_ctrl.u_reg_sync.stage1*/D}]
