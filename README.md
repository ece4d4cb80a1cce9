# Logical-readout decoder

`ldec_top` is the closing decoder of a surface-code controller: at the end of
an experiment it closes the Z-check history of eight distance-9 patches with a
layer derived from the data-qubit measurements, decodes each patch with
union-find, and returns each corrected logical Z outcome to the feed-forward
controller. It is one hardened block in ASAP7 at 875 MHz, holding eight copies
of the hardened tile `ldec_tile` (one per patch: four 256x128 node banks, a
256x64 merge log, four growth lanes and a one-cycle root table), the top's own
receive path, spine, result collection and AXI4-Lite registers, and a
black-box receive PHY.

![ldec_top layout](doc/images/ldec_top.png)

The routed top (523.6 x 423.4 um), with the eight tiles in green, the
spine's standard cells in yellow and the PHY in red. The tiles stand in two
rows facing the spine, the north row mirrored, and the PHY sits at the
spine's west end. The picture is written by `make top-images` from the final
top layout.

![ldec_tile layout](doc/images/ldec_tile.png)

The routed tile (120.96 x 170.64 um), with the five SRAM macros in cyan (four
node banks and the merge log) and the placed standard cells in yellow. Its
pins lie along the north edge, which faces the spine. The picture is written
by `make tile-images` from the final tile layout.

## Targets and results

Figures come from the runs in `runs/` named in the last column, on the
commit each run record gives. Paths that touch the SRAMs rest on their
typical-only timing views, so those slacks and the power and IR figures are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS (tile / top / flat) | 1.142 ns, slack >= 0 | +75.7 / +161.1 / +63.8 to +75.6 ps | tile sign-off; 06; 06 flat |
| hold at FF (tile / top / flat) | >= 0 | +14.6 / +19.7 / **-7.3 or +14.7 ps** (two flat analyses disagree) | tile sign-off; 06; 06 flat |
| AXI clock 437.5 MHz, scan shift 100 MHz | slack >= 0 | met in both modes at SS and FF | tile sign-off; 07 (slack) |
| uncertainty, OCV | 35 / 8 ps, 5% | in the SDC of both levels | sign-off sdc check, both levels |
| result port / AXI4-Lite budgets | 455 / 1,030 ps | met | 07 (sdc, slack) |
| insertion, flat, SS | <= 595 ps | 418 to 432 ps | 06 flat |
| skew, flat, SS | <= 100 ps | 47 to 93 ps | 06 flat |
| SLVT share (tile / top / chip) | <= 28% | 1.2 / 6.4 / 1.4% | 02, 06, own check |
| tile utilization | 54% | 55.5% final (54.6% placed) | 02, 01 |
| macro channels | <= 12 um | 10.71 um | 01 |
| routing layers | tile M1-M6, top M1-M7, M8/M9 power | held | tile sign-off; 07 (routing) |
| static IR (tile / top) | 1.0 / 2.0% | 0.49% / 1.21% (top without the SRAM estimates, so low) | tile with SRAM estimates; 07 with each tile at its run's power |
| readout cycles, worst pattern | <= 6,000 | 4,654 tile, 4,664 top | bench workload |
| PHY to ingest | 7 cycles | 7 | own latency check |
| PHY interface slack at SS | >= 0 | rx_data setup +811, hold +146 ps; controls setup +607, hold +200 ps | 06 |

## Status

* **Tile (`ldec_tile`): SIGNOFF PASS** in a whole run of the sign-off
  command (28 checks passed, 5 not applicable), at commit 171d440 with the
  layout of run 02. Its static drop with the SRAM estimates of 6 and 3 mW is
  0.49%.
* **Top (`ldec_top`): not signed off.** Its second whole run (run 07) ended
  SIGNOFF FAIL with 27 checks passed, among them placement, routing, DRC, LVS,
  crossings, structure, timing in both modes at SS, TT and FF, power and IR,
  bench, coverage, mutants, gate-level simulation and levels. The
  equivalence and RTL checks fail because the top's scan segments were
  stitched in front of each tile's first chain, so 16 tile scan inputs have
  other drivers than in the RTL. The fix, stitching them behind the tile
  chains, is the next work.
* Two flat analyses disagree on hold at FF inside the tiles (-7.3 and
  +14.7 ps), so flat hold stays open.
* Every open item stands in `signoff/pending` with its figure. The design is
  not signed off until one `make signoff` from a clean checkout gives SIGNOFF
  PASS at both levels and the own checks pass.
* The RTL is frozen at commit 171d440 (specification, Sizing and RTL freeze):
  the tile synthesizes to 28,618 cells and places at 4,670 um2 of standard
  cells, which gives a 120.96 x 170.64 um tile at 54% utilization and a
  523.6 x 423.4 um die.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), port tables (`interface.rst`), design review, tile and top floorplan notes |
| `rtl/` | SystemVerilog RTL: `tile/`, `top/`, and the wrappers in `common/` |
| `tb/` | reference model, stimulus package, tile and top benches, PHY and SRAM simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and make includes, by level |
| `views/` | the PHY's LEF and Liberty, written by `scripts/gen_phy_views.py` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/` | inputs of the project's own checks (`cases/`) |

## Building and testing

The test command is `make ci`. It runs sign-off's function checks on both
levels, the tile flow through global placement with its own checks, the
equivalence proof of that netlist, sign-off's early checks on both levels, and
the floorplan and scan rules, and ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
whole sign-off and the project's own scripts (scan shift through every chain,
four-state reset, SLVT share, flat timing with insertion and skew, PHY
latency). `make help` lists the stages. Every stage writes under `build/`,
which on a development machine is a link made by hand to a folder under
`/var/cache`, so that a clean checkout starts empty.

`make handoff` collects the chip's views of both levels from their final
layouts into `build/handoff` and reads each one back. The integration notes
describe them.

The project needs the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD, Yosys, Verilator, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis,
layout, simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).
