# ============================================================
# scan.tcl : scan flip-flop swap and chains stitched by location
# ============================================================

# The kit has no scan command that works here, so the flip-flops are
# replaced and stitched in the database. A master swap refuses SDFH,
# whose pins differ, so each flip-flop is made anew under its own
# name. SDFH has only a QN output, so every chain inverts at each
# stage.

proc swap_scan_flops {scan_enable} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
      error "no scan twin for $master"
    }
    set name [$inst getName]
    $inst rename "${name}_plain"
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && $net ne ""} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "Scan: $swapped flip-flops swapped to SDFH, enable $scan_enable"
  return $swapped
}

# The first stage of a synchronizer never ends a chain, because its
# path to the scan output would start at an asynchronous capture.
set scan_sync_first_stage {*.stage1*}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one stripe of flip-flops as a serpentine of an even number of
# bands, so the chain starts and ends on the stripe's west side, where
# the scan ports are.
proc serpentine {flops band_height} {
  set y_values [lmap flop $flops {lindex [inst_center $flop] 1}]
  set y_low  [tcl::mathfunc::min {*}$y_values]
  set y_high [tcl::mathfunc::max {*}$y_values]
  set bands  [expr {max(2, 2 * int(round(($y_high - $y_low) / (2.0 * $band_height))))}]
  set step   [expr {max(1.0, double($y_high - $y_low + 1) / $bands)}]
  for {set band 0} {$band < $bands} {incr band} {
    set members($band) {}
  }
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set band [expr {min($bands - 1, int(($y - $y_low) / $step))}]
    lappend members($band) [list $x $flop]
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer -index 0 $direction $members($band)] {
      lappend order [lindex $entry 1]
    }
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. Its old driver is taken off the
# port, and cells left driving nothing are removed.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net eq "NULL" || $old_net eq ""} {
    return
  }
  set drivers {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength [$old_net getITerms]] == [llength $drivers] && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
    foreach driver $drivers {
      remove_unloaded $driver
    }
  }
}

proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms == 1} {
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne "" && [$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        odb::dbNet_destroy $net
        remove_unloaded $driver
      }
    } elseif {$terms == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# With banks behind clock gates, a chain takes each bank's flip-flops
# one after another, in the serpentine's order, and the banks in the
# order in which the serpentine first meets them. A shift path then
# stays inside one gate's branch, where skew is small, and crosses
# between branches only once a bank.
proc group_by_bank {order} {
  set banks {}
  foreach flop $order {
    set key [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $banks $key]} {
      dict set banks $key {}
    }
    dict lappend banks $key $flop
  }
  set grouped {}
  dict for {key members} $banks {
    lappend grouped {*}$members
  }
  return $grouped
}

# Split the flip-flops of one clock into stripes from south to north,
# one chain each in the order of the given ports, and stitch each
# stripe as a serpentine.
proc stitch_scan_chains {clock scan_ins scan_outs {band_height 5.0}} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set flops  [scan_flops $clock]
  set chains [llength $scan_ins]
  set flops  [lsort -command {apply {{a b} {
    expr {[lindex [inst_center $a] 1] - [lindex [inst_center $b] 1]}
  }}} $flops]
  set count  [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first  [expr {$chain * $count / $chains}]
    set last   [expr {($chain + 1) * $count / $chains - 1}]
    set order  [serpentine [lrange $flops $first $last] [expr {$band_height * $dbu}]]
    if {[info exists ::env(BANK_GATES)]} {
      set order [group_by_bank $order]
    }

    set tail [lindex $order end]
    if {[string match $::scan_sync_first_stage [$tail getName]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $order $index]
        if {![string match $::scan_sync_first_stage [$candidate getName]]} {
          set order [lreplace $order $index $index]
          lappend order $candidate
          break
        }
      }
    }

    set net [port_net [lindex $scan_ins $chain]]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }
    drive_port [lindex $scan_outs $chain] $net
    puts "Scan: chain $chain of clock $clock, [llength $order] flip-flops, [lindex $scan_ins $chain] to [lindex $scan_outs $chain]"
  }
}
