# Synthesis of cepheus_rce at the slow corner, run by tools.mk

set out $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# libraries
# The standard cells come first because their picosecond unit must set the time unit of the run.
# The SRAM's typical view, in nanoseconds, comes last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour $env(SYNTH_FLAVOURS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

# The LEF views give the wire estimate the kit's layers. A floorplan from an earlier layout, where given,
# places the macros and pins, so that paths along the strip get their long wires.
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
if {$env(SYNTH_FLOORPLAN) ne ""} {
    read_def $env(SYNTH_FLOORPLAN)
}

# barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, so placement could not swap them for scan flip-flops.
# Scan flip-flops enter only by the swap after the floorplan, and synthesis adds no clock gates of its own.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# registers and hierarchy
# Registers keep the RTL's names and polarity, so that the equivalence check and the sign-off RTL
# comparison pair them by name. Modules are kept, with logic optimized across their borders, so that
# every cell carries the name of its unit.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

read_rtl -top cepheus_rce {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Kept so that a gate whose enable turns out constant is not dissolved into its clock.
set gates [get_cells -hierarchical u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_worst_slack -max > $out/worst_slack.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 4 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types -violators > $out/design_rules.txt
write_register_record -flat $out/registers.tsv

write_netlist -flat -paths $out/cepheus_rce.v
