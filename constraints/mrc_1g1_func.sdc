# 1.1 GHz GRADE: MODE FUNC
# Release 1.1's constraints with the core period at 909 ps. Every bound that follows the core
# period follows it: the crossings in all four directions and both asynchronous reset pins.
set mrc_core_period 909
source [file join [file dirname [info script]] mrc_func.sdc]
