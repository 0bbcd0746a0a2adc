# ------------------------------------------------------------------
# srp.sdc
# Clocks, port budgets and crossings of every mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------

# Left out when the block's timing views are written, since
# write_timing_model would add the drivers to every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port delays count from the mean clock arrival at the registers, which
# is the clock itself until the tree is built.
source /opt/signoff/sdc.tcl

set clk_arrival      [at_mean_arrival clk]
set ring_clk_arrival [at_mean_arrival ring_clk]

# ------------------------------------------------------------------
# clk ports
# ------------------------------------------------------------------

# cell stream
set stream_inputs [get_ports {in_data[*] in_valid}]
set_input_delay  {*}$clk_arrival -max $stream_delay $stream_inputs
set_input_delay  {*}$clk_arrival -min 0.0           $stream_inputs
set_output_delay {*}$clk_arrival -max $stream_delay [get_ports in_ready]
set_output_delay {*}$clk_arrival -min 0.0           [get_ports in_ready]

# offset port
set offset_outputs [get_ports {out_data[*] out_valid}]
set_input_delay  {*}$clk_arrival -max $offset_delay [get_ports out_ready]
set_input_delay  {*}$clk_arrival -min 0.0           [get_ports out_ready]
set_output_delay {*}$clk_arrival -max $offset_delay $offset_outputs
set_output_delay {*}$clk_arrival -min 0.0           $offset_outputs

# test pins, chains 0 to 6
set half_clk_period [expr {0.5 * $clk_period}]
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_arrival -max $half_clk_period $test_inputs
set_input_delay  {*}$clk_arrival -min 0.0       $test_inputs
set_output_delay {*}$clk_arrival -max $half_clk_period $test_outputs
set_output_delay {*}$clk_arrival -min 0.0       $test_outputs

# reset, counted from the clock edge itself, since its bound below
# leaves out clock latency
set_input_delay -clock clk -max $half_clk_period [get_ports rst_n]
set_input_delay -clock clk -min 0.0              [get_ports rst_n]

# ------------------------------------------------------------------
# ring_clk ports
# ------------------------------------------------------------------

# ring
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay  {*}$ring_clk_arrival -max $ring_delay $ring_inputs
set_input_delay  {*}$ring_clk_arrival -min 0.0         $ring_inputs
set_output_delay {*}$ring_clk_arrival -max $ring_delay [get_ports ring_out]
set_output_delay {*}$ring_clk_arrival -min 0.0         [get_ports ring_out]

# test pins, chain 7 and the scan enable of its flops
set half_ring_period [expr {0.5 * $ring_clk_period}]
set_input_delay  {*}$ring_clk_arrival -max $half_ring_period [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_clk_arrival -min 0.0            [get_ports {scan_in[7]}]

# In the flow scan_en is timed from clk alone. Its ring_clk flops are
# then bound to one clk period by the crossing limit below, which is
# tighter than this 20 ns budget, and the budget cannot meet that limit.
if {![info exists flow_constraints]} {
  set_input_delay {*}$ring_clk_arrival -max $half_ring_period [get_ports scan_en] -add_delay
  set_input_delay {*}$ring_clk_arrival -min 0.0            [get_ports scan_en] -add_delay
}
set_output_delay {*}$ring_clk_arrival -max $half_ring_period [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clk_arrival -min 0.0            [get_ports {scan_out[7]}]

# reset, counted from the clock edge as rst_n is
set_input_delay -clock ring_clk -max $half_ring_period [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0.0               [get_ports ring_rst_n]

# ------------------------------------------------------------------
# Crossings and asynchronous resets
# ------------------------------------------------------------------

# clk and ring_clk are asynchronous. Every crossing is a synchronizer,
# or data held while a synchronized toggle travels, so each direction is
# bounded to one clk period without clock latency and has no hold check.
set_max_delay $clk_period -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
set_false_path -hold      -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold      -from [get_clocks ring_clk] -to [get_clocks clk]

# The resets assert asynchronously and are released through their own
# synchronizers, so the pin to the first stage gets a bound and no
# removal check. With test_mode high the bound also covers the bypass.
set_max_delay $clk_period -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold      -from [get_ports rst_n]
set_max_delay $ring_clk_period -from [get_ports ring_rst_n] -ignore_clock_latency
set_false_path -hold           -from [get_ports ring_rst_n]
