source [file join [file dirname [info script]] lib.tcl]

# PIN SHAPES
# Revision B's final database, with the shapes of every signal pin on a net,
# which the edit needs to find the wiring that lands on a pin it moves.
read_db $::env(ECO_START)/final.odb
set out [open $build/start_pins.tsv w]
puts $out "instance\tpin\tnet\tlayer\tx0\ty0\tx1\ty1"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getType] ne "ROUTING"} { continue }
      puts $out "[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]\t[$layer getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
      incr count
    }
  }
}
close $out
puts "eco2: $count pin shapes written"

# Block pins in the database's order, which the abstract follows; the final
# DEF lists them so, and the database read from it keeps that order.
set out [open $build/start_bterms.txt w]
foreach bterm [[ord::get_db_block] getBTerms] { puts $out [$bterm getName] }
close $out
