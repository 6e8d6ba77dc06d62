# Both levels' final netlists and parasitics, flat, at one corner

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  if { ![file exists $netlist] } {
    error "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics: the top's own, then each tile's under its instance
foreach spef $::env(CHECK_TOP_SPEF) {
  if { ![file exists $spef] } {
    error "no SPEF $spef"
  }
  read_spef $spef
}
set tiles [get_cells -filter "ref_name == $::env(CHECK_BLOCK)" *]
if { ![llength $tiles] } {
  error "no instance of $::env(CHECK_BLOCK)"
}
if { ![file exists $::env(CHECK_BLOCK_SPEF)] } {
  error "no SPEF $::env(CHECK_BLOCK_SPEF)"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(CHECK_BLOCK_SPEF)
}
