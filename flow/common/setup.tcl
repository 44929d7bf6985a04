# Common setup

# Pin the thread count so that runs repeat exactly
set_thread_count 8

set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM
file mkdir $results/reports

# Read one corner, every threshold flavour: the slow one unless the stage names another
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $libraries/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*] 0]
  }
}

# Read the macros' typical views
set macro_masters {fakeregfile_64x64 fakeram_256x128 fakeram_256x64 fakeram7_128x64}
foreach macro $macro_masters {
  read_liberty $libraries/$macro.lib
}

# Bar cells without a scan twin, gates, scan cells for repair, and the crowding sizes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Free the SLVT delay cells for hold repair
unset_dont_use [get_lib_cells HB*_ASAP7_75t_SL]

# Repair hold with SLVT delay cells and buffers only. Their delay grows 1.6 to
# 1.8 times from FF to SS, close to the LVT clock tree's 1.7, where the RVT
# cells' grows up to 2.2 times, so a pad that hold asks for at FF takes the
# least setup at SS.
proc repair_hold {args} {
  set other_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
  set_dont_use $other_buffers
  repair_timing -hold {*}$args
  unset_dont_use $other_buffers
}

# Name the scan twin of a flop master, as SDFHx2 for DFFHQNx2
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
    return "SDF${edge}${size}_${flavour}"
  }
  return ""
}
