# Cells that placement, the tree and repair may not use

# DFFHQx4 has no scan twin, the x1p and xp cells are on the platform's own
# list, and flops stay LVT, as synthesis left them, unless repair needs SLVT.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7_75t_R DFF*_ASAP7_75t_R}

# Wide AND-OR cells that stand in for narrower ones with two inputs joined,
# which synthesis keeps out too, since timers disagree on joined inputs.
set_dont_use {AO32x1_* AO331x* AO332x* OA331x* OA332x* AO33x2_* OA33x2_*}

# Hold repair may take the delay cells HB1xp67 to HB4xp67, which the list of
# xp cells above bars. One gives the delay of two or three BUFx2 in less
# area, so a chain needs fewer cells. Setup repair and the tree never see them.
proc repair_hold {margin} {
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin $margin
  set_dont_use {HB*xp67_ASAP7_75t_*}
}
