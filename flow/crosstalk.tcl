# Crosstalk bound of one scope (tile, top or both flat) in one mode at one
# corner: the extracted couplings counted once, at the bound's factor, and
# split between late and early paths

set scope $::env(XTALK_SCOPE)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set factor $::env(XTALK_FACTOR)
set out $::env(XTALK_OUT)
set tag ${scope}_${mode}_$corner

# Three corners on the same libraries, one for each reading of the couplings
set readings { nominal bound split }
define_corners {*}$readings
foreach reading $readings {
  foreach lib $::env(XTALK_LIBS) {
    read_liberty -corner $reading $lib
  }
}
foreach netlist $::env(XTALK_NETLISTS) {
  if { ![file exists $netlist] } {
    error "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design $::env(XTALK_DESIGN)

set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# read_spef turns each coupling into ground capacitance on both of its
# nets, scaled by the factor: 2 is the worst case of both sides switching
# against each other, 0 the best of both moving together. The bound takes
# one factor for every path, so the clock's own coupling shifts launch and
# capture alike. The split reading takes 2 for late paths and 0 for early
# ones, so the capturing clock of a setup check (and the data of a hold
# check) is early. It is the stricter reading, and the summary judges both.
proc read_coupled_spef { spef args } {
  if { ![file exists $spef] } {
    error "no SPEF $spef"
  }
  read_spef -corner nominal {*}$args $spef
  read_spef -corner bound -coupling_reduction_factor $::factor {*}$args $spef
  read_spef -corner split -max -coupling_reduction_factor 2 {*}$args $spef
  read_spef -corner split -min -coupling_reduction_factor 0 {*}$args $spef
}
read_coupled_spef $::env(XTALK_SPEF)
if { [info exists ::env(XTALK_BLOCK_SPEF)] && $::env(XTALK_BLOCK_SPEF) ne "" } {
  set tiles [get_cells -filter "ref_name == $::env(XTALK_BLOCK)" *]
  if { ![llength $tiles] } {
    error "no instance of $::env(XTALK_BLOCK)"
  }
  foreach tile $tiles {
    read_coupled_spef $::env(XTALK_BLOCK_SPEF) -path [get_full_name $tile]
  }
}

# Worst path of the corner's check in each reading
set min_max [expr { $corner eq "slow" ? "max" : "min" }]
set check [expr { $corner eq "slow" ? "setup" : "hold" }]
set factors [dict create nominal 1 bound $factor split 2/0]
set failures 0
set worst {}
foreach reading $readings {
  set paths [find_timing_paths -path_delay $min_max -corner $reading -group_path_count 1 -sort_by_slack]
  if { ![llength $paths] } {
    puts "FAIL $tag $check $reading: no constrained path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if { $slack eq "" || $slack eq "INF" } {
    puts "FAIL $tag $check $reading: no slack on the worst path"
    incr failures
    continue
  }
  dict set worst $reading $slack
  puts [format "slack %s %s %s %s factor %s worst %.1f ps total %.1f ps from %s to %s" $scope $mode $corner $check \
    [dict get $factors $reading] $slack [total_negative_slack -$min_max -corner $reading] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Endpoints within 10 ps of their limit, and the worst paths
foreach reading $readings {
  set near [find_timing_paths -path_delay $min_max -corner $reading -slack_max 10 -group_path_count 100000 \
    -endpoint_path_count 1]
  set failing 0
  foreach path $near {
    if { [get_property $path slack] < 0.0 } {
      incr failing
    }
  }
  puts [format "near %s %s %s %s %s: %d endpoints within 10 ps, %d below 0" $scope $mode $corner $check $reading \
    [llength $near] $failing]
}

# Every failing endpoint of each reading, with its worst path's start and
# clocks, for the grouping by path class (make gap-reading)
set handle [open $out/endpoints_$tag.tsv w]
puts $handle "reading\tcheck\tslack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock"
foreach reading $readings {
  foreach path [find_timing_paths -path_delay $min_max -corner $reading -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts $handle [format "%s\t%s\t%.1f\t%s\t%s\t%s\t%s" $reading $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [expr { $start_clock eq "" ? "-" : [get_name $start_clock] }] \
      [expr { $end_clock eq "" ? "-" : [get_name $end_clock] }]]
  }
}
close $handle

# Worst path between two named groups of registers in each reading, where
# the worst path of each endpoint hides it (XTALK_FOCUS_FROM and
# XTALK_FOCUS_TO, cell name patterns as regular expressions)
if { [info exists ::env(XTALK_FOCUS_FROM)] && $::env(XTALK_FOCUS_FROM) ne "" && $scope ne "tile" } {
  set from [get_cells -regexp $::env(XTALK_FOCUS_FROM)]
  set to [get_cells -regexp $::env(XTALK_FOCUS_TO)]
  if { ![llength $from] || ![llength $to] } {
    error "no registers match the focus patterns"
  }
  set handle [open $out/focus_$tag.rpt w]
  foreach reading { nominal split } {
    set paths [find_timing_paths -from $from -to $to -path_delay $min_max -corner $reading -group_path_count 1]
    if { ![llength $paths] } {
      error "no path between the focus registers in $reading"
    }
    set path [lindex $paths 0]
    puts [format "focus %s %s %s %s %s worst %.1f ps from %s to %s" $scope $mode $corner $check $reading \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    with_output_to_variable text { report_checks -from $from -to $to -path_delay $min_max -corner $reading \
      -fields {capacitance slew fanout net} -digits 1 }
    puts $handle "reading $reading"
    puts $handle $text
  }
  close $handle
}

report_checks -path_delay $min_max -corner bound -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {capacitance slew fanout net} -digits 1 > $out/paths_$tag.rpt
report_checks -path_delay $min_max -corner split -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {capacitance slew fanout net} -digits 1 > $out/paths_${tag}_split.rpt

# The factor must move the nets that couple most
# Each listed net's capacitance must change, and the worst path through at
# least one of them must change its slack, or the bound reads nothing.
# XTALK_NETS lists files of net names, each followed by a colon and an
# instance path where its nets lie inside a tile.
set listed 0
set unmoved 0
set moved_paths 0
foreach entry $::env(XTALK_NETS) {
  lassign [split $entry :] nets_file prefix
  if { ![file exists $nets_file] } {
    error "no list of coupled nets $nets_file"
  }
  set handle [open $nets_file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set name [expr { $prefix eq "" ? $line : "$prefix/$line" }]
    set net [get_nets -quiet $name]
    if { $net eq "" } {
      puts "FAIL $tag: no net $name"
      incr failures
      continue
    }
    incr listed
    set capacitance {}
    foreach reading { nominal bound } {
      with_output_to_variable text { report_net -corner $reading -digits 4 $net }
      if { ![regexp {Wire capacitance:\s+([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> value] } {
        error "no wire capacitance for $name"
      }
      dict set capacitance $reading $value
    }
    if { abs([dict get $capacitance bound] - [dict get $capacitance nominal]) <= 1e-4 } {
      incr unmoved
    }
    set slacks {}
    foreach reading { nominal bound } {
      set paths [find_timing_paths -through $net -path_delay $min_max -corner $reading -group_path_count 1]
      if { [llength $paths] } {
        dict set slacks $reading [get_property [lindex $paths 0] slack]
      }
    }
    set shift "unconstrained"
    if { [dict size $slacks] == 2 && [string is double -strict [dict get $slacks nominal]]
         && [string is double -strict [dict get $slacks bound]] } {
      set delta [expr { [dict get $slacks bound] - [dict get $slacks nominal] }]
      set shift [format "%+.1f ps" $delta]
      if { abs($delta) >= 0.05 } {
        incr moved_paths
      }
    }
    puts [format "net %s %s: wire capacitance %s to %s fF, worst path %s" $tag $name \
      [dict get $capacitance nominal] [dict get $capacitance bound] $shift]
  }
}
if { !$listed || $unmoved } {
  puts "FAIL $tag: factor $factor left $unmoved of $listed listed nets unchanged"
  incr failures
}
if { !$moved_paths } {
  puts "FAIL $tag: factor $factor moved the slack of no path through the listed nets"
  incr failures
}

# Bound
if { [dict exists $worst bound] && [dict get $worst bound] < 0.0 } {
  puts "BROKEN $tag $check at factor $factor"
}
if { $failures } {
  puts "$failures of the crosstalk checks could not run in $tag"
  exit 1
}
puts "done $tag"
