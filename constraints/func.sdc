source /opt/signoff/sdc.tcl
source constraints/grade.sdc

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cxl -period $cxl_period [get_ports clk_cxl]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_cxl}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cxl pclk}]

# TEST CONTROLS
# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc

# HOST PORT
set cxl_edge [at_mean_arrival clk_cxl]
set_input_delay {*}$cxl_edge -max 450 $host_inputs
set_input_delay {*}$cxl_edge -min 0 $host_inputs
set_output_delay {*}$cxl_edge -max 450 $host_outputs
set_output_delay {*}$cxl_edge -min 0 $host_outputs

# MEMORY PORT
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 650 $mem_inputs
set_input_delay {*}$core_edge -min 0 $mem_inputs
set_output_delay {*}$core_edge -max 650 $mem_outputs
set_output_delay {*}$core_edge -min 0 $mem_outputs

# APB
set apb_edge [at_mean_arrival pclk]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN PORTS
# The tester holds the scan ports static in functional mode. Half a period of each port's clock keeps
# them timed.
set scan_core_delay [expr {$core_period / 2.0}]
set_input_delay {*}$core_edge -max $scan_core_delay $scan_core_inputs
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_output_delay {*}$core_edge -max $scan_core_delay $scan_core_outputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set_input_delay {*}$cxl_edge -max 500 $scan_cxl_inputs
set_input_delay {*}$cxl_edge -min 0 $scan_cxl_inputs
set_output_delay {*}$cxl_edge -max 500 $scan_cxl_outputs
set_output_delay {*}$cxl_edge -min 0 $scan_cxl_outputs
set_input_delay {*}$apb_edge -max 4000 $scan_apb_inputs
set_input_delay {*}$apb_edge -min 0 $scan_apb_inputs
set_output_delay {*}$apb_edge -max 4000 $scan_apb_outputs
set_output_delay {*}$apb_edge -min 0 $scan_apb_outputs

# RESETS
# The reset pins are asynchronous. Each is clocked by the domain that it resets, and reaches only the
# first stage of its reset synchronizers in functional mode.
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$cxl_edge 0 [get_ports rst_cxl_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]
# rst_core_n and rst_cxl_n are asynchronous, so one clk_core period bounds the wire from the pin to
# the first synchronizer stage in place of a setup check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cxl_n}]
# Asynchronous pins have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_cxl_n}]
# presetn is asynchronous, so one pclk period bounds the wire from the pin to the first synchronizer
# stage in place of a setup check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Asynchronous pins have no hold relation to any clock.
set_false_path -hold -from [get_ports presetn]
