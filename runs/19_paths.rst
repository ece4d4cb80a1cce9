Release 2.0: worst paths
========================

The worst setup path at SS and the worst hold path at FF of each level,
from the sign-off reports of the release run (run 19,
``build/signoff/NAME/timing/func/CORNER``), and of the flat analysis from
the release run's ``make check-flat-timing`` (``build/checks/flat``).
Clock-tree lines are cut. Times are in ns in sign-off's reports and in ps
in the flat ones. Every path is in the functional mode.

Tile, setup at SS: +40.4 ps
---------------------------

::

    Startpoint: reg_addr[2] (input port clocked by clk)
    Endpoint: u_regs.timeout[4]$_SDFFE_PP0P_
                                  0.2115 ^ carry_q[37]$_DFFE_PP_/CLK          (mean arrival)
                        0.5500    0.7615 v input external delay
                        0.0226    0.7856 v input3514/Y (BUFx3_ASAP7_75t_SL)
                        ...       0.9166 v _32291_/Y (AND2x2_ASAP7_75t_SL)     (address decode)
                        0.0560    0.9725 v _32298_/Y (AO32x1_ASAP7_75t_R)
                        0.0414    1.0140 v hold6413/Y (BUFx4_ASAP7_75t_R)
                        0.0407    1.0547 v hold6414/Y (BUFx4_ASAP7_75t_R)
                        0.0299    1.0846 v hold6773/Y (BUFx2_ASAP7_75t_R)
                                  1.0846   data arrival time
                                  1.1790 ^ u_regs.timeout[4]$_SDFFE_PP0P_/CLK
                       -0.0350    1.1440   clock uncertainty
                       -0.0189    1.1251   library setup time
                                  0.0404   slack (MET)

Limited by the 550 ps input budget of the register port and by three hold
buffers (112 ps) that pad hold at FF, where the budget's minimum delay is
0 ps from the mean arrival and the capturing flop is clocked late.

Tile, hold at FF: +9.7 ps
-------------------------

::

    Startpoint: u_table.act_q[56]$_DFFE_PP_
    Endpoint: u_table.contact_q[51]$_DFFE_PP_
                                  0.1424   data arrival time        (QN to the SI pin of the next chain flop)
                                  0.1311 ^ u_table.contact_q[51]$_DFFE_PP_/CLK
                        0.0080    0.1391   clock uncertainty
                       -0.0141    0.1250   clock reconvergence pessimism
                        0.0077    0.1327   library hold time
                                  0.0097   slack (MET)

A scan-chain hop between two root-table flops on the gated table clock.
Hold repair stops at its 10 ps margin.

Top, setup at SS: +68.3 ps
--------------------------

::

    Startpoint: core_in_reset$_DFF_P_ (clk)
    Endpoint: u_axi_regs.s_axi_rdata[10]$_SDFFE_PP0P_ (axi_clk)
                        1.0000    1.0000   clock clk (rise edge)
                                  1.4131 ^ core_in_reset$_DFF_P_/CLK
                                  1.4996 v core_in_reset$_DFF_P_/QN
                        ...       1.6368 v hold2664/Y             (four hold buffers, 137 ps)
                        ...       2.1244 ^ _07627_/Y              (read multiplexer)
                        ...       2.2588 ^ hold5481/Y             (four hold buffers, 134 ps)
                                  2.2588   data arrival time
                        2.0000    2.0000   clock axi_clk (rise edge)
                        ...                axi_clk_delay_0 to _8  (the top's axi_clk balance delay)
                                  0.0683   slack (MET)

A status bit crossing from ``clk`` into the AXI read data, launched on the
odd ``clk`` edge, so it has one ``clk`` period. Limited by the hold buffers
that the same-edge hold relation between the two clocks asks for at FF.

Top, hold at FF: +18.9 ps
-------------------------

::

    Startpoint: s_axi_wdata[22] (input port clocked by axi_clk)
    Endpoint: u_axi_regs.wdata[22]$_SDFFE_PP0P_
                                  0.2681 v s_axi_wdata[22] (in)   (0 ps minimum delay from the mean arrival)
                        0.0147    0.2828 v input2066/Y (BUFx2_ASAP7_75t_R)
                        0.0149    0.2977 v _08783_/Y (AO32x1_ASAP7_75t_R)
                        ...       0.3325 v hold2906/Y             (three hold buffers)
                                  0.3326   data arrival time
                                  0.0189   slack (MET)

An AXI input with a 0 ps minimum input delay against the mean ``axi_clk``
arrival. Hold repair stops at its margin.

Flat, setup at SS: +55.8 ps
---------------------------

::

    Startpoint: core_in_reset$_DFF_P_ (clk)
    Endpoint: u_axi_regs.s_axi_rdata[10]$_SDFFE_PP0P_ (axi_clk)
    1000.0 1000.0   clock clk (rise edge)
     402.1 1402.1   clock network delay (propagated)
      87.7 1489.8 v core_in_reset$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       ...          hold5373, hold5242, hold2663, hold2664 (138 ps)
       ...          read multiplexer, 10 gates
      15.0 2129.4 ^ _07627_/Y (OAI21x1_ASAP7_75t_R)
       ...          hold2637, hold2638, hold5274, hold5481 (136 ps)
           2264.9   data arrival time
    2000.0 2000.0   clock axi_clk (rise edge)
     388.4 2388.4   clock network delay (propagated)
     -35.0 2353.4   clock uncertainty
     -32.7 2320.7   library setup time
             55.8   slack (MET)

The top's own worst path, the reset flag's read through the AXI register
port into ``axi_clk``. It has 12.5 ps less slack here than in the top's own
run (+68.3 ps); the cause of the difference was not traced. The next worst
flat path lies inside a tile: ``u_tile_6/g_lane[0].u_lane.read_q[85]`` into
``u_tile_6/g_lane[3].u_lane.own_q[93]`` at +56.0 ps.

Flat, hold at FF: +9.7 ps
-------------------------

::

    Startpoint: u_tile_3/u_table.act_q[56]$_DFFE_PP_
    Endpoint: u_tile_3/u_table.contact_q[51]$_DFFE_PP_
     246.0  246.0   clock network delay (propagated)
      31.7  277.8 v u_tile_3/u_table.act_q[56]$_DFFE_PP_/QN
       0.2  277.9 v u_tile_3/u_table.contact_q[51]$_DFFE_PP_/SI
     283.9  283.9   clock network delay (propagated)
       8.0  291.9   clock uncertainty
     -31.3  260.5   clock reconvergence pessimism
       7.7  268.3   library hold time
              9.7   slack (MET)

The tile's own worst hold path, in ``u_tile_3``, with the same slack as in
the tile's run.
