# Leakage of a routed level at the typical corner, and what its SLVT cells add

foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(LEAKAGE_ODB)

proc total_leakage {} {
  with_output_to_variable text { report_power -digits 6 }
  foreach line [split $text "\n"] {
    if { [regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total] } {
      return $leakage
    }
  }
  error "no total in the power report"
}

# Leakage does not depend on activity, so no activity is read.
set with_slvt [total_leakage]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(.*)_ASAP7_75t_SL$} $master -> base] } {
    replace_cell [get_cells [$inst getName]] ${base}_ASAP7_75t_L
    incr count
  }
}
set without_slvt [total_leakage]
puts [format "leakage %s: %.4f mW with its %d SLVT cells, %.4f mW with them LVT, %.4f mW added by SLVT" \
  $::env(LEAKAGE_LEVEL) [expr { $with_slvt * 1e3 }] $count [expr { $without_slvt * 1e3 }] \
  [expr { ($with_slvt - $without_slvt) * 1e3 }]]
