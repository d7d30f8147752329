yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/lib/config.tcl
source flow/$level/setup.tcl

# cell libraries, slow corner
set liberty_args {}
foreach vt $synth_vts {
  foreach lib [vt_libs $slow_corner $vt] {
    lappend liberty_args -liberty $lib
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}
set dont_use_args {}
foreach pattern $dont_use_patterns {
  lappend dont_use_args -dont_use $pattern
}

# elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top_module --blackboxed-module clock_gate]
if {[info exists synth_keep_hierarchy] && $synth_keep_hierarchy} {
  lappend slang_args --best-effort-hierarchy
}
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top_module

# Register copies that split a fanout carry keep on their variable, which Slang puts on the
# wire only. The register cells get it too, or the merge of equal cells makes one register of
# all the copies.
setattr -set keep 1 a:keep {%ci1:+[Q]} {t:$*dff*} %i

# A black box keeps the parameters of its RTL, which the netlist readers of the later
# stages can't parse, and its views have none.
foreach module $black_boxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# clock gates
techmap -map flow/lib/clock_gate_map.v
hierarchy -top $top_module

# generic synthesis
synth -top $top_module -flatten -run :fine
synth -top $top_module -flatten -extra-map +/choices/kogge-stone.v -run fine:check -noabc
opt -purge
yosys rename -wire

# registers, from the first Vt's library
dfflibmap -liberty [seq_lib $slow_corner [lindex $synth_vts 0]] {*}$dont_use_args
opt

setundef -zero

# logic mapping for the clock period, or for the least depth without a target
# ABC's stock script buffers and sizes against a guessed load. Placement repairs with
# real wires, so the script here stops after mapping, which saves some 9,000 buffers.
set delay_args {}
if {$abc_delay_target ne ""} {
  set delay_args [list -D $abc_delay_target]
}
set abc_script $build_dir/abc.script
set channel [open $abc_script w]
puts $channel "strash; &get -n; &fraig -x; &put; scorr; dc2; dretime; strash; &get -n; &dch -f; &nf $delay_args; &put"
close $channel
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel
abc -script $abc_script {*}$delay_args {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# The blocks mapped on their own are flattened again, because placement repair found no
# buffering for nets inside a kept module.
if {[info exists synth_keep_hierarchy] && $synth_keep_hierarchy} {
  setattr -mod -unset keep_hierarchy
  flatten
  hierarchy -top $top_module
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# checks and reports
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
