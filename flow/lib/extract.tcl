source flow/lib/open.tcl
source flow/lib/names.tcl

# The extractor rewrites the wires' encoding in the database, after which the detailed
# router finds pins unreached on nets that it never touched, so the repair stage reads
# wires extracted in a session of their own.
set stage $::env(STAGE)
read_libraries $slow_corner
read_db $build_dir/$stage.odb
rename_nets_like_instances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
