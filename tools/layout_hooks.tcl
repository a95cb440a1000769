# Commands of the router's own that the flow's scripts call by a neutral
# name. Sourced by flow scripts through the LAYOUT_HOOKS environment
# variable, which tools.mk sets.

# FUNCTIONAL ECO
# update_netlist changes the loaded layout until its registers, macros and
# ports get the signals of the given netlist. Cells that still serve stay,
# new ones get a place nearby but not a legal one, and the wires of changed
# nets are removed. It returns the number of nets with other pins.
proc change_netlist {file} {
  return [update_netlist $file]
}
