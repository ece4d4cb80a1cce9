Interface of the logical-readout decoder
========================================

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
     - result valid, held until taken; low from the moment ``rst_n`` is
       asserted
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
     - write response handshake; ``s_axi_bvalid`` low from the moment
       ``axi_rst_n`` is asserted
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
     - read data handshake; ``s_axi_rvalid`` low from the moment
       ``axi_rst_n`` is asserted
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - clk
     - result handshake to the feed-forward controller; ``res_valid`` low
       from the moment ``rst_n`` is asserted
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
  COUNT_CLEAR lies in byte 0, so a write there takes effect only when
  ``s_axi_wstrb[0]`` is 1, and strobes 3 to 1 are ignored. A write with
  ``s_axi_wstrb[0]`` = 0 leaves the register unchanged, clears no counter
  and is answered OKAY. RESULT_FLAGS (release 1.1) has writable bits in
  bytes 0 and 1: ``s_axi_wstrb[0]`` enables the clearing of [7:0] and
  ``s_axi_wstrb[1]`` that of [15:8]; strobes 3 and 2 are ignored.
* Tile registers (0x100 to 0x2FC). The tile's ``reg_`` port has no
  strobes, and the bridge carries all 32 bits of ``s_axi_wdata``. The tile
  register takes the whole word whatever ``s_axi_wstrb`` holds, 4'b0000
  included, so software must always write a tile register as a full word.
  The response is that of any tile access.

RESULT_FLAGS outcomes
---------------------

Each outcome of an access to RESULT_FLAGS (0x024), from the specification,
section Result flags. D is ``s_axi_wdata`` [15:0], S is
``s_axi_wstrb``, F the register before the access, and M the clear mask
{8{S[1]}} & D[15:8], {8{S[0]}} & D[7:0].

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read
     - {16'h0, F} as it stands just before the edge at which
       ``s_axi_rvalid`` rises; OKAY; F unchanged
   * - write, S = 4'b0011 (or 4'b1111)
     - bits of D that are 1 cleared; OKAY one or two ``clk`` cycles after
       the clear is done
   * - write, S = 4'b0001
     - only [7:0] cleared where D is 1; [15:8] kept
   * - write, S = 4'b0010
     - only [15:8] cleared where D is 1; [7:0] kept
   * - write, S = 4'b0000 or 4'b1100, or M = 0
     - nothing changes; OKAY at once, as for a CTRL write
   * - write, D [31:16] set
     - ignored; [31:16] always read 0
   * - a result sets bit b at the edge at which a write clears it
     - bit b stays set; every other bit of M is cleared
   * - a result sets bit b during a read
     - the read returns F at its edge; a set at that edge or later shows
       from the next read
   * - COUNT_CLEAR written
     - RESULT_FLAGS unchanged
   * - ``rst_n`` low (``clk`` domain in reset)
     - F cleared and held at 0; reads return 0, OKAY; a clearing write is
       answered OKAY at once
   * - first access after ``rst_n`` rises
     - read returns 0 until a result with overflow or error is taken;
       writes as in any other cycle
   * - ``axi_rst_n`` low alone
     - F kept, and results still set it; no access is taken
   * - ``axi_rst_n`` asserted during a clearing write
     - no response; the request falls at the first ``axi_clk`` edge after
       ``axi_rst_n`` falls, and the bits of M are cleared whole if the
       ``clk`` side took the request at or before that edge, and none
       otherwise
   * - first access after ``axi_rst_n`` rises
     - read returns F; a clearing write waits for the acknowledge of an
       abandoned clear to fall, then clears as usual

ID and STATUS [17] (release 2.2)
--------------------------------

ID (0x000) reads 0x4C44_0102 in releases 2.2, 3.0 and 3.1. Earlier releases
read 0x4C44_0100 (1.0) and 0x4C44_0101 (1.1, 2.0 and 2.1).

STATUS [17] ALIGN_LOST, from the specification, section Alignment lost. L
is ALIGN_LOSSES (0x018). The bit lives in the ``clk`` domain beside the link
counters, resets to 0 with ``rst_n``, and is read by the ``axi_clk``
read-data flops on a path timed as a synchronous path; there is no new
crossing.

.. list-table::
   :header-rows: 1

   * - case
     - STATUS [17]
   * - after ``rst_n``, or while it is low
     - 0
   * - an alignment loss on lane 0 or lane 1 (64 cycles without K at the
       locked offset, or the PHY's ``lock`` or ``lane_ok`` low while locked)
     - 1 from the ``clk`` edge at which L counts it
   * - further losses
     - stays 1
   * - COUNT_CLEAR written, ``s_axi_wdata`` [0] = 1, ``s_axi_wstrb`` [0] = 1,
       while the ``clk`` domain is out of reset
     - 0 at the edge at which L becomes 0
   * - COUNT_CLEAR written with ``s_axi_wdata`` [0] = 0, or with
       ``s_axi_wstrb`` [0] = 0
     - unchanged, as L
   * - a loss counted at the edge at which the counters clear
     - 0, as L ends 0
   * - ``axi_rst_n`` low alone
     - unchanged
   * - any read of STATUS and of ALIGN_LOSSES with no loss or clear between
     - [17] = (L != 0); after L wraps to 0 the bit stays 1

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
