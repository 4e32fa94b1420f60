# SPEED GRADE
# The clk_core period in ps. The block is closed at the 1.2 GHz grade (833 ps); setting CORE_PERIOD to
# 1000 in the environment times the same layout at the 1.0 GHz grade. The crossing and reset bounds in
# both modes are one functional clk_core period, so they follow this value too.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 833
}
