First sign-off run of the top
=============================

The whole sign-off of the top ran on the layout of run 04 (configuration of
commit 3e0f589). It was stopped during the mutation check, after gatesim had
failed, because every failure found by then needed a change.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - lock, size, design, bench, grid, parasitics, electrical, slack,
       corners, coverage, constrained, exceptions, clocks, sdc, power, lvs,
       macros, routing
     - pass
     -
   * - structure
     - 7 unread inputs
     - AXI address bits 1 and 0 and write strobes 3 to 1 are not read,
       because registers are word-addressed and every top field lies in
       byte 0. Listed under [[allow]] with that reason.
   * - equiv, rtl
     - 16 tile scan inputs differ
     - the top's scan segments are stitched in front of each tile's first
       chain after synthesis. The tile pins are now listed as rewired scan
       ports under [[inserted]].
   * - placement
     - 4 clock gates outside their spine regions
     - the tree builder moves clock gates. They are no longer members of the
       spine stages' groups.
   * - crossings
     - 471 unlisted clk to axi_clk paths; rst_n reaches the tile pins
     - the two clocks keep a fixed phase, so they are now related_clocks.
       Each tile synchronizes rst_n itself, which its own run checks, so the
       tile pins take a [[crossing]] of scheme other with that reason.
   * - gatesim
     - every run fails from a random start
     - the bench's result monitor counts a valid result before reset has
       acted. It must wait for the end of reset.

Figures from the checks that passed::

    PASS  slack        setup and hold in both modes at SS, TT and FF
    PASS  routing      6 of 6 items passed
    PASS  power        each ldec_tile counts with the 22.77 mW of its own run
