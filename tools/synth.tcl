# ============================================================
# synth.tcl : gatesyn script for the slice or the top
# ============================================================

set top        $::env(SYNTH_TOP)
set file_list  $::env(SYNTH_FILES)
set sdc        $::env(SYNTH_SDC)
set out        $::env(SYNTH_OUT)
set blackboxes $::env(SYNTH_BLACKBOXES)
set macros     $::env(SYNTH_MACROS)
set threads    $::env(SYNTH_THREADS)
set sdc_dir    $::env(SYNTH_SDC_DIR)

set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

# LVT first: it sets the units, and it is the only flavour allowed for
# flip-flops and clock gates. SLVT follows for late logic. RVT is left out,
# as it would save only leakage, which no target asks for, and layout reads
# the same two flavours.
foreach flavour {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] end]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Port budgets count from the registers' mean clock arrival, so the depth of
# the clock tree must not shift them; a tree of no depth leaves them as given.
set_layout_estimate -figures {latency 0}

# Barred cells
# DFFHQx4 has no scan twin, and scan flip-flops are swapped in after the
# floorplan. The weakest sizes are barred as in the layout flow.
set barred {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQ*_ASAP7*
  DFFASRHQNx1_ASAP7*
  DHLx*_ASAP7*
  DLLx*_ASAP7*
  SDF*_ASAP7*
  DFFHQN*_ASAP7_75t_SL
  ICG*_ASAP7_75t_SL
}
set_dont_use $barred

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

# Registers keep their names and their polarity, so that every register of
# the RTL pairs with one flip-flop in the equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set list_channel [open $file_list]
set files [split [string trim [read $list_channel]] "\n"]
close $list_channel

set boxes {}
foreach module $blackboxes {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$files

read_sdc -read_dir $sdc_dir $sdc

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/synth.v

report_results                > $out/synth_results.txt
report_cell_usage             > $out/synth_cells.txt
report_design_area            > $out/synth_area.txt
report_checks -path_count 10  > $out/synth_paths.txt
report_estimate               > $out/synth_estimate.txt
