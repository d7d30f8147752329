source flow/lib/open.tcl
source flow/lib/names.tcl
source flow/lib/reports.tcl
source flow/lib/pdn.tcl

read_libraries $slow_corner
read_db $build_dir/5_2_eco.odb
rename_nets_like_instances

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

# net names apart from instance names
# Verilog readers such as Yosys keep cells and wires in one namespace, and the top's clock
# buffers drive nets of their own names, so such a net takes a suffix before the netlist is
# written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL"} {
    error "net $new_name exists already"
  }
  $net rename $new_name
  incr renamed
}
puts "finish: $renamed nets renamed apart from instances"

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
# The report times the written SPEF, read back as sign-off reads its own, and the port budgets
# are read again with it. Timed straight after extract_parasitics in this session, R29's tile
# read +29.7 ps at SS, with its clock arriving about 150 ps early, where sign-off and a session
# that read either SPEF read -90.9 ps.
read_spef $build_dir/6_final.spef
read_constraints $func_sdc
set_propagated_clock [all_clocks]
report_stage 6_final $clocks
