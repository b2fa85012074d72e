# Lane timing, scan shift

# Define the shift clock on the core clock port
set core_period 10000.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their views are typical only.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Hold test mode on. The tester sets scan_mode once for a whole test session, so it stays constant here, while
# scan_en is timed as an input below.
set_case_analysis 1 [get_ports scan_mode]

# Drive the inputs from a kit buffer. The timing views are written from a copy without this line, because a driver
# on the clock port would enter every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load the outputs
set_load 4 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

proc budget_inputs {reference ports delay} {
  set_input_delay {*}$reference -max $delay $ports
  set_input_delay {*}$reference -min 0 $ports
}

proc budget_outputs {reference ports delay} {
  set_output_delay {*}$reference -max $delay $ports
  set_output_delay {*}$reference -min 0 $ports
}

# Add the top's port buffer and its wire to the lane pin to the top's budgets. A BUFx4 at the slow corner takes
# about 15 ps. The wire adds about 10 ps on the fetch pins, which face the east port strip, and about 15 ps on the
# luma and write-back pins, which spread along their edges. The fetch pins also lose the spread of the partitions'
# clock pins at the top, about 10 ps in the routed top (run stage-route-1).
set fetch_allowance 35
set edge_allowance 30

# Budget the luma ingest
set luma_budget [expr {0.50 * $core_period + $edge_allowance}]
budget_inputs $core [get_ports {luma_valid luma_data* luma_mode* luma_hdr*}] $luma_budget
budget_outputs $core [get_ports luma_ready] $luma_budget

# Budget the write-back
set wb_budget [expr {0.40 * $core_period + $edge_allowance}]
budget_inputs $core [get_ports {wb_valid wb_data* wb_hdr*}] $wb_budget
budget_outputs $core [get_ports wb_ready] $wb_budget

# Budget the fetch requests and responses
set fetch_budget [expr {0.65 * $core_period + $fetch_allowance}]
budget_inputs $core [get_ports {fetch_req_valid fetch_req_op* fetch_req_x* fetch_req_y* fetch_req_log2w* fetch_req_log2h*
  fetch_req_index* fetch_req_tr* fetch_req_bl* fetch_req_tag*}] $fetch_budget
budget_outputs $core [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_tag* fetch_rsp_data*}] $fetch_budget

# Give each ring hop 40% on both sides. A hop runs from a flop in one lane over at most one partition (about 120 um)
# to a flop in the next, and flat timing at the top checks it whole.
set hop_budget [expr {0.40 * $core_period}]

# Budget the lane ring
budget_inputs $core [get_ports {link_in_valid link_in_data* link_in_index* link_out_ready}] $hop_budget
budget_outputs $core [get_ports {link_in_ready link_out_valid link_out_data* link_out_index*}] $hop_budget

# Budget the MBIST ring
budget_inputs $core [get_ports mbist_in_*] $hop_budget
budget_outputs $core [get_ports mbist_out_*] $hop_budget

# Time the reset from the top's reset pipeline
budget_inputs $core [get_ports rst_core_n] [expr {0.40 * $core_period}]

# Budget the scan chains
set scan_budget [expr {0.40 * $core_period}]
budget_inputs $core [get_ports scan_in*] $scan_budget

# Time the scan enable to every SE and TE pin. It rises before the first shift edge and falls after the last,
# and must settle before the next edge, the capture edge included.
budget_inputs $core [get_ports scan_en] $scan_budget
budget_outputs $core [get_ports scan_out*] $scan_budget
