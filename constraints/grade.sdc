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
