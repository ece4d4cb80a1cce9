Top floorplan and grid on a stand-in tile
=========================================

Before the tile's abstract existed, the top was taken through synthesis,
floorplan, grid, placement and a trial route on a stand-in tile abstract of
the planned 120 x 155 um with the tile's ports (flow of commit 08a1a5b).

* Die 520.128 x 390.960 um, spine 60.48 um, tiles in two rows with the north
  row mirrored, the PHY at (1.152, 175.488).
* The first M8/M9 mesh at a 5 um pitch broke the 1.0 um M8/M9 spacing rule in
  378 places. A 5.4 um pitch removed them.
* Global route had no overflow (7.7% of M4 and 7.4% of M6 used) and detailed
  route ended with 0 violations.
* A stock tree reached the tile pins at 293 to 315 ps and the PHY pin at
  402 ps. A balanced tree puts the PHY's internal register at about 640 ps,
  so the PHY's pin must be clocked early by hand.
* A grid solve at SS with 50 mW per stand-in tile read 15.9 mV (2.5%) on VDD
  and 17.7 mV (2.8%) on VSS at the PHY taken as one node, about 2.1% and
  2.3% scaled to TT, against the top's 2.0% share. The spread of the PHY's
  current over its stripes was not modelled, so the figure is an estimate.

Not run: timing with real tile views, hold repair, sign-off.
