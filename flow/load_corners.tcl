# Technology, with slow and fast libraries for the stages behind the tree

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

# The macros have one typical view, which serves both corners under the
# doubled derate of the constraints.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      read_liberty -corner $corner $nldm/asap7sc7p5t_[format $group $vt $tag].lib.gz
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $nldm/$macro.lib
  }
}
