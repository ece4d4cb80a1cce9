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

The top, 542.16 x 410.40 um (1.32:1): eight tiles (green) in two rows facing
the spine of top logic (yellow), the north row mirrored, and the PHY (red) at
the spine's west end. Written by `make top-images` from the final layout of
the release run; the tile's picture, `doc/images/ldec_tile.png`, by
`make tile-images`.

## Release 1.0

Release 1.0 is commit 197ea6f. Its figures come from one
`make -j2 signoff SIGNOFF_FLAGS=--record` run on a clean checkout with an
empty `build/` (run 10, `runs/10_release.rst`), which rebuilt both levels
from RTL to GDS and ran the sign-off command on each and the project's own
checks. The run ran from 332209d and was pulled forward to 197ea6f while
it ran (bench and pending-list changes only; the record says when). Release
1.0 is therefore not signed off at the top.

* **Tile (`ldec_tile`): SIGNOFF PASS**, 28 checks passed, 6 not applicable.
* **Top (`ldec_top`): SIGNOFF FAIL**, on the record check only: 29 checks passed, DRC, LVS, levels, mutants, gatesim, rtl and equiv among them. The pending row of the record check was removed (197ea6f) after the run had read the list, so the check failed on that stale row ("nothing fails under the pending row ldec_top:record"), while writing the top's 15 figures to `runs/signoff.csv`. A rerun of the top's sign-off on this layout should pass; it has not been run, so the top is not signed off.
* Own checks: the flat timing (four runs) and the IR at the PHY's pins passed; the tile's scan shift passed on all four chains; the top's scan shift **fails**, see Open items. The reset, SLVT and latency checks did not run in the release run, because make stops after the top's failed sign-off; they passed in CI (latency, reset, tile SLVT).

## Targets and results

All figures are from run 10 at the release commit, at SS (0.63 V, 100 C)
for setup and FF for hold, with the 35 ps and 8 ps uncertainties and 5%
derates. Paths that touch the SRAMs rest on their typical-only timing views,
and the power and IR figures on the SRAM and PHY estimates.

| target | limit | measured | source in run 10 |
|---|---|---|---|
| core clock 875 MHz, setup (tile / top / flat) | slack >= 0 | +60.6 / +225.5 / +69.2 ps | tile and top sign-off, flat check |
| hold (tile / top / flat) | slack >= 0 | +11.0 / +19.2 / +11.0 ps | tile and top sign-off, flat check |
| AXI4-Lite 437.5 MHz (2:1), scan shift 100 MHz | slack >= 0 | met in both modes at SS, TT and FF | top sign-off, slack |
| uncertainty, OCV | 35 / 8 ps, 5% | in the SDC of both levels | sign-off sdc check |
| result port / AXI4-Lite budgets | 455 / 1,030 ps | met | top sign-off, slack and sdc |
| insertion to every flop and macro clock pin, PHY's 110 ps included | <= 595 ps | 399 to 448 ps (PHY pin 328 ps at FF with its 110 ps) | flat check, SS |
| skew | <= 100 ps | 49 ps (65 ps at FF) | flat check, SS |
| SLVT share (tile / top / chip) | <= 28% | 1.7 / 6.1 / not run in run 10 | placement log, top report, own check |
| tile utilization | 54% | 55.5% | tile sign-off |
| channels (tile macros / top) | <= 12 um | 10.71 / 11.66 um | `tile-check`, `top-check` |
| outline | about 4:3 | 542.16 x 410.40 um, 1.321:1 | `top-check` |
| die area (tile / top) | <= 20,800 / 225,000 um2 | 20,641 / 222,504 um2 | sign-off goals |
| routing layers | tile M1-M6, top M1-M7, M8/M9 power | held | sign-off routing |
| static IR (tile / top / PHY pins) | 1.0 / 2.0 / 2.0% | 0.51 / 1.39 / 0.66% VDD, 1.39% VSS | tile and top sign-off, `check-phy-ir` |
| readout cycles, worst pattern | <= 6,000 | 4,653 tile, 4,664 top | sign-off bench |
| PHY to ingest | 7 cycles | 7 | `check-latency` |
| PHY interface slack, both modes, SS and FF | >= 0 | rx_data setup +795.1, hold +39.0 ps; controls setup +595.5, hold +89.1 ps | `top-report` |
| power (tile / top) | estimate | 37.5 / 362 mW | sign-off power |

## Open items

The top is not signed off: its sign-off must run again on the run 10 layout
(its record check failed only on a pending row that was removed during the
run), and `signoff/pending` lists the one open row, the top's scan chain 2,
which the own scan check finds broken. What else remains weak or unchecked:

* Five mutants stay alive (two of the tile's, three of the top's draw in
  the last function runs). Each was made by hand and changes no result,
  register read or port; the review's section Mutants left alive gives the
  reason for each.
* The top bench grew from about 21 s to 31 s in Verilator with the new
  per-tile tests, against 40 s a run. The top gives the later-merge probe to
  every fourth root-table entry only; the tile bench covers every entry that
  can decide a result.
* The SRAMs have typical-only timing views, and the SRAM and PHY power
  figures are estimates, so the slack of SRAM paths, the power and the IR
  figures are estimates too. The PHY views are written from the SerDes
  figures (`scripts/gen_phy_views.py`) and the fakeram GDS cells have no
  drawn contents.
* The tile's internal clock insertion (195 ps at SS in the tile's own run)
  sits just inside the plan's 200 ps share; the flat insertion is 448 ps at
  most against 595 ps.
* The top's own logic is about 6,300 cells, half the early estimate of
  13,000; nothing was added to reach a size.

The RTL is frozen at commit 171d440 with one later change for review row
P3 (specification, Sizing and RTL freeze). The measured sizes (tile 28,638
synthesized cells, top 6,349) are the planned sizes; the locked cell
ceilings are twice the early estimates.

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
the floorplan rules of both levels, the scan, reset, latency, SLVT, flat
timing and PHY IR checks with their bad inputs, and ends with a line
`N passed, N failed`. On a clean checkout with an empty `build/` and an
empty HOME it took 21 min 34 s (`.ci/run`, 22 passed, 0 failed).

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
whole sign-off and the project's own scripts (scan shift through every chain,
four-state reset, SLVT share, flat timing with insertion and skew, PHY
latency, IR at the PHY's pins). `make -j2 signoff` lets the tile's sign-off
run beside the top's layout; the release run took 2 h 30 min (150 min, to the end of the top's sign-off).
`make help` lists the stages. Every stage writes under `build/`,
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
