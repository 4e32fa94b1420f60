# SPEED GRADE
# The clk_core period in ps. The block is released at 870 ps (1.15 GHz); the 1.2 GHz target of 833 ps
# was missed by the memory port's input window (Specification, Speed grade). Setting CORE_PERIOD in the
# environment times the same layout at another period: 1000 gives the 1.0 GHz grade. The crossing and
# reset bounds in both modes are one functional clk_core period, so they follow this value too.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 870
}
