# Spacing rules on coupled nets and clock leaves, before global routing

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] coupling_util.tcl]

set block [ord::get_db_block]

# Signal nets
# By name (COUPLING_NDR_NETS), by a port or an instance pin
# (COUPLING_NDR_PINS, instance/pin) with the link's repeaters away from it,
# and by length (COUPLING_NDR_MIN_LENGTH, um)
set signal_nets {}
set net_patterns [coupling_env COUPLING_NDR_NETS {}]
if { [llength $net_patterns] } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [coupling_match [$net getName] $net_patterns] } {
      lappend signal_nets $net
    }
  }
}
set pin_patterns [coupling_env COUPLING_NDR_PINS {}]
if { [llength $pin_patterns] } {
  foreach bterm [$block getBTerms] {
    if { [$bterm getNet] ne "NULL" && [coupling_match [$bterm getName] $pin_patterns] } {
      lappend signal_nets {*}[coupling_chain [$bterm getNet] [expr { [$bterm getIoType] eq "INPUT" }]]
    }
  }
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
        continue
      }
      if { [coupling_match "$inst_name/[[$iterm getMTerm] getName]" $pin_patterns] } {
        lappend signal_nets {*}[coupling_chain [$iterm getNet] [$iterm isOutputSignal]]
      }
    }
  }
}

# Long nets, by the half perimeter of their pins' box
set min_length [coupling_env COUPLING_NDR_MIN_LENGTH {}]
if { $min_length ne "" } {
  set min_length [to_dbu $min_length]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set length [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $length >= $min_length } {
      lappend signal_nets $net
    }
  }
}
set signal_nets [lsort -unique $signal_nets]

if { [llength $signal_nets] } {
  set width {}
  if { [coupling_env COUPLING_NDR_WIDTH {}] ne "" } {
    set width [list -width $::env(COUPLING_NDR_WIDTH)]
  }
  create_ndr -name coupling_spacing -spacing $::env(COUPLING_NDR_SPACING) {*}$width
  set assigned 0
  foreach net $signal_nets {
    if { [$net getNonDefaultRule] ne "NULL" } {
      continue
    }
    assign_ndr -ndr coupling_spacing -net [$net getName]
    incr assigned
  }
  utl::info FLW 1021 "coupling_spacing ($::env(COUPLING_NDR_SPACING)) on $assigned signal nets"
} elseif { [llength $net_patterns] || [llength $pin_patterns] || $min_length ne "" } {
  utl::error FLW 1022 "no signal net matches COUPLING_NDR_NETS, COUPLING_NDR_PINS or COUPLING_NDR_MIN_LENGTH"
}

# Clock leaves
# The nets that clock COUPLING_CLOCK_SINKS, up to COUPLING_CLOCK_LEVELS
# nets of the tree with the leaf
set sink_patterns [coupling_env COUPLING_CLOCK_SINKS {}]
if { [llength $sink_patterns] } {
  set levels [coupling_env COUPLING_CLOCK_LEVELS 1]
  set clock_nets {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] || ![coupling_match [$inst getName] $sink_patterns] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal] } {
        continue
      }
      for { set level 0 } { $level < $levels && $net ne "NULL" } { incr level } {
        lappend clock_nets $net
        set driver [coupling_driver $net]
        if { $driver eq "NULL" || ![coupling_is_repeater $driver] } {
          break
        }
        foreach other [$driver getITerms] {
          if { [$other isInputSignal] } {
            set net [$other getNet]
          }
        }
      }
    }
  }
  set clock_nets [lsort -unique $clock_nets]
  if { ![llength $clock_nets] } {
    utl::error FLW 1023 "no clock net reaches COUPLING_CLOCK_SINKS"
  }
  create_ndr -name coupling_clock_spacing -spacing $::env(COUPLING_CLOCK_NDR_SPACING)
  foreach net $clock_nets {
    assign_ndr -ndr coupling_clock_spacing -net [$net getName]
  }
  utl::info FLW 1024 "coupling_clock_spacing ($::env(COUPLING_CLOCK_NDR_SPACING)) on [llength $clock_nets] clock nets"
}
