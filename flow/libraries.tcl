# ============================================================
# libraries.tcl : ASAP7 layout views and one corner's timing views
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ------------------------------------------------------------
# Layout views
# ------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}

# ------------------------------------------------------------
# Timing views
# ------------------------------------------------------------

# The slow corner (SS, 0.63 V, 100 C), unless the stage names another
# before it sources this file. The cell libraries come first, because
# the first one read sets the time unit of the SDC (ps).
if {![info exists timing_corner]} {
  set timing_corner SS
}
foreach flavor {LVT SLVT} {
  foreach {group suffix} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${timing_corner}_nldm_$suffix
  }
}

# The register files ship a typical view only, so every figure that
# rests on their timing is an estimate.
foreach memory {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$memory.lib
}

# ------------------------------------------------------------
# Cells kept out of repairs
# ------------------------------------------------------------

# As in synthesis: the weakest sizes crowd M1 and M2, DFFHQx4 has no
# scan twin, flip-flops and clock gates stay LVT, and no latch or
# asynchronous flip-flop is added.
set_dont_use {
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
  DFFHQN*_ASAP7_75t_SL
  SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_*
}

source $platform/setRC.tcl
