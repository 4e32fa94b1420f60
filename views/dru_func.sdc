# constraints/func.sdc for the chip level, without the block's stand-in drivers and loads
source /opt/signoff/sdc.tcl
# SPEED GRADE
# The clk_core period in ps. The block is released at 833 ps, the 1.2 GHz grade (Specification, Speed
# grade), whose margin is set by the memory port's input window. Setting CORE_PERIOD in the
# environment times the same layout at another period: 1000 gives the 1.0 GHz grade. The crossing and
# reset bounds in both modes are one functional clk_core period, so they follow this value too.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 833
}

# The link runs clk_cxl at 1000 ps, which the flow and the chip use. Sign-off sets CXL_PERIOD to 831 ps,
# 0.998 of the clk_core period, because the power workload runs clk_cxl at that ratio and no clock may
# run faster there than the constraints. That is stricter than the link needs.
if {[info exists ::env(CXL_PERIOD)]} {
  set cxl_period $::env(CXL_PERIOD)
} else {
  set cxl_period 1000
}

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

# PORT GROUPS
set host_inputs  [get_ports {host_req_valid host_req_tag[*] host_req_page[*] host_req_seg[*] host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_tag[*] host_rsp_line[*] host_rsp_beat
                             host_rsp_last host_rsp_poison host_rsp_data[*]}]
set mem_inputs   [get_ports {mem_req_ready mem_rsp_valid mem_rsp_tag[*] mem_rsp_beat mem_rsp_data[*]}]
set mem_outputs  [get_ports {mem_req_valid mem_req_addr[*] mem_req_tag[*]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains are stitched by clock domain: the low chains on clk_core, then clk_cxl, then pclk.
# These ranges must match the chain counts of the scan stitching settings.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                                  scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]
                                  scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27]
                                  scan_in[28]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                                  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]
                                  scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27]
                                  scan_out[28]}]
set scan_cxl_inputs   [get_ports {scan_in[29] scan_in[30]}]
set scan_cxl_outputs  [get_ports {scan_out[29] scan_out[30]}]
set scan_apb_inputs   [get_ports {scan_in[31]}]
set scan_apb_outputs  [get_ports {scan_out[31]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take the wider derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# CLOCK DOMAIN CROSSINGS
# Crossings into clk_core pass Gray pointers and synchronized flags, and the data behind them is held
# stable until the flag is seen, so one clk_core period bounds the skew between their bits.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_cxl pclk}] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks {clk_cxl pclk}] -to [get_clocks clk_core]

# Crossings into clk_cxl carry the response FIFO's pointers and the core side of the shared resets,
# bounded by one period of the faster clock, clk_core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_core pclk}] -to [get_clocks clk_cxl]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks {clk_core pclk}] -to [get_clocks clk_cxl]

# Crossings into pclk carry status and counters behind a synchronized flag, bounded by one period of
# the fastest clock, clk_core, so that a snapshot is never taken while its bits are still settling.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_core clk_cxl}] -to [get_clocks pclk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks {clk_core clk_cxl}] -to [get_clocks pclk]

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
