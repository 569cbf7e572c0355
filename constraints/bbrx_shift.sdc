# ------------------------------------------------------------------
# bbrx_shift.sdc  -  scan shift mode constraints
# ------------------------------------------------------------------

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name adc_clk  -period $shift_period [get_ports adc_clk]
create_clock -name fab_clk  -period $shift_period [get_ports fab_clk]

set_clock_uncertainty -setup 1.2  [get_clocks {core_clk adc_clk fab_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk adc_clk fab_clk}]

# Propagated once the tree is built
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode lets each reset port drive its flip-flops directly, past the synchronisers
set_case_analysis 1 [get_ports scan_mode]

# Shift mode makes scan flip-flops take SCD and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset port inactive through shift, so no reset edge is timed here
set_case_analysis 1 [get_ports {core_rst_n adc_rst_n fab_rst_n}]

# ------------------------------------------------------------------
# Port drive, load and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------

set core_reference [at_mean_arrival core_clk]
set core_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] mac_tready core_rst_n scan_en scan_mode}]
set core_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] mac_tdata* mac_tvalid mac_tlast mac_tuser}]

set_input_delay  {*}$core_reference -max 16.0 $core_inputs
set_input_delay  {*}$core_reference -min 0.0  $core_inputs
set_output_delay {*}$core_reference -max 16.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0  $core_outputs

# ------------------------------------------------------------------
# adc_clk ports
# ------------------------------------------------------------------

set adc_reference [at_mean_arrival adc_clk]
set adc_inputs    [get_ports {scan_in[6] adc_data* adc_rst_n}]
set adc_outputs   [get_ports {scan_out[6]}]

set_input_delay  {*}$adc_reference -max 16.0 $adc_inputs
set_input_delay  {*}$adc_reference -min 0.0  $adc_inputs
set_output_delay {*}$adc_reference -max 16.0 $adc_outputs
set_output_delay {*}$adc_reference -min 0.0  $adc_outputs

# ------------------------------------------------------------------
# fab_clk ports
# ------------------------------------------------------------------

set fab_reference [at_mean_arrival fab_clk]
set fab_inputs    [get_ports {scan_in[7] ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n}]
set fab_outputs   [get_ports {scan_out[7] ahb_hreadyout ahb_hrdata* ahb_hresp irq}]

set_input_delay  {*}$fab_reference -max 16.0 $fab_inputs
set_input_delay  {*}$fab_reference -min 0.0  $fab_inputs
set_output_delay {*}$fab_reference -max 16.0 $fab_outputs
set_output_delay {*}$fab_reference -min 0.0  $fab_outputs

# ------------------------------------------------------------------
# Paths between domains
# ------------------------------------------------------------------

# Paths between domains carry no shift data because every chain stays in one domain. They keep the
# form of the functional crossing bound, at the shift period
set_max_delay -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk] $shift_period

# Paths between domains carry no shift data because every chain stays in one domain
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk] $shift_period

# Paths between domains carry no shift data because every chain stays in one domain
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $shift_period

# Paths between domains carry no shift data because every chain stays in one domain
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $shift_period

# Trees of different domains are not balanced, and no shift cycle uses these paths for hold
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# Trees of different domains are not balanced, and no shift cycle uses these paths for hold
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# Trees of different domains are not balanced, and no shift cycle uses these paths for hold
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Trees of different domains are not balanced, and no shift cycle uses these paths for hold
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
