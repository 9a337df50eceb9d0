# Placed timing in scan shift

source [file dirname [info script]]/setup.tcl

read_db $layout_dir/3_place.odb
read_constraints $::env(SHIFT_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
tee -file $layout_dir/3_place.shift.setup.txt {check_setup -verbose}

set mode shift
source [file dirname [info script]]/report.tcl
