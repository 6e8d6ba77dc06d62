# Synthesis of one level, with the settings that flow/flow.mk gives

proc env_or { name default } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top [env_or SYNTH_TOP ""]
set out [env_or SYNTH_OUT ""]
if { $top eq "" || $out eq "" } {
  error "SYNTH_TOP and SYNTH_OUT must be set"
}
file mkdir $out

# File lists
# A list may name another (-f LIST), and a file named twice is read once.
set sources {}
set includes {}
proc read_file_list { list_file } {
  global sources includes
  set handle [open $list_file r]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if { $line eq "" } {
      continue
    }
    if { [regexp {^\+incdir\+(.+)$} $line -> dirs] } {
      foreach dir [split [string trimright $dirs +] +] {
        lappend includes -include $dir
      }
    } elseif { [regexp {^-f\s+(\S+)$} $line -> nested] } {
      read_file_list $nested
    } elseif { [string match -* $line] || [string match +* $line] } {
      error "$list_file: option '$line' is not understood here"
    } elseif { [lsearch -exact $sources $line] < 0 } {
      lappend sources $line
    }
  }
  close $handle
}
foreach list_file [env_or SYNTH_FILE_LISTS ""] {
  read_file_list $list_file
}
if { ![llength $sources] } {
  error "no source in [env_or SYNTH_FILE_LISTS {}]"
}

set_thread_count [env_or THREADS 1]

# Libraries
# The first Liberty file sets the time unit. The fakeram views are in ns
# and the cells in ps, so the macros are read last.
read_liberty {*}[env_or SYNTH_CELL_LIBS ""] {*}[env_or SYNTH_MACRO_LIBS ""]
set_dont_use [env_or SYNTH_DONT_USE ""]
# Each constant output gets a tie cell of its own, so the scan stitch can
# take the one on each scan_out away.
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Register rules
# Every register of the RTL stays a flip-flop of its own and keeps its
# polarity, so that the sign-off RTL check and the equivalence check can
# pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set blackboxes {}
foreach module [env_or SYNTH_BLACKBOXES ""] {
  lappend blackboxes -blackbox $module
}
# Values that the language leaves open are fixed as the design is read, so
# that the word-level copy below computes what the netlist computes.
read_rtl -top $top -undefined fixed {*}$includes {*}$blackboxes {*}$sources
link_design $top

# The constraints source the sign-off helper, which lives outside the repository.
read_sdc -read_dir /opt/signoff [env_or SYNTH_SDC ""]

# The stages guide eqcheck, and words.v is the RTL as read, in word-level
# cells with the netlist's flip-flops, the reference for the equivalence
# check that pairs registers by name.
synthesize -stages $out/stages -words $out/words.v

# Reports and netlist
report_design_area > $out/synth_area.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
