set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Vt flavours: name in the files, cell suffix
set vt_tags {RVT R LVT L SLVT SL}

proc cell_lef {vt} {
  global lef_dir vt_tags
  return $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

proc vt_libs {corner vt} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

proc seq_lib {corner vt} {
  global lib_dir
  return $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# setup is timed at SS
set slow_corner SS

# hold is timed at SS and FF
set fast_corner FF

# the kit's fractional drive cells are barred to ease congestion, as in the platform
# DFFHQx4 has no scan twin, so flops map to DFFHQNx1 and are swapped to SDFHx1
# scan flops and clock gates enter only by the scan swap and the clock_gate map
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# After the scan swap, the resizer may size a scan flop up to SDFHx2-x4, which have the same
# pins as SDFHx1, so that a register with many loads gets a stronger output. Synthesis keeps
# to the list above.
set physical_dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tap_master TAPCELL_ASAP7_75t_R
set scan_master SDFHx1_ASAP7_75t_R
set port_buffer_cell BUFx4f_ASAP7_75t_R

# useful skew after the clock tree, off unless a level asks for it
set useful_skew_rounds 0

# hold repair in rounds ahead of the resizer's, off unless a level asks for it
set hold_rounds 0
set hold_buffer BUFx2_ASAP7_75t_R
set hold_setup_reserve 40
