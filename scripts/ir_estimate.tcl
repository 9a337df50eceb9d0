# Static IR drop of the placed grid at the supply points, with a default activity.
# This is an estimate for the floorplan; sign-off's figure uses the workload's activity.

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/setup.tcl
read_db $layout_dir/3_place.odb
read_constraints $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Every input toggles once in ten cycles, and each SRAM counts at 2 mW.
set ir_activity 0.1
set macro_power 0.002
set_power_activity -input -activity $ir_activity
set_power_activity -input_port [get_ports {clk ring_clk}] -activity 2.0
foreach inst [get_cells -hierarchical * -filter "ref_name == $macro_master"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $macro_power
}
tee -file $layout_dir/ir_estimate.rpt {report_power}

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  tee -file $layout_dir/ir_estimate.rpt -append \
    [list analyze_power_grid -net $net -vsrc $layout_dir/supply_points.$net.csv]
}
