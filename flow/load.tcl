# Technology and slow-corner libraries

set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
set macros {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

foreach vt {LVT RVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}
