# ASAP7 kit settings

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# Technology and cell views
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L

# Keep the small xp cells out as the kit does, and the flop without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Liberty of the standard cells for a corner (SS, TT or FF) and Vt flavours (L, SL)
proc kit_cell_libs {corner flavours} {
  global kit_dir
  set files {}
  foreach vt $flavours {
    set lib $kit_dir/lib/NLDM/asap7sc7p5t
    lappend files ${lib}_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files ${lib}_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files ${lib}_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files ${lib}_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files ${lib}_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

proc kit_cell_lefs {flavours} {
  global kit_dir
  set files {}
  foreach vt $flavours {
    lappend files $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# Macro views; the fakerams have a typical Liberty only
proc kit_macro_libs {names} {
  global kit_dir
  lmap name $names { string cat $kit_dir/lib/NLDM/$name.lib }
}

proc kit_macro_lefs {names} {
  global kit_dir
  lmap name $names { string cat $kit_dir/lef/$name.lef }
}

# Routing tracks, as the kit lays them
proc kit_tracks {} {
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# Wire parasitics for placement estimates
proc kit_rc {} {
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

  # Give M8 and M9 the extraction rules' resistance, which the kit leaves out
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03

  foreach via {V1 V2 V3} { set_layer_rc -via $via -resistance 1.72E-02 }
  foreach via {V4 V5} { set_layer_rc -via $via -resistance 1.18E-02 }
  foreach via {V6 V7} { set_layer_rc -via $via -resistance 8.20E-03 }
  set_layer_rc -via V8 -resistance 6.30E-03

  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01

  # Estimate clock wires on M5 rather than the kit's 51 ohm/um
  set_wire_rc -clock -layer M5
}
