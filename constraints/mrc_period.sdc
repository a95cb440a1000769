# CORE PERIOD
# The core period in ps, and with it every bound that follows it: the crossings in all four
# directions and the asynchronous reset pins. Release 1.0 and 1.1 run at 1,000 ps. A grade's own
# SDC sets mrc_core_period before it sources a mode's file, and this default then stands aside.
if {![info exists mrc_core_period]} {
  set mrc_core_period 1000
}
