# timing of the repair stage's database, on wires extracted in a session of their own
source flow/lib/open.tcl
source flow/lib/names.tcl
source flow/lib/reports.tcl
source flow/lib/extracted.tcl

read_libraries_corners [list $slow_corner $fast_corner]
read_db $build_dir/5_2_eco.odb
set_wire_parasitics
apply_dont_use
time_extracted $build_dir/5_2_eco.spef
report_eco 5_2_eco
