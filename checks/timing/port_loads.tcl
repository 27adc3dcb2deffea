# -----------------------------------------------------------------------------
# port_loads.tcl
# Instance pins on each port's net
# -----------------------------------------------------------------------------

read_db $::env(PORTS_DB)

set out [open $::env(PORTS_OUT) w]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set loads 0
  if {$net ne "NULL"} {
    set loads [llength [$net getITerms]]
  }
  puts $out "[$bterm getName] $loads"
}
close $out
