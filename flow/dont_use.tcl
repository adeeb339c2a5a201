# Cells that placement, the tree and repair may not use

# DFFHQx4 has no scan twin, the x1p and xp cells are on the platform's own
# list, and flops stay LVT, as synthesis left them, unless repair needs SLVT.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7_75t_R DFF*_ASAP7_75t_R}
