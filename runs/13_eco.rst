Release 1.1 ECO
===============

Release 1.1 adds RESULT_FLAGS (specification, Result flags) to the top. It
was made as a functional ECO on release 1.0's routed top, and the tiles
were left as released. This record gives the ECO as built at commit
1946047 on the development build; the release runs rebuilt it from
a clean clone and gave the same databases (runs 14 and 15).

Base
----

``make base-1.0`` extracts commit 50071cc with ``git archive`` into
``build/base/src`` and runs that commit's own make to the final databases,
GDS and timing views of both levels. ``scripts/layout_digest.py`` then
holds their DEF and GDS to ``runs/release_1_0.sha256``, which was written
once from the build of run 12, a plain build of a clean clone at 50071cc
(SHA-256 of each file, the GDS with its header dates zeroed, because the
GDS writer stamps them)::

    PASS build/ldec_tile/final/ldec_tile.def
    PASS build/ldec_tile/final/ldec_tile.gds
    PASS build/ldec_top/final/ldec_top.def
    PASS build/ldec_top/final/ldec_top.gds

A copy of the tile's GDS with the first boundary moved by one database
unit is refused (``make base-digest-bad``)::

    FAIL build/ldec_tile/final/ldec_tile.gds: differs from the recorded checksum

The tile of release 1.1 is built by the tree's own tile flow, whose inputs
are release 1.0's, and ``make tile-digest`` finds its DEF and GDS equal to
the same checksums.

Netlist
-------

The 1.1 RTL (``eco/rtl.patch`` applied to a copy) synthesizes to 6,529
cells and 1,896 registers, against 6,340 and 1,856 in release 1.0. The 40
new registers are ``result_flags[15:0]``, ``flag_gather[15:0]``,
``taken_tile[2:0]``, ``taken_flags[1:0]`` and ``flags_clear_ack`` on
``clk``, and ``u_axi_regs.flags_clear_req`` and ``u_axi_regs.wstrb_byte1``
on ``axi_clk``.

``flow/ldec_top/eco_netlist.py`` writes the 1.1 netlist with release
1.0's scan insertion: every flop of the release becomes the scan flop it
is in the routed top, the four reset-synchronizer flops get their scan
muxes, and every scan input, tile scan pin and ``scan_out`` buffer is tied
to the same chain neighbour as in the routed netlist (1,904 scan pins). The
same script applied to release 1.0's own synthesized netlist changes
nothing in the routed top, which shows that it reproduces the release's
stitching.

Layout
------

``flow/ldec_top/eco.tcl`` (``make top-eco``) reads release 1.0's final
top and its extracted parasitics and has the router's netlist update give
it the new netlist: registers, tiles and ports take the new signals, gates
that still serve stay, the changed cones come in and gates left without a
load go. Then:

* Each new flop joins the scan chain behind the nearest chain flop of its
  own clock and takes that flop's scan-enable net. The 38 new ``clk`` flops
  and ``flags_clear_req`` went into chain 7 (2,933 to 2,972 flops), and
  ``wstrb_byte1`` into chain 14 (2,932 to 2,933). ``make check-scan-top``
  shifts 256 bits through all 16 chains with the new lengths.
* ``s_axi_wstrb[1]``, unread in release 1.0 and so without a port buffer,
  gets one.
* Every other cell is locked, and only the new cells are placed.
* Hold is repaired with every unchanged signal net marked do-not-touch:
  three hold buffers on the new paths.
* The changed nets are routed globally, then in detail, and the fill taken
  out for the edit is put back.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added (new logic, 40 flops, port buffer, 3 hold buffers)
     - 247
   * - cells removed (gates of release 1.0's cones that the change rebuilt)
     - 51
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted (sign-off's frozen check)
     - 512
   * - router violations, empty sites, antenna faults
     - 0, 0, 0
   * - box that holds every added cell
     - 364.01 204.66 to 540.97 228.69 um, in the spine

The 51 removed cells all lie in cones of ``u_axi_regs`` that the change
rebuilt: 36 gates of the read-data multiplexer and its decode, two hold
buffers and two load buffers on the read-data flops' inputs, 7 gates of
the write response (``s_axi_bvalid``, ``s_axi_bresp``) and 4 of the state
register's next state. Sign-off's frozen check reads them, and the 40 new
clock sinks, from ``flow/ldec_top/eco_except.toml``, which the ECO writes
and ``make top-eco-except-check`` compares with the committed copy. Its
bad twin drops one name and must fail.

.. figure:: ../doc/images/ldec_top_eco.png

   The box around every added cell (highlighted), from ``make top-images``
   on the final layout. Most of the new logic sits beside the link
   counters at the west of the box; the read multiplexer's new gates run
   east along the spine towards the AXI registers, and the lone cell at the
   east end is the port buffer of ``s_axi_wstrb[1]``.

Timing before and after
-----------------------

From ``make top-report`` (the flow's own extraction, one corner a session)
on release 1.0's final top and on the ECO's, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, SS
     - +226.4
     - +181.4
     - +59.4
     - +50.0
   * - func, FF
     - +282.0
     - +282.0
     - +19.5
     - +18.4
   * - shift, SS
     - +265.4
     - +265.4
     - +59.4
     - +50.0
   * - shift, FF
     - +282.0
     - +282.0
     - +19.5
     - +18.4

The new worst setup path runs from ``core_in_reset`` into
``u_axi_regs.s_axi_rdata[15]`` through the rebuilt read multiplexer, a
``clk`` to ``axi_clk`` path of one ``clk`` period.

Sign-off's figures of the top, release 1.0 (run 12) against release 1.1
(run 15), both from a clean clone:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, SS
     - +225.5 ps
     - +200.2 ps
   * - hold slack, FF
     - +19.2 ps
     - +17.0 ps
   * - static IR drop, VDD / VSS
     - 1.23% / 1.39%
     - 1.23% / 1.39%
   * - IR drop at the PHY's pins, VDD / VSS (``check-phy-ir``)
     - 0.66% / 1.39%
     - 0.66% / 1.39%
   * - power
     - 362.05 mW
     - 362.11 mW

Sign-off's worst hold path of 1.1 runs from the port ``s_axi_wstrb[1]``
into ``u_axi_regs.wstrb_byte1``, the flop that the change added behind the
new port buffer, at +17.0 ps against the flow's hold margin of 15 ps.

Equivalence
-----------

``make eco-equiv`` proves the ECO's final netlist equal to release 1.1's
RTL with ``scan_en`` at 0 (exit 0). ``make eco-equiv-bad`` gives the same
job release 1.0's final netlist, and the check refuses it
(NOT-EQUIVALENT, exit 1).

What this run did not check
---------------------------

The ECO's figures above are the flow's own. Sign-off's, and its frozen
checks of both levels, are in runs 14 and 15. The router's netlist update
and its incremental session are the tools' own commands, named in
``tools/README.rst``; their messages for this run are in
``tools/eco_1_1.log.txt``.
