# ============================================================
# cts_corners.tcl : slow and fast timing scenes for late stages
# ============================================================

# From the clock tree on, setup is repaired at the slow corner and hold
# at the fast one in the same session. The shared file reads the slow
# views, the fast ones are read after them, and each scene takes its
# own set. The register files have one typical view for both.
source flow/libraries.tcl

proc corner_libraries {corner} {
  set files {}
  foreach flavor {LVT SLVT} {
    foreach {group suffix} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$suffix
    }
  }
  foreach memory {fakeregfile_64x64 fakeregfile_128x64} {
    lappend files $::lib_dir/$memory.lib
  }
  return $files
}

foreach file [corner_libraries FF] {
  if {![string match *fakeregfile* $file]} {
    read_liberty $file
  }
}

# A level that places hardened blocks names their views' stem in
# hardened_views before sourcing this file, for STEM.lef and the timing
# models STEM_slow.lib and STEM_fast.lib.
set slow_views {}
set fast_views {}
if {[info exists hardened_views]} {
  foreach stem $hardened_views {
    read_lef     $stem.lef
    read_liberty ${stem}_slow.lib
    read_liberty ${stem}_fast.lib
    lappend slow_views ${stem}_slow.lib
    lappend fast_views ${stem}_fast.lib
  }
}

define_scene slow -liberty [concat [corner_libraries SS] $slow_views]
define_scene fast -liberty [concat [corner_libraries FF] $fast_views]

# ------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------

# Arrival of the rising clock edge at a pin in one scene, midway between
# its early and late values, in ps. Empty where no clock reaches it.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock pins of the flip-flops: every edge-triggered register that is
# neither a macro nor a clock gate.
proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {[string match ICG* $master] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc runtime_report {stage start} {
  set seconds [expr {[clock seconds] - $start}]
  puts [format "Runtime of %s: %d min %02d s" $stage [expr {$seconds / 60}] [expr {$seconds % 60}]]
}

# ------------------------------------------------------------
# Timing figures
# ------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of one scene,
# in ps, for setup (max) or hold (min).
proc scene_slack {scene delay} {
  set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  set failing [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [$path slack]}]
  }
  return [list [expr {[$worst slack] * 1e12}] [expr {$total * 1e12}] [llength $failing]]
}

proc timing_summary {stage} {
  foreach scene {slow fast} {
    lassign [scene_slack $scene max] setup_worst setup_total setup_failing
    lassign [scene_slack $scene min] hold_worst hold_total hold_failing
    puts [format "Timing after %s at %s: setup WNS %.1f ps, TNS %.1f ps (%d ends); hold WNS %.1f ps, TNS %.1f ps (%d ends)" \
      $stage $scene $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
  }
}

# Clock arrival at each hardened block's clock pin, the H-tree's taps,
# with their spread, into a file and the log.
proc report_tap_arrivals {file} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm clk] ne "NULL" && [$master findMTerm clk] ne ""} {
      lappend blocks [$inst getName]
    }
  }
  set channel [open $file w]
  foreach scene {slow fast} {
    set arrivals {}
    foreach name [lsort -dictionary $blocks] {
      set arrival [clock_arrival [get_pins $name/clk] $scene]
      lappend arrivals $arrival
      puts $channel [format "%-6s %-10s %8.1f ps" $scene $name $arrival]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $channel [format "%-6s %-10s %8.1f ps" $scene spread $spread]
    puts [format "Tap arrivals at %s: %s ps, spread %.1f ps" $scene \
      [join [lmap arrival $arrivals {format %.1f $arrival}] " "] $spread]
  }
  close $channel
}
