# One group: two inverters, a buffer, NAND2, NOR2, AND-OR, OR-AND, XOR, the 2:1 select (AO22 with an
# inverter, as the kit has no mux) and two scan flops, all RVT, in two rows. The tie-low holds every
# input, and the tie-high is left free for an ECO that needs a constant one.
set spare_prefix   spare_
set spare_tie_role tielo
set spare_cells {
    flop_0 SDFHx1_ASAP7_75t_R   0
    tielo  TIELOx1_ASAP7_75t_R  0
    inv_0  INVx1_ASAP7_75t_R    0
    inv_1  INVx1_ASAP7_75t_R    0
    buf    BUFx2_ASAP7_75t_R    0
    nand2  NAND2x1_ASAP7_75t_R  0
    nor2   NOR2x1_ASAP7_75t_R   0
    ao32   AO32x1_ASAP7_75t_R   0
    flop_1 SDFHx1_ASAP7_75t_R   1
    oa332  OA332x1_ASAP7_75t_R  1
    xor2   XOR2x2_ASAP7_75t_R   1
    ao22   AO22x1_ASAP7_75t_R   1
    tiehi  TIEHIx1_ASAP7_75t_R  1
}
set spare_flop_masters    {SDF* DFF*}
