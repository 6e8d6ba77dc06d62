# Net selection for the coupling scripts
#
# Names are matched with * and ? only, and without escapes, so that
# g_bank[1].u_merge.* means what it says.

proc coupling_match { name patterns } {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if { [string match [string map {[ \\[ ] \\]} $pattern] $name] } {
      return 1
    }
  }
  return 0
}

proc coupling_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc coupling_is_repeater { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [$master getName]] }]
}

# A point-to-point link through its repeaters, downstream or upstream
proc coupling_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend loads [list bterm $bterm]
    }
  }
  return $loads
}

proc coupling_chain { net downstream } {
  set nets {}
  while { $net ne "NULL" && [lsearch -exact $nets $net] < 0 } {
    lappend nets $net
    set next NULL
    if { $downstream } {
      set loads [coupling_loads $net]
      lassign [lindex $loads 0] kind load
      if { [llength $loads] == 1 && $kind eq "iterm" } {
        set inst [$load getInst]
        if { [coupling_is_repeater $inst] } {
          set next [[$inst getFirstOutput] getNet]
        }
      }
    } else {
      set driver [coupling_driver $net]
      if { $driver ne "NULL" && [coupling_is_repeater $driver] } {
        foreach iterm [$driver getITerms] {
          if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [coupling_loads [$iterm getNet]]] == 1 } {
            set next [$iterm getNet]
          }
        }
      }
    }
    set net $next
  }
  return $nets
}

proc coupling_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The nets of a timing path and the distance along its pins (um)
proc coupling_path_nets { path } {
  set nets {}
  set length 0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [catch { sta::sta_to_db_pin $pin } db_pin] || $db_pin eq "NULL" } {
      continue
    }
    lassign [$db_pin getAvgXY] found x y
    if { !$found } {
      set box [[$db_pin getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $previous] } {
      set length [expr { $length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) }]
    }
    set previous [list $x $y]
    set net [$db_pin getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" } {
      lappend nets $net
    }
  }
  return [list [to_um $length] [lsort -unique $nets]]
}
