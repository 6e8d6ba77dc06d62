# Scan flip-flops in place of plain ones, after the floorplan

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $enable_port eq "NULL" } {
  utl::error FLW 920 "no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# swapMaster needs equal pin lists, so each flip-flop is made anew under
# its own name, in its place, with its nets. SI stays open until the
# chains are stitched after global placement.
proc replace_flop { inst scan_master enable_net } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for { pin net } $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
}

# DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. Other
# flip-flops, the reset synchronizers, stay out of scan.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $scan_master eq "NULL" } {
      utl::error FLW 921 "no scan flip-flop for $master_name"
    }
    replace_flop $inst $scan_master $enable_net
    incr swapped
  } elseif { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
             && ![regexp {^(SDFH|ICG)} $master_name] } {
    lappend kept "[$inst getName] ($master_name)"
  }
}

utl::info FLW 923 "swapped $swapped flip-flops to scan flip-flops"
foreach entry $kept {
  utl::info FLW 924 "not scanned: $entry"
}
