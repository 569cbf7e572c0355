# ------------------------------------------------------------------
# bbrx_func.sdc  -  functional mode constraints
# ------------------------------------------------------------------

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set core_period 7.518
set adc_period  40.0
set fab_period  20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name adc_clk  -period $adc_period  [get_ports adc_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]

set_clock_uncertainty -setup 0.226 [get_clocks core_clk]
set_clock_uncertainty -setup 1.2   [get_clocks adc_clk]
set_clock_uncertainty -setup 0.6   [get_clocks fab_clk]
set_clock_uncertainty -hold  0.05  [get_clocks {core_clk adc_clk fab_clk}]

# Propagated once the tree is built
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode selects each reset synchroniser's output over the raw reset port
set_case_analysis 0 [get_ports scan_mode]

# Functional mode makes scan flip-flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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
# Converter interface, adc_clk
# ------------------------------------------------------------------

set adc_reference [at_mean_arrival adc_clk]
set adc_inputs    [get_ports adc_data*]

set_input_delay {*}$adc_reference -max 18.0 $adc_inputs
set_input_delay {*}$adc_reference -min 0.0  $adc_inputs

# ------------------------------------------------------------------
# AHB-Lite slave, fab_clk
# ------------------------------------------------------------------

set fab_reference [at_mean_arrival fab_clk]
set ahb_inputs    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n}]
set ahb_outputs   [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]

set_input_delay  {*}$fab_reference -max 10.0 $ahb_inputs
set_input_delay  {*}$fab_reference -min 0.0  $ahb_inputs
set_output_delay {*}$fab_reference -max 10.0 $ahb_outputs
set_output_delay {*}$fab_reference -min 0.0  $ahb_outputs

# ------------------------------------------------------------------
# MAC stream, core_clk
# ------------------------------------------------------------------

set core_reference [at_mean_arrival core_clk]
set mac_inputs     [get_ports mac_tready]
set mac_outputs    [get_ports {mac_tdata* mac_tvalid mac_tlast mac_tuser}]

set_input_delay  {*}$core_reference -max 3.0 $mac_inputs
set_input_delay  {*}$core_reference -min 0.0 $mac_inputs
set_output_delay {*}$core_reference -max 3.0 $mac_outputs
set_output_delay {*}$core_reference -min 0.0 $mac_outputs

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# Chains carry no functional data. Each port keeps 40% of its chain clock's period, the shift budget's share
set core_chain_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_reference -max 3.0  $core_chain_in
set_input_delay  {*}$core_reference -min 0.0  $core_chain_in
set_output_delay {*}$core_reference -max 3.0  $core_chain_out
set_output_delay {*}$core_reference -min 0.0  $core_chain_out

set_input_delay  {*}$adc_reference  -max 16.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$adc_reference  -min 0.0  [get_ports {scan_in[6]}]
set_output_delay {*}$adc_reference  -max 16.0 [get_ports {scan_out[6]}]
set_output_delay {*}$adc_reference  -min 0.0  [get_ports {scan_out[6]}]

set_input_delay  {*}$fab_reference  -max 8.0  [get_ports {scan_in[7]}]
set_input_delay  {*}$fab_reference  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$fab_reference  -max 8.0  [get_ports {scan_out[7]}]
set_output_delay {*}$fab_reference  -min 0.0  [get_ports {scan_out[7]}]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

set async_resets [get_ports {core_rst_n adc_rst_n}]

# Both resets assert at any time and release through two-stage synchronisers. The bound keeps their trees short
set_max_delay -ignore_clock_latency -from $async_resets $core_period

# Release is resynchronised in each domain, which needs no removal margin against the raw port
set_false_path -hold -from $async_resets

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

# Stream FIFO write pointer in Gray code, its words and the write-side flag, all qualified by core synchronisers
set_max_delay -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk] $core_period

# Stream FIFO read pointer in Gray code and fe_run into adc synchronisers. The bound is the faster
# source period, so that pointer bits never land a core cycle apart
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk] $core_period

# Configuration handshake and release flags into core synchronisers, with the snapshot held while requested
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $core_period

# Status handshake, core-alive and full flags into fab synchronisers, with held snapshots and buffer
# descriptors. The bound is the faster source period, so a snapshot settles within a core cycle of its qualifier
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $core_period

# Synchronisers resolve the crossing, and hold against an asynchronous launch clock has no meaning
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# Synchronisers resolve the crossing, and hold against an asynchronous launch clock has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# Synchronisers resolve the crossing, and hold against an asynchronous launch clock has no meaning
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Synchronisers resolve the crossing, and hold against an asynchronous launch clock has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
