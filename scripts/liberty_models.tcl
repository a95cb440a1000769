yosys -import

set libraries $::env(MODEL_LIBS)
set hand_written $::env(MODEL_HAND_WRITTEN)
set output $::env(MODEL_OUT)

if {[llength $libraries] == 0} {
  error "models: no Liberty files given"
}
foreach library $libraries {
  if {![file readable $library]} {
    error "models: cannot read $library"
  }
  read_liberty -ignore_miss_func $library
}

# The lockup latch cells (DLL) are modelled by hand, with a delay on Q, so
# they are dropped here. read_liberty itself leaves out the clock gates,
# which have no function in the Liberty files.
foreach pattern $hand_written {
  delete $pattern
}

# The modules get the testbench's time unit, so that the simulator does not
# meet a mix of modules with and without one.
set temporary $output.body
write_verilog -noattr $temporary
set channel [open $temporary r]
set body [read $channel]
close $channel
file delete $temporary

set count [regexp -all -line {^module } $body]
if {$count == 0} {
  error "models: no cell modules written"
}
set channel [open $output w]
puts $channel "`timescale 1ns/1ps"
puts -nonewline $channel $body
close $channel
log "models: $count cells from [llength $libraries] Liberty files in $output"
