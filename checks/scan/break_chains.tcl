# -----------------------------------------------------------------------------
# break_chains.tcl
# Damaged lane netlist for the scan shift check
# -----------------------------------------------------------------------------

read_db $::env(SCAN_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

# Flip-flops of each lane chain in shift order
set chain_file [open $::env(SCAN_CHAINS) r]
set flops [dict create]
while {[gets $chain_file line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    chain { set index [lindex $line 1] }
    flop  { dict lappend flops $index [lindex $line 1] }
  }
}
close $chain_file

proc flop_at {chain position} {
  set name [lindex [dict get $::flops $chain] $position]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "break_chains.tcl: no instance $name"
  }
  return $inst
}

proc new_cell {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "break_chains.tcl: no cell $master_name"
  }
  odb::dbInst_create $::block $master $name
}

# =============================================================================
# Chain 0 cut
# =============================================================================

set middle [expr {[llength [dict get $flops 0]] / 2}]
set victim [flop_at 0 $middle]
set tie    [new_cell TIELOx1_ASAP7_75t_R broken_tie]
set tie_net [odb::dbNet_create $block broken_tie_net]
[$tie findITerm L] connect $tie_net
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect $tie_net
puts "Chain 0 cut: SI of [$victim getName] (flip-flop [expr {$middle + 1}]) tied low"

# =============================================================================
# Chain 1 shortened
# =============================================================================

# Skipping two flip-flops keeps the parity, so only the length is wrong
set middle [expr {[llength [dict get $flops 1]] / 2}]
set victim [flop_at 1 $middle]
set source [flop_at 1 [expr {$middle - 3}]]
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect [[$source findITerm QN] getNet]
puts "Chain 1 shortened by 2: SI of [$victim getName] from QN of [$source getName]"

# =============================================================================
# Chain 2 lengthened
# =============================================================================

set middle [expr {[llength [dict get $flops 2]] / 2}]
set victim [flop_at 2 $middle]
set net    [[$victim findITerm SI] getNet]
foreach stage {1 2} {
  set extra [new_cell SDFHx1_ASAP7_75t_R broken_extra_$stage]
  foreach pin {CLK SE} {
    [$extra findITerm $pin] connect [[$victim findITerm $pin] getNet]
  }
  [$extra findITerm D]  connect $net
  [$extra findITerm SI] connect $net
  set net [odb::dbNet_create $block broken_extra_net_$stage]
  [$extra findITerm QN] connect $net
}
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect $net
puts "Chain 2 lengthened by 2: two flip-flops ahead of [$victim getName]"

write_verilog $::env(SCAN_NETLIST)
