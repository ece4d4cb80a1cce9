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
the spine's west end. Written by `make top-images` from the final layout;
the tile's picture, `doc/images/ldec_tile.png`, by `make tile-images`. Both,
made again from the release run's layouts (run 12), came out byte for byte
as committed.

## Release 1.0

Release 1.0 is commit 50071cc, and it is signed off at both levels. Its
figures come from one `make -j2 signoff SIGNOFF_FLAGS=--record` run on a
clean clone at that commit with an empty `build/` (run 12,
`runs/12_release.rst`), which rebuilt both levels from RTL to GDS, ran the
sign-off command on each and then the project's own checks, in 92 min
22 s, with exit status 0. The commits after 50071cc change only the run
records, the documents and a guard in `.ci/run` that stops CI when the
ASAP7 platform is missing. An earlier candidate, 197ea6f (run 10), was not
signed off at the top; run 11 was cut off by a machine shutdown.

* **Tile (`ldec_tile`): SIGNOFF PASS**, 28 checks passed, 6 not applicable (frozen, antenna, rebuilt, levels, faults, record).
* **Top (`ldec_top`): SIGNOFF PASS**, 29 checks passed, 5 not applicable (frozen, antenna, rebuilt, faults, record); DRC, LVS, levels, mutants, gatesim, rtl and equiv among the passed.
* **Own checks: all passed** in the same run: tile and top floorplan rules, scan shift through all 4 tile and 16 top chains, four-state reset, SLVT share, flat timing in both modes at SS and FF with insertion and skew, PHY latency, IR at the PHY's pins.
* `make handoff` on the release build: 167 passed, 0 failed.

Sign-off's own notes say what these passes leave out. DRC ran on 47 of the
tile's 234 windows and 462 of the top's 2,310, a fifth of each die drawn at
random, and markers in the rules that the kit's stock blocks also break (12
rules at the tile, 16 at the top) are not judged. Equiv and rtl compared
the designs with `scan_en` = 0 only and left the scan outputs out, and the
tile's rtl check rests 5 of its 17,581 compare points on 20,000 random
cycles. One set of RC rules serves both SS and FF.

The record check reads N/A in a run with `--record`: the run wrote its
figures to `runs/signoff.csv`, and the file came out unchanged. A second
sign-off of each level on the same build at 50071cc, without `--record`,
compared them: record passed on both, with SIGNOFF PASS for the tile (29
passed) and the top (30 passed); the run record gives both.

## Targets and results

All figures are from run 12 at 50071cc, at SS (0.63 V, 100 C) for setup
and FF for hold, with the 35 ps and 8 ps uncertainties and 5% derates.
Paths that touch the SRAMs rest on their typical-only timing views, and
the power and IR figures on the SRAM and PHY estimates.

| target | limit | measured | source in run 12 |
|---|---|---|---|
| core clock 875 MHz, setup (tile / top / flat) | slack >= 0 | +60.6 / +225.5 / +69.2 ps | tile and top sign-off, `check-flat-timing` |
| hold (tile / top / flat) | slack >= 0 | +11.0 / +19.2 / +11.0 ps | tile and top sign-off, `check-flat-timing` |
| AXI4-Lite 437.5 MHz (2:1), scan shift 100 MHz | slack >= 0 | met in both modes at SS, TT and FF; flat shift setup +265.4 ps | top sign-off, slack; `check-flat-timing` |
| uncertainty, OCV | 35 / 8 ps, 5% | in the SDC of both levels | sign-off sdc check |
| result port / AXI4-Lite budgets | 455 / 1,030 ps | met | top sign-off, slack and sdc |
| insertion to every flop and macro clock pin, PHY's 110 ps included | <= 595 ps | 399.1 to 448.1 ps over 46,738 flop, 40 SRAM and the PHY's pins (PHY 434.1 ps with its 110 ps) | `check-flat-timing`, SS |
| skew | <= 100 ps | 49.0 ps (65.1 ps at FF); `axi_clk` 8.0 ps | `check-flat-timing` |
| SLVT share (tile / top / chip) | <= 28% | 1.9 / 6.1 / 2.1% | `check-slvt` |
| tile utilization | 54% | 54.5% of the core, placed | `tile-check` |
| channels (tile macros / top) | <= 12 um | 10.71 / 11.66 um | `tile-check`, `top-check` |
| outline | about 4:3 | 542.16 x 410.40 um, 1.321:1 | `top-check` |
| die area (tile / top) | <= 20,800 / 225,000 um2 | 20,641 / 222,502 um2 | sign-off goals |
| routing layers | tile M1-M6, top M1-M7, M8/M9 power | held | sign-off routing |
| static IR (tile / top / PHY pins) | 1.0 / 2.0 / 2.0% | 0.51 / 1.39 / 0.66% VDD, 1.39% VSS | tile and top sign-off, `check-phy-ir` |
| readout cycles, worst pattern | <= 6,000 | 4,653 tile, 4,664 top | sign-off bench |
| PHY to ingest | 7 cycles | 7 | `check-latency` |
| PHY interface slack, both modes, SS and FF | >= 0 | rx_data setup +795.1, hold +39.0 ps; controls setup +595.5, hold +89.1 ps | `make top-report` on the run's build |
| scan chains (tile / top) | shift through every chain | 4 of 1,408 to 1,409 / 16 of 2,932 to 2,933 flops | `check-scan-tile`, `check-scan-top` |
| mutants caught, all / control (tile / top) | >= 85 / 70% | 96.7 / 95% and 96.7 / 90% | sign-off mutants |
| power (tile / top) | estimate | 37.5 / 362.1 mW | sign-off power |

## Open items

`signoff/pending` holds no rows: nothing is known to fail. What remains
weak or rests on estimates:

* Five mutants stay alive (two in the tile's run, three in the top's). Each
  was also made by hand and changes no result, register read or port; the
  review's section Mutants left alive gives the reason for each.
* The clock insertion shares of the two levels are derived from run 12's
  own figures (Tile budgets, section Clock insertion), because the tile's
  tree came out at up to 212.4 ps against the plan's 200 ps. `make handoff`
  fails when a layout exceeds them. The top's own flops and the PHY are
  held by the flat insertion alone, 448.1 ps against 595 ps.
* The SRAMs have typical-only timing views, and the SRAM and PHY power
  figures are estimates, so the slack of SRAM paths, the power and the IR
  figures are estimates too. The PHY views are written from the SerDes
  figures (`scripts/gen_phy_views.py`) and the fakeram GDS cells have no
  drawn contents. The kit has no LVS deck: sign-off traced the GDS's metal
  to the cells' pins and extracted no devices.
* The top bench takes about 31 s in Verilator with the per-tile tests,
  against 40 s a run. The top gives the later-merge probe to every fourth
  root-table entry only; the tile bench covers every entry that can decide
  a result.
* The top's own logic is about 6,300 cells, half the early estimate of
  13,000; nothing was added to reach a size.

The RTL is frozen at commit 171d440 with one later change for review row
P3 (specification, Sizing and RTL freeze). The measured sizes (tile 28,633
synthesized cells, top 6,340 in run 12) are the planned sizes; the locked
cell ceilings are twice the early estimates.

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
empty HOME it took 12 min 8 s (`.ci/run` at f8e6d8c, 22 passed, 0 failed;
the top's function check, 728 s, is the longest and runs beside the rest).

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
whole sign-off and the project's own scripts (scan shift through every chain,
four-state reset, SLVT share, flat timing with insertion and skew, PHY
latency, IR at the PHY's pins). `make -j2 signoff` lets the tile's sign-off
run beside the top's layout; the release run (run 12) took 92 min 22 s,
most of it in the two sign-off runs (22 min for the tile, 68 min for the top).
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
