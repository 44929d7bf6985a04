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

# Free only the SLVT delay cells for hold repair. Their delay follows the LVT
# clock tree's from FF to SS (1.8 times against 1.7, where the RVT cells take
# 2.2), so a pad that hold asks for at FF costs the least setup at SS.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_SL]

# Name the scan twin of a flop master, as SDFHx2 for DFFHQNx2
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
    return "SDF${edge}${size}_${flavour}"
  }
  return ""
}
