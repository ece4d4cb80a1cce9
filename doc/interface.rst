Interface of the logical-readout decoder
=======================================

This note gives what is seen at the ports of ``ldec_tile`` and ``ldec_top``.
Beat, frame, result and register formats are in the specification, sections
Beats, Result, Registers and Receive path.

Tile ports
----------

All tile ports are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous assertion; the tile holds its own
       reset synchronizer
   * - ``in_valid``
     - in
     - 1
     - beat valid
   * - ``in_ready``
     - out
     - 1
     - high whenever the tile is out of reset
   * - ``in_data``
     - in
     - 48
     - beat
   * - ``res_valid``
     - out
     - 1
     - result valid, held until taken
   * - ``res_ready``
     - in
     - 1
     - result taken when valid and ready are high at a rising edge
   * - ``res_data``
     - out
     - 16
     - result word
   * - ``reg_req``
     - in
     - 1
     - register request level
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 4
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (tied low in the RTL, driven after scan
       insertion)

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, also the PHY's clock
   * - ``rst_n``
     - in
     - 1
     - 
     - ``clk`` domain reset, active low
   * - ``axi_clk``
     - in
     - 1
     - 
     - register clock, synchronous 2:1 to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - 
     - ``axi_clk`` domain reset, active low
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi_clk
     - write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - axi_clk
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - axi_clk
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - write response
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - axi_clk
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - axi_clk
     - read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - axi_clk
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - read response
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - axi_clk
     - read data handshake
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - clk
     - result handshake to the feed-forward controller
   * - ``res_data``
     - out
     - 19
     - clk
     - [15:0] tile result, [18:16] tile index
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - 
     - scan chains

Write strobes
-------------

AXI4-Lite lets a slave use the write strobes or treat every write as a
full word. The top does the first for its own registers and the second for
the tiles' registers.

* Top registers (0x000 to 0x0FC). Every writable bit of CTRL, PHY_CTRL and
  COUNT_CLEAR lies in byte 0, so a write takes effect only when
  ``s_axi_wstrb[0]`` is 1, and strobes 3 to 1 are ignored. A write with
  ``s_axi_wstrb[0]`` = 0 leaves the register unchanged, clears no counter
  and is answered OKAY.
* Tile registers (0x100 to 0x2FC). The tile's ``reg_`` port has no
  strobes, and the bridge carries all 32 bits of ``s_axi_wdata``. The tile
  register takes the whole word whatever ``s_axi_wstrb`` holds, 4'b0000
  included, so software must always write a tile register as a full word.
  The response is that of any tile access.

PHY pins
--------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - receive clock, 110 ps internal insertion
   * - ``rx_data``
     - out
     - 32
     - lane 0 on [15:0], lane 1 on [31:16]; valid 260 ps (SS) and 120 ps
       (FF) after ``clk``
   * - ``rx_enable``, ``rx_reset``, ``rx_invert``
     - in
     - 2 each
     - lane controls; 80 ps setup and 40 ps hold to ``clk``
   * - ``lock``, ``lane_ok``
     - out
     - 2 each
     - asynchronous lane status
