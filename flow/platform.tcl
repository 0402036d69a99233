# ASAP7 views shared by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# LVT is the mapping flavour, SLVT is kept for the resizer
set vt_flavours {L SL}
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Macros have a typical view only
set macro_masters {fakeram7_128x64 fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

proc cell_libs {flavour corner} {
  set dir $::platform/lib/NLDM
  set vt [dict get {L LVT SL SLVT R RVT} $flavour]
  return [list \
    $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Fractional drives congest pins; DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# The hand-off netlist with one corner's libraries, for the stand-alone
# timer's view checks
proc read_corner_netlist {corner verilog} {
  suppress_msg 1212
  foreach flavour $::vt_flavours {
    foreach lib [cell_libs $flavour $corner] {
      read_liberty $lib
    }
  }
  foreach lib $::macro_libs {
    read_liberty $lib
  }
  read_verilog $verilog
  link_design hjp
}

proc read_slow_netlist {verilog} {
  read_corner_netlist SS $verilog
}
