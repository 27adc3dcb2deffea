# -----------------------------------------------------------------------------
# break_vt.tcl
# Damaged copy of a level for the Vt check
# -----------------------------------------------------------------------------

read_db $::env(VT_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# Swap 40% of the logic cells to their SLVT twins, which leaves RVT above its
# floor on both levels, so that only the SLVT cap can catch the damage
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    lappend logic $inst
  }
}
set target [expr {int(0.40 * [llength $logic]) + 1}]

set swapped 0
foreach inst $logic {
  if {$swapped >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "Swapped $swapped of [llength $logic] cells to SLVT"

if {$swapped < $target} {
  puts "break_vt.tcl: only $swapped of $target cells have an SLVT twin"
  exit 1
}

write_db $::env(BROKEN_DB)
