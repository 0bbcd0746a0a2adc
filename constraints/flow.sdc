# ------------------------------------------------------------------
# flow.sdc
# Implementation constraints, functional clocks with test pins free
# ------------------------------------------------------------------

set clk_period      8.333
set ring_clk_period 40.0
set stream_delay    3.7
set offset_delay    3.3
set ring_delay      20.0

# scan_en is left free, so that its net is buffered and timed and the
# shift paths get hold repair. test_mode is static in every mode, and
# left free it only adds crossings through the reset bypass that no
# mode has.
set_case_analysis 0 [get_ports test_mode]
set flow_constraints 1

# Paths count from the project root, where the flow and sign-off both
# run; the flow reads a copy of this file from its own results folder.
source constraints/srp.sdc

# In shift mode scan_en has 20 ns of the 40 ns period. Timed here at the
# functional clock, it gets the whole clk period to every scan enable
# and 20 ns to the ring_clk flops, so that the flow buffers the net for
# shift timing and not for a budget that no mode has.
set_input_delay {*}$clk_arrival -max 0.0 [get_ports scan_en]
set_max_delay 20.0 -from [get_ports scan_en] -to [get_clocks ring_clk] -ignore_clock_latency
