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
release 1.1; the tile's picture, `doc/images/ldec_tile.png`, by
`make tile-images`.

## Release 1.1

Release 1.1 is commit 2377494. It adds one top register, RESULT_FLAGS at
0x024 (rw1c: an overflow and an error bit for each tile, set by each result
taken on `res_`), and ID reads 0x4C44_0101 (specification, Result flags and
Change history). The change was made after the RTL freeze, as a functional
ECO on release 1.0's routed top, and the eight tiles are release 1.0's,
byte for byte. Its figures come from one `make -j2 signoff
SIGNOFF_FLAGS=--record` run on a clean clone at 2377494 with an empty
`build/` (run 15, `runs/15_release.rst`), which rebuilt release 1.0 from
its commit, the tile, and the 1.1 top through its ECO, ran the sign-off
command on each level and then the project's own checks. A first candidate
at 1946047 (run 14) passed every check but the tile's frozen check, whose
start was byte for byte the final layout, and the top's levels check that
follows it. The commits after 2377494 change documents and run records,
and make the hand-off write the top's timing report before it reads it
(ee29a4f); no file that a layout or a sign-off run reads has changed.

* **Tile (`ldec_tile`): SIGNOFF PASS**, 29 checks passed, frozen among them (27 of 27 items against release 1.0), 5 not applicable (antenna, rebuilt, levels, faults, record).
* **Top (`ldec_top`): SIGNOFF PASS**, 30 checks passed, frozen (6 of 6), DRC, LVS, levels, mutants, gatesim, rtl and equiv among them, 4 not applicable (antenna, rebuilt, faults, record).
* **Own checks: all passed** in the same run: tile and top floorplan rules, scan shift through all 4 tile and 16 top chains with the new lengths, four-state reset, SLVT share, flat timing in both modes at SS and FF with insertion and skew, PHY latency, IR at the PHY's pins, the tile's layout digest and the ECO's equivalence proof.
* `make handoff` on the release build: 169 passed, 0 failed, after the fix of ee29a4f (the first try failed its clock share check for want of the top's timing report).
* The record check reads N/A in a run with `--record`; `runs/signoff.csv` holds the run's figures (the tile's unchanged). No second sign-off without `--record` was run on this build.

What changed, and how:

* The tree's RTL and benches are release 1.0's. The change is a patch in
  `eco/` (`rtl.patch`, `tb.patch`) that make applies to a copy under
  `build/eco/src` (`make eco-src`), and the top's design file names that
  copy.
* `make base-1.0` rebuilds release 1.0 from commit 50071cc (`git archive`,
  then that commit's own make) and holds its DEF and GDS to the checksums
  of run 12's plain build, recorded in `runs/release_1_0.sha256`.
* `make top-eco` (`flow/ldec_top/eco.tcl`) gives release 1.0's routed top
  the 1.1 netlist with the release's own scan stitching, stitches the 40
  new flops into the nearest chains, buffers the newly read
  `s_axi_wstrb[1]`, places only the new cells, repairs hold on the changed
  nets alone and routes incrementally (run 13, `runs/13_eco.rst`):

  | figure | value |
  |---|---|
  | cells added / removed / resized / moved | 247 / 51 / 0 / 0 |
  | nets rerouted | 512 |
  | box of every added cell | 364.01 204.66 to 540.97 228.69 um, in the spine |
  | scan chains | chain 7 2,933 to 2,972 flops, chain 14 2,932 to 2,933 |
  | top setup SS / hold FF, sign-off | +225.5 / +19.2 ps (1.0) to +200.2 / +17.0 ps (1.1) |

  ![ECO box](doc/images/ldec_top_eco.png)

* What did not change: the tiles (DEF and GDS equal to release 1.0's), the
  outline, pins and pin order, every placed cell of release 1.0 (none
  moved), the clock tree but for the 40 new sinks on existing leaf nets, and
  the power grid. Sign-off's `[frozen]` check holds the top's placement,
  clock tree, pins, pin order and outline to release 1.0, with the removed
  cells and new sinks listed in `flow/ldec_top/eco_except.toml`, and the
  tile's configuration freezes the tile whole.
* `make eco-equiv` proves the final netlist equal to the 1.1 RTL, and
  `make eco-equiv-bad` sees release 1.0's routed netlist refused against it.

Sign-off's own notes say what its passes leave out. DRC runs on a fifth of
the windows in each draw (47 of the tile's 234, 462 of the top's 2,310),
and markers in the rules that the kit's stock blocks also break (12 rules
at the tile, 16 at the top) are not judged. Further draws with `--seed`
on the 1.1 layouts (run 16, `runs/16_drc_draws.rst`) all passed, and
together with the release run's own they covered 138 of the tile's 234
windows (59%, 13 draws; the windows never drawn lie mostly over the SRAMs,
whose GDS cells are empty) and 1,386 of the top's 2,310 (60%, 5 draws).
Equiv and rtl compare the designs with `scan_en` = 0 only and leave the
scan outputs out, and the tile's rtl check rests 5 of its 17,581 compare
points on 20,000 random cycles. One set of RC rules serves both SS and FF.

## Release 1.0

Release 1.0 is commit 50071cc, signed off at both levels in run 12
(`runs/12_release.rst`): SIGNOFF PASS on the tile (28 passed) and the top
(29 passed), every own check passed, in one `make -j2 signoff` from a clean
clone. To build it, check out 50071cc and run `make signoff`, or run
`make base-1.0` in this tree, which rebuilds its layouts under
`build/base/src` and checks them against `runs/release_1_0.sha256`.

## Targets and results

All figures are from run 15 (release 1.1, 2377494; the layouts of runs
14 and 15 and of the development build are byte for byte alike), at SS
(0.63 V, 100 C) for setup and FF for hold, with the 35 ps and 8 ps
uncertainties and 5% derates. Paths that touch the SRAMs rest on their
typical-only timing views, and the power and IR figures on the SRAM and PHY
estimates. Release 1.0's figures (run 12) are given where the ECO moved
them.

| target | limit | measured | source in run 15 |
|---|---|---|---|
| core clock 875 MHz, setup (tile / top / flat) | slack >= 0 | +60.6 / +200.2 (1.0: +225.5) / +69.2 ps | tile and top sign-off, `check-flat-timing` |
| hold (tile / top / flat) | slack >= 0 | +11.0 / +17.0 (1.0: +19.2) / +11.0 ps | tile and top sign-off, `check-flat-timing` |
| AXI4-Lite 437.5 MHz (2:1), scan shift 100 MHz | slack >= 0 | met in both modes at SS, TT and FF; flat shift setup +265.4 ps | top sign-off, slack; `check-flat-timing` |
| uncertainty, OCV | 35 / 8 ps, 5% | in the SDC of both levels | sign-off sdc check |
| result port / AXI4-Lite budgets | 455 / 1,030 ps | met | top sign-off, slack and sdc |
| insertion to every flop and macro clock pin, PHY's 110 ps included | <= 595 ps | 399.2 to 448.1 ps over 46,776 flop, 40 SRAM and the PHY's pins (PHY 434.1 ps with its 110 ps) | `check-flat-timing`, SS |
| skew | <= 100 ps | 49.0 ps (65.1 ps at FF); `axi_clk` 8.1 ps | `check-flat-timing` |
| clock shares, top to a tile pin / inside a tile | 255 / 235 ps (Tile budgets) | 202.8 to 229.0 / up to 212.4 ps | `make handoff` |
| SLVT share (tile / top / chip) | <= 28% | 1.9 / 6.0 / 2.1% | `check-slvt` |
| tile utilization | 54% | 54.5% of the core, placed | `tile-check` |
| channels (tile macros / top) | <= 12 um | 10.71 / 11.66 um | `tile-check`, `top-check` |
| outline | about 4:3 | 542.16 x 410.40 um, 1.321:1 | `top-check` |
| die area (tile / top) | <= 20,800 / 225,000 um2 | 20,641 / 222,502 um2 | sign-off goals |
| routing layers | tile M1-M6, top M1-M7, M8/M9 power | held | sign-off routing |
| static IR (tile / top / PHY pins) | 1.0 / 2.0 / 2.0% | 0.51 / 1.39 / 0.66% VDD, 1.39% VSS | tile and top sign-off, `check-phy-ir` |
| readout cycles, worst pattern | <= 6,000 | 4,653 tile, 4,664 top | sign-off bench |
| PHY to ingest | 7 cycles | 7 | `check-latency` |
| PHY interface slack, both modes, SS and FF | >= 0 | rx_data setup +795.1, hold +39.0 ps; controls setup +595.2, hold +89.4 ps | `make top-report` on the release build |
| scan chains (tile / top) | shift through every chain | 4 of 1,408 to 1,409 / 16 of 2,932 to 2,972 flops | `check-scan-tile`, `check-scan-top` |
| mutants caught, all / control (tile / top) | >= 85 / 70% | 96.7 / 95% and 93.3 / 90% | sign-off mutants |
| power (tile / top) | estimate | 37.5 / 362.1 mW | sign-off power |

## Open items

`signoff/pending` holds no rows: nothing is known to fail. What remains
weak or rests on estimates:

* Six mutants stay alive (two in the tile's run, four in the top's, one of
  them in the code that release 1.1 added). Each was also made by hand and
  changes no result, register read or port that the specification
  defines; the review's section Mutants left alive gives the reason for
  each.
* DRC, in each sign-off run, checks a fifth of the windows. The extra
  draws of run 16 bring that to 59% of the tile's windows and 60% of the
  top's; the rest were not checked.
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
* The tile's frozen check starts from release 1.0's routed tile before its
  final stage, because sign-off refuses a start that is byte for byte the
  final layout, and the tile's is. The final stage's fill cells are
  excepted there, and `make tile-digest` holds the final DEF and GDS, fill
  included, to release 1.0's checksums.
* The top bench takes about 20 s in Verilator for its twelve runs, against
  40 s in all. The top gives the later-merge probe to every fourth
  root-table entry only; the tile bench covers every entry that can decide
  a result.
* The top's own logic is about 6,500 cells, half the early estimate of
  13,000; nothing was added to reach a size.

The RTL is frozen at commit 171d440 with one later change for review row
P3 and release 1.1's change in `eco/` (specification, Sizing and RTL freeze
and Change history). The measured sizes (tile 28,633 synthesized cells,
top 6,529 in release 1.1) are the planned sizes; the locked cell ceilings
are twice the early estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), port tables (`interface.rst`), design review, tile and top floorplan notes |
| `rtl/` | SystemVerilog RTL of release 1.0: `tile/`, `top/`, and the wrappers in `common/` |
| `eco/` | release 1.1's change to the RTL and the top bench, as patches that make applies to a copy |
| `tb/` | reference model, stimulus package, tile and top benches, PHY and SRAM simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and make includes, by level |
| `views/` | the PHY's LEF and Liberty, written by `scripts/gen_phy_views.py` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks, the layout digests and the DRC window count |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/` | inputs of the project's own checks (`cases/`) |

## Building and testing

The test command is `make ci`. It runs sign-off's function checks on both
levels, the tile flow through global placement with its own checks, the
equivalence proof of that netlist, sign-off's early checks on both levels, and
the floorplan rules of both levels, the scan, reset, latency, SLVT, flat
timing and PHY IR checks with their bad inputs, and ends with a line
`N passed, N failed`. It reads release 1.1's sources, the tree's with the
patches in `eco/` applied. On a clean checkout with an empty `build/` and
an empty HOME it took 12 min 38 s (`.ci/run` at 986a87c, 22 passed, 0
failed; the top's function check, 757 s, is the longest and runs beside the
rest).

`make signoff` rebuilds everything from a clean checkout and runs the whole
sign-off and the project's own scripts (floorplan rules, scan shift through
every chain, four-state reset, SLVT share, flat timing with insertion and
skew, PHY latency, IR at the PHY's pins, the tile's layout digest and the
ECO's equivalence proof). For release 1.1 that is: release 1.0 from its
commit (`base-1.0`, which needs the repository's history), the tile by the
tree's own flow, the 1.1 top by synthesis and the ECO on release 1.0's
routed top (`top-eco`), then fill, GDS and both sign-off runs.
`make -j2 signoff` lets the tile's sign-off run beside the top's layout;
the release run (run 15) took 96 min 50 s, most of it in the two sign-off
runs (20 min for the tile, 73 min for the top). `make help` lists the stages.
Every stage writes under `build/`, which on a development machine is a link
made by hand to a folder under `/var/cache`, so that a clean checkout
starts empty.

`make handoff` collects the chip's views of both levels from their final
layouts into `build/handoff` and reads each one back. The integration notes
describe them.

The project needs the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD, Yosys, Verilator, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis,
layout, simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).
