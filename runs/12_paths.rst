Run 12 worst paths
==================

Run 12 is the release run of 1.0 (50071cc). Its worst setup path at SS and
its worst hold path at FF are quoted here from three analyses: the tile's
sign-off, the top's sign-off, which times the tiles by their Liberty
models, and the flat timing check, which times both levels' netlists and
parasitics together. All six are in the functional mode. In the shift
mode the hold reports name the same paths with the same slack, and every
setup slack is larger.

.. list-table::
   :header-rows: 1

   * - analysis
     - setup, SS
     - worst setup path
     - hold, FF
     - worst hold path
   * - tile sign-off
     - +60.6 ps
     - ``reg_addr[2]`` to ``u_regs.timeout[3]``
     - +11.0 ps
     - ``u_table.act_q[31]`` to ``u_table.act_q[30]``, scan
   * - top sign-off
     - +225.5 ps
     - ``u_result_collect.tile_ready[4]`` to ``u_tile_4/res_ready``
     - +19.2 ps
     - ``u_spine_west_1.out_data[26]`` to ``out_data[27]``, scan
   * - flat check
     - +69.2 ps
     - ``g_lane[2].u_lane.req_column_q[0]`` to ``u_table.queue_few`` in
       ``u_tile_1``
     - +11.0 ps
     - ``u_table.act_q[31]`` to ``u_table.act_q[30]`` in ``u_tile_0``

The tile alone is bound by its register port, not by the lanes or the root
table.
Once the top drives that port in the flat analysis, the lanes' path into
the root table leads, at nearly the slack it has in the tile's own
sign-off. Every worst hold path is a scan stitch from a flop's QN to its
neighbour's SI, with no cell between.

The excerpts keep the Delay and Time columns of each report, in its own
units (ns in the sign-off reports, ps in the flat check), and leave out the
clock tree's buffers where they add nothing.

Tile sign-off
-------------

Setup at SS, run 12, ``build/signoff/ldec_tile/timing/func/SS/setup.rpt``::

    Startpoint: reg_addr[2] (input port clocked by clk)
    Endpoint: u_regs.timeout[3]$_SDFFE_PP0P_
        0.0012    0.2119 ^ g_lane[1].u_lane.east_q[91]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        0.6000    0.8119 v input external delay
        0.0015    0.8134 v reg_addr[2] (in)
        0.0249    0.8383 v input3014/Y (BUFx3_ASAP7_75t_SL)
        0.0114    0.8498 ^ _31259_/Y (INVx2_ASAP7_75t_SL)
        0.0333    0.8830 ^ _31260_/Y (AND2x2_ASAP7_75t_R)
        0.0477    0.9307 ^ _31271_/Y (AND3x1_ASAP7_75t_L)
        0.0436    0.9743 ^ _31438_/Y (AND2x2_ASAP7_75t_SL)
        0.0156    0.9898 v _31439_/Y (INVx1_ASAP7_75t_SL)
        0.0423    1.0322 v _31440_/Y (AND2x2_ASAP7_75t_L)
        0.0570    1.0892 v _31447_/Y (AO32x1_ASAP7_75t_R)
        0.0415    1.1307 v hold5595/Y (BUFx4_ASAP7_75t_R)
        0.0407    1.1714 v hold5596/Y (BUFx4_ASAP7_75t_R)
        0.0298    1.2012 v hold6042/Y (BUFx2_ASAP7_75t_R)
        0.0000    1.2012 v u_regs.timeout[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                  1.2012   data arrival time
        0.0007    1.3164 ^ u_regs.timeout[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
       -0.0350    1.2814   clock uncertainty
       -0.0196    1.2618   library setup time
                  0.0606   slack (MET)

The port's 600 ps input delay counts from a lane register clocked at
211.9 ps, and the capture flop is clocked 37.5 ps earlier than that. The
address decode then takes 276 ps, and three hold buffers at the flop's D
pin take another 112 ps. These buffers are hold repair for the register
ports, whose minimum input delay is 0 ps (the worst hold path into this
D pin starts at ``reg_wdata[19]``, +43.6 ps in the same run's FF timing
data). Without
them the path would keep about 173 ps, so the port budget and the hold
repair at the port bind the tile. The lanes' worst path follows the two
``timeout`` endpoints in the report at +69.7 ps, into the root table's
``queue_few``.

Hold at FF, run 12, ``build/signoff/ldec_tile/timing/func/FF/hold.rpt``::

    Startpoint: u_table.act_q[31]$_DFFE_PP_
    Endpoint: u_table.act_q[30]$_DFFE_PP_
        0.0256    0.1097 ^ clkbuf_leaf_5__06210_/Y (BUFx12_ASAP7_75t_SL)
        0.0019    0.1116 ^ u_table.act_q[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        0.0316    0.1432 v u_table.act_q[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        0.0001    0.1433 v u_table.act_q[30]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                  0.1433   data arrival time
        0.0307    0.1291 ^ clkbuf_leaf_4__06210_/Y (BUFx12_ASAP7_75t_SL)
        0.0024    0.1315 ^ u_table.act_q[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        0.0080    0.1395   clock uncertainty
       -0.0144    0.1251   clock reconvergence pessimism
        0.0072    0.1323   library hold time
                  0.0110   slack (MET)

The data path is the launching flop's clock-to-output alone (31.6 ps). The
two flops hang on different leaf buffers of the root table's gated tree, and
the capture clock arrives 19.9 ps later, of which pessimism removal gives
back 14.4 ps. At +11.0 ps the path is just above the tile's 10 ps hold
repair margin, so repair added no buffer to it.

Top sign-off
------------

Setup at SS, run 12, ``build/signoff/ldec_top/timing/func/SS/setup.rpt``::

    Startpoint: u_result_collect.tile_ready[4]$_SDFF_PP0_
    Endpoint: u_tile_4 (rising edge-triggered flip-flop clocked by clk)
        0.0018    0.4139 ^ u_result_collect.tile_ready[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
        0.1077    0.5215 v u_result_collect.tile_ready[4]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
        0.0159    0.5374 ^ _07044_/Y (INVx2_ASAP7_75t_L)
        0.0263    0.5638 ^ rebuffer1046/Y (BUFx6f_ASAP7_75t_L)
        0.0350    0.5988 ^ load_slew2229/Y (BUFx6f_ASAP7_75t_L)
        0.0678    0.6666 ^ load_slew2230/Y (BUFx2_ASAP7_75t_R)
        0.0670    0.7336 ^ load_slew5040/Y (BUFx5_ASAP7_75t_R)
        0.0049    0.7385 ^ u_tile_4/res_ready (ldec_tile)
                  0.7385   data arrival time
        0.0013    1.3427 ^ u_tile_4/clk (ldec_tile)
       -0.0350    1.3077   clock uncertainty
        0.0149    1.3226   clock reconvergence pessimism
       -0.3585    0.9640   library setup time
                  0.2255   slack (MET)

The capture side is the tile model's setup arc at ``res_ready`` (358.5 ps),
which holds the tile's own logic behind that pin, taken from its clock pin.
The launching flop is clocked at 413.9 ps against 200.7 ps at the tile pin,
because the top's flops are balanced with the tiles' registers and not with
the tile pins. An inverter and four buffers carry the signal to tile 4, at
the west end of the north row, in 217 ps. The top is therefore bound by
``res_ready``'s port budget, with its own logic close behind
(``u_rx_capture.rx_word[14]`` into ``u_lane_deskew.pending`` at
+235.2 ps).

Hold at FF, run 12, ``build/signoff/ldec_top/timing/func/FF/hold.rpt``::

    Startpoint: u_spine_west_1.out_data[26]$_DFF_P_
    Endpoint: u_spine_west_1.out_data[27]$_DFF_P_
        0.0150    0.2380 ^ clkbuf_0__02326_/Y (BUFx16f_ASAP7_75t_SL)
        0.0010    0.2390 ^ u_spine_west_1.out_data[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.0369    0.2759 v u_spine_west_1.out_data[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        0.0001    0.2760 v u_spine_west_1.out_data[27]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                  0.2760   data arrival time
        0.0179    0.2716 ^ clkbuf_0__02326_/Y (BUFx16f_ASAP7_75t_SL)
        0.0030    0.2745 ^ u_spine_west_1.out_data[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.0080    0.2825   clock uncertainty
       -0.0335    0.2490   clock reconvergence pessimism
        0.0078    0.2568   library hold time
                  0.0192   slack (MET)

Both flops of this spine stage hang on the same buffer behind the stage's
clock gate. The data path is again the clock-to-output alone (36.9 ps), and
the 35.5 ps that the derate puts between the two clock arrivals is almost
all given back by pessimism removal. The path is above the top's 15 ps
hold repair margin and has no hold buffer.

Flat timing check
-----------------

Setup at SS, run 12, ``build/checks/flat/func_SS.log``::

    Startpoint: u_tile_1/g_lane[2].u_lane.req_column_q[0]$_DFFE_PP_
    Endpoint: u_tile_1/u_table.queue_few$_SDFF_PP1_
     411.6  411.6   clock network delay (propagated)
       0.0  411.6 ^ u_tile_1/g_lane[2].u_lane.req_column_q[0]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_SL)
      91.1  502.7 v u_tile_1/g_lane[2].u_lane.req_column_q[0]$_DFFE_PP_/QN (SDFHx3_ASAP7_75t_SL)
      62.5  565.3 ^ u_tile_1/_31942_/Y (INVx4_ASAP7_75t_L)
      65.7  631.0 ^ u_tile_1/_32055_/Y (OA21x2_ASAP7_75t_R)
      ...
      29.4 1371.8 v u_tile_1/_52070_/Y (OR3x1_ASAP7_75t_SL)
      16.4 1388.2 ^ u_tile_1/_52072_/Y (OAI21x1_ASAP7_75t_SL)
       0.2 1388.5 ^ u_tile_1/u_table.queue_few$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)
           1388.5   data arrival time
     355.0 1497.0   clock network delay (propagated)
     -35.0 1462.0   clock uncertainty
      30.7 1492.7   clock reconvergence pessimism
     -35.0 1457.7   library setup time
            69.2   slack (MET)

This is the tile's own lane path (+69.7 ps at the tile's sign-off), here in
``u_tile_1``. The request column flop fans out through 28 cells of the root
table's ``queue_few`` logic, 977 ps from its clock. Its clock comes through
the lanes' clock gate and arrives 56.6 ps after the capture flop's, 25.9 ps
once pessimism removal is taken off. In the flat analysis the tile's
register ports are driven by the top's own paths instead of a 600 ps
budget, so the port path of the tile's sign-off no longer leads.

Hold at FF, run 12, ``build/checks/flat/func_FF.log``::

    Startpoint: u_tile_0/u_table.act_q[31]$_DFFE_PP_
    Endpoint: u_tile_0/u_table.act_q[30]$_DFFE_PP_
     254.7  254.7   clock network delay (propagated)
       0.0  254.7 ^ u_tile_0/u_table.act_q[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      31.6  286.3 v u_tile_0/u_table.act_q[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       0.1  286.4 v u_tile_0/u_table.act_q[30]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
           286.4   data arrival time
     293.0  293.0   clock network delay (propagated)
       8.0  301.0   clock uncertainty
     -32.7  268.2   clock reconvergence pessimism
       7.2  275.4   library hold time
            11.0   slack (MET)

This is the scan stitch of the tile's sign-off, here in ``u_tile_0``, with
the same slack. The top's tree adds the same latency to both flops and
pessimism removal takes its derate back, so the tile's own leaf skew sets
this path in the chip too.

Not covered
-----------

* The excerpts are the single worst path of each report. The tile's next
  setup path after the lanes', into ``g_bank[1].u_bank.u_ram`` at
  +79.1 ps, touches an SRAM, and its slack rests on the SRAM's typical-only
  timing views.
* The top's sign-off sees each tile only through its Liberty model. Paths
  that cross a tile's pins are timed through both netlists only in the flat
  check.
