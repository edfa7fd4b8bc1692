# ASAP7 views and cells used by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# Liberty files of the standard cells for one corner (SS, TT, FF) and threshold flavours (L, R, SL)
proc cell_liberty {corner flavours} {
  global liberty_dir
  set files {}
  foreach flavour $flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $liberty_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib.gz
    }
    lappend files $liberty_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  return $files
}

proc cell_lefs {flavours} {
  global platform_dir
  set files {}
  foreach flavour $flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lef $platform_dir/lef/fakeregfile_128x64.lef
set macro_liberty $liberty_dir/fakeregfile_128x64.lib

# The x1p and xp cells are barred as the platform does, to ease congestion. Flops without a
# scan twin, latches, low-edge scan flops and the DC clock gates are barred as well.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC* SDFL*}
