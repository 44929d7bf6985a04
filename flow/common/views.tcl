# Abstract and timing view of a hardened level, one corner a session
source flow/common/setup.tcl
source flow/$level/setup.tcl

read_db $results/3_place.odb
file mkdir $results/views

# Read the functional constraints without their drivers, because the timing
# model would count the driver's delay into every arc that starts at a port
set source [open constraints/$level.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set views_sdc $results/views/$level.views.sdc
set copy [open $views_sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $views_sdc

source $platform/setRC.tcl
estimate_parasitics -placement

# Write the timing model of this corner, and the abstract once
write_timing_model -library_name ${level}_$corner $results/views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}
