source /opt/signoff/sdc.tcl
source constraints/grade.sdc

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cxl -period 10000 [get_ports clk_cxl]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_cxl pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cxl pclk}]

# TEST CONTROLS
# Shift mode holds scan shift on, with every flop on its chain.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses every reset synchronizer with its pin, except the memory port's own
# synchronizer of rst_core_n, which has no bypass and stays a clocked path in both modes.
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc

# PORTS
# The tester drives and samples every port 4 ns after the edge of the port's own clock. The resets
# reach the flops directly through the test-mode bypass, so they are timed like data.
set core_edge [at_mean_arrival clk_core]
set core_inputs [concat $mem_inputs $scan_core_inputs [get_ports rst_core_n]]
set core_outputs [concat $mem_outputs $scan_core_outputs]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set cxl_edge [at_mean_arrival clk_cxl]
set cxl_inputs [concat $host_inputs $scan_cxl_inputs [get_ports rst_cxl_n]]
set cxl_outputs [concat $host_outputs $scan_cxl_outputs]
set_input_delay {*}$cxl_edge -max 4000 $cxl_inputs
set_input_delay {*}$cxl_edge -min 0 $cxl_inputs
set_output_delay {*}$cxl_edge -max 4000 $cxl_outputs
set_output_delay {*}$cxl_edge -min 0 $cxl_outputs

set apb_edge [at_mean_arrival pclk]
set apb_inputs_all [concat $apb_inputs $scan_apb_inputs [get_ports presetn]]
set apb_outputs_all [concat $apb_outputs $scan_apb_outputs]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs_all
set_input_delay {*}$apb_edge -min 0 $apb_inputs_all
set_output_delay {*}$apb_edge -max 4000 $apb_outputs_all
set_output_delay {*}$apb_edge -min 0 $apb_outputs_all

# RESETS
# Through the test-mode bypass, rst_core_n reaches clk_cxl registers and rst_cxl_n reaches clk_core
# registers, where the crossing bounds of one functional period would count from the tester's 4 ns input
# delay. The tester clocks every domain at 10 ns, so one tester period bounds these paths instead.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_cxl]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cxl_n] -to [get_clocks clk_core]
