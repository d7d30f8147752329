source flow/lib/open.tcl
source flow/lib/reports.tcl
source flow/lib/pdn.tcl

read_libraries $slow_corner
read_db $build_dir/5_route.odb

# filler in every gap of every row
# Each threshold voltage has its own implant layer, so each has its own fillers.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set violations [check_placement -verbose -report_file_name $report_dir/6_final.placement.txt]
if {$violations ne "" && $violations != 0} {
  error "$violations placement violations, see $report_dir/6_final.placement.txt"
}
connect_supplies
check_supplies 0

write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final.pwr.v

# extracted timing at the slow corner
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
report_stage 6_final $clocks
