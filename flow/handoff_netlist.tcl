# Final netlist with the supply pins of every cell

source [file dirname [info script]]/handoff_setup.tcl

require_files [list $final_odb]
read_db $final_odb
write_verilog -include_pwr_gnd $handoff_dir/cepheus_rce.supplies.v
puts "wrote $handoff_dir/cepheus_rce.supplies.v"
