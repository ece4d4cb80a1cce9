# Logical-readout decoder

`ldec_top` is the closing decoder of a surface-code controller: at the end of
an experiment it closes the Z-check history of eight distance-9 patches with a
layer derived from the data-qubit measurements, decodes each patch with
union-find, and returns each corrected logical Z outcome to the feed-forward
controller. It is one hardened block in ASAP7 holding eight copies of the
hardened tile `ldec_tile` (one per patch: four 256x128 node banks, a
256x64 merge log, four growth lanes and a one-cycle root table), the top's
own receive path, spine, result collection and AXI4-Lite registers, and a
black-box receive PHY. Release 2.2 adds STATUS [17] ALIGN_LOST to release
2.1 as a metal-only change from its spare cells; release 2.1 is the
1.0 GHz grade with spare cells for such fixes, release 2.0 the same grade
without them, and releases 1.0 and 1.1 are the 875 MHz deliverables.

![ldec_top layout](doc/images/ldec_top.png)

The top, 542.16 x 410.40 um (1.32:1): eight tiles (green) in two rows facing
the spine of top logic (yellow), the north row mirrored, the PHY (red) at
the spine's west end, and the top's 18 spare groups (magenta markers).
Written by `make top-images` from run 28's final layout, and the tile's
picture `doc/images/ldec_tile.png`, with its 40 spare groups in magenta, by
`make tile-images`.

## Release 2.1

Release 2.1 is commit 790d402, **signed off at 1.0 GHz at both levels**.
It is release 2.0 with spare cells designed into the base layers of both
levels, so that a logic fix after tape-out can be made in the metal and
via layers alone. Function, RTL, benches, constraints, clock plan, outlines,
macros and pins are 2.0's; both levels were laid out again with a new
spare-cell stage after global placement (specification, Change history).

* A group is 13 cells in two rows: two `INVx1`, `BUFx2`, `NAND2x1`,
  `NOR2x1`, `AO32x1`, `OA332x1`, `XOR2x2`, `AO22x1` (the 2:1 select), two
  `SDFHx1` scan flops, a `TIELOx1` that holds every input and a free
  `TIEHIx1`, all RVT, outputs open, fixed and dont_touch, named
  `spare_gNN_ROLE`. The spare flops' clock is held low and stays off the
  tree, and they are not scanned.
* Each tile holds 40 groups (520 cells, 1.57% of its cells) and the top 18
  (234 cells, 1.97% of its own). Every function flop lies within 30 um of
  a complete group of its level: 24.33 um at most in the tile and 24.41 um
  in the top (`make check-spares`).
* The plan is in the tile and top floorplan notes (section Spare cells),
  the metal-only ECO procedure in the integration notes (section Spare
  cells and metal-only ECOs), and `make handoff` writes each level's spare
  list as a hand-off view.

One `make -j2 signoff SIGNOFF_FLAGS=--record` on a clean clone at 790d402
with an empty `build/` (run 28, `runs/28_release.rst`) gave:

* **Tile (`ldec_tile`): SIGNOFF PASS**, 28 checks passed, 6 not applicable.
* **Top (`ldec_top`): SIGNOFF PASS**, 29 checks passed, 5 not applicable.
* **Own checks: all passed** in the same run, the spare check among them.

A second sign-off of each level on that build without `--record`, each
with its own `--out` (run 29, `runs/29_record.rst`), passed the record
check at both levels. `tb/` equals the lock but for `tb/pending`, which
holds no row.

## Targets and results

Figures are from run 28 (release 2.1, 790d402), at SS (0.63 V, 100 C) for
setup and FF for hold, with the 35 ps and 8 ps uncertainties and 5%
derates. Paths that touch the SRAMs rest on their typical-only timing
views, and the power and IR figures on the SRAM and PHY estimates.
`runs/28_release.rst` sets each figure against release 2.0's (run 23).

| target | limit | measured | source in run 28 |
|---|---|---|---|
| core clock 1.0 GHz, setup (tile / top / flat) | slack >= 0 | +43.3 / +149.9 / +49.7 ps | tile and top sign-off, `check-flat-timing` |
| hold (tile / top / flat) | slack >= 0 | +10.4 / +19.1 / +10.4 ps | tile and top sign-off, `check-flat-timing` |
| AXI4-Lite 500 MHz (2:1), scan shift 100 MHz | slack >= 0 | met in both modes at SS, TT and FF; flat shift setup +257.0 ps | top sign-off, slack; `check-flat-timing` |
| uncertainty, OCV | 35 / 8 ps, 5% | in the SDC of both levels | sign-off sdc check |
| result port / AXI4-Lite budgets | 455 / 1,030 ps | met | top sign-off, slack and sdc |
| insertion to every flop and macro clock pin, PHY's 110 ps included | <= 595 ps | 388.4 to 433.8 ps over 46,776 flop, 40 SRAM and the PHY's pins (PHY 433.8 ps with its 110 ps) | `check-flat-timing`, SS |
| skew | <= 100 ps | 45.4 ps (69.1 ps at FF); `axi_clk` 8.6 ps | `check-flat-timing` |
| clock shares, top to a tile pin / inside a tile | 265 / 235 ps (Tile budgets) | 189.6 to 215.1 / up to 209.1 ps | `make handoff` |
| SLVT share (tile / top / chip), spares counted | <= 28% | 5.4 / 6.1 / 5.5% | `check-slvt` |
| tile utilization | 54% | 55.1% of the core placed, 54.8% without spares | `tile-check` |
| channels (tile macros / top) | <= 12 um | 10.71 / 11.66 um | `tile-check`, `top-check` |
| outline | about 4:3 | 542.16 x 410.40 um, 1.321:1 | `top-check` |
| die area (tile / top) | <= 20,800 / 225,000 um2 | 20,641 / 222,502 um2 | sign-off goals |
| routing layers | tile M1-M6, top M1-M7, M8/M9 power | held | sign-off routing |
| static IR (tile / top / PHY pins) | 1.0 / 2.0 / 2.0% | 0.45% VDD, 0.36% VSS / 1.42% VDD, 1.59% VSS / 0.76% VDD, 1.59% VSS | tile and top sign-off, `check-phy-ir` |
| readout cycles, worst pattern | <= 6,000 | 4,653 tile, 4,664 top | sign-off bench |
| PHY to ingest | 7 cycles | 7 | `check-latency` |
| PHY interface slack, both modes, SS and FF | >= 0 | rx_data setup +647.3, hold +51.5 ps; controls setup +437.3, hold +72.7 ps | `make top-report` |
| scan chains (tile / top) | shift through every chain | 4 of 1,408 to 1,409 / 16 of 2,934 to 2,936 flops; 80 / 36 spare flops excluded | `check-scan-tile`, `check-scan-top` |
| spare cells, 1% to 2% of cells (tile / top) | the rule wins | 520, 1.57% / 234, 1.97% | `check-spares` |
| function flop to a complete spare group (tile / top) | <= 30 um | 24.33 / 24.41 um | `check-spares` |
| mutants caught, all / control (tile / top) | >= 85 / 70% | 96.7 / 95% / 93.3 / 90% | sign-off mutants |
| coverage, lines / branches (tile / top) | >= 90 / 90% | 99.7 / 98.9% / 98.5 / 95.6% | sign-off coverage |
| power (tile / top) | estimate | 43.1 / 416.3 mW | sign-off power |

## Open items

`tb/pending` holds no row: nothing is open in sign-off. What remains weak
or rests on estimates:

* DRC, in each sign-off run, checks a fifth of the windows. On the 2.1
  layouts, run 28's draw and 22 seeded tile draws (run 30, every one
  passed) reached 153 of the tile's 234 windows; the top has only run 28's
  draw, 462 of 2,310. Of the windows that hold standard cells or routing,
  **77 of the tile's 230 and 1,784 of the top's 2,236 were not drawn and
  not checked**. The seeded top draws were lost when the disk filled
  (run 30), and the tile's count was still rising.
* The spare rule holds for the first fix near each flop. In the top 16 of
  the 18 groups are the only group within 30 um of some flop, so after a
  fix has spent one, a second fix nearby may reach up to 100 um (4 of 40
  groups and 37.9 um in the tile). No metal-only fix has been made on
  these layouts, and the functional ECO path was tried only without a
  patch (run 27).
* The SRAMs have typical-only timing views, and the SRAM and PHY power
  figures are estimates (6.86, 3.43 and 68.6 mW), so the slack of SRAM
  paths, the power and the IR figures are estimates too. The PHY's timing
  views are the 875 MHz grade's, which the PHY is taken to hold at
  16 Gb/s. The fakeram GDS cells have no drawn contents. The kit has no
  LVS deck: sign-off traced the GDS's metal to the cells' pins and
  extracted no devices.
* Mutants left alive: two in the tile and four in the top, each with its
  reason in the review's table; none changes what the specification
  defines, so no test can catch it.
* The top's own logic is about 6,500 cells, half the early estimate of
  13,000; nothing was added to reach a size.

## Earlier releases

| release | commit | grade | signed off in |
|---|---|---|---|
| 2.0 | f77c37d | 1.0 GHz, no spare cells | run 23 |
| 1.1 | 2377494 | 875 MHz, RESULT_FLAGS | run 15 |
| 1.0 | 50071cc | 875 MHz | run 12 |

To build one, check out its commit into a clone that has the repository's
history and run that commit's own `make signoff` with an empty `build/`.
Release 1.1's make rebuilds release 1.0 from its commit first, since 1.1
is a functional ECO on 1.0's routed top. In this tree, a later functional
ECO names its base in one variable, `make top-eco ECO_BASE=<commit>`
(integration notes, section Functional ECO); on a 2.1 base it keeps the
spare cells.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), port tables (`interface.rst`), tile budgets, integration notes, design review, tile and top floorplan notes |
| `rtl/` | SystemVerilog RTL: `tile/`, `top/`, and the wrappers in `common/` |
| `eco/` | the patches of a functional ECO, applied by make to a copy (empty in releases 2.0 and 2.1) |
| `tb/` | reference model, stimulus package, tile and top benches, PHY and SRAM simulation models, and the pending list |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and make includes, by level |
| `views/` | the PHY's LEF and Liberty, written by `scripts/gen_phy_views.py` |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks, path classes and the DRC window count |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/` | inputs of the project's own checks (`cases/`) |

## Building and testing

The test command is `make ci`. It runs sign-off's function checks on both
levels, the tile flow through placement with its spare groups and its own
checks (placement, floorplan rules, spare cells), the equivalence proof of
that netlist with the spares in, sign-off's early checks on both levels,
the floorplan rules of both levels, the scan, reset, latency, SLVT, PHY IR,
spare and tile bench checks with their bad inputs, and ends with a line
`N passed, N failed`. A sign-off run in CI passes when it ends partial, or
open on listed items only, and prints every open item; with `tb/pending`
empty, any bench run that fails in sign-off's simulator fails CI. On a
clean checkout at 790d402 with an empty `build/` and an empty HOME,
`.ci/run` took 15 min 9 s (25 passed, 0 failed; the top's function check,
about 900 s, is the longest and runs beside the rest), beside the release
run 28 and DRC draws.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
the whole sign-off and the project's own scripts (floorplan rules, scan
shift through every chain, four-state reset, SLVT share, flat timing with
insertion and skew, PHY latency, IR at the PHY's pins, the tile bench in
the project's simulator and the spare cells). `make -j2 signoff` lets the
tile's sign-off run beside the top's layout; the release run (run 28) took
102 min 4 s, most of it in the two sign-off runs. `make help` lists the stages. Every stage writes
under `build/`, which on a development machine is a link made by hand to a
folder under `/var/cache`, so that a clean checkout starts empty.

`make handoff` collects the chip's views of both levels from their final
layouts into `build/handoff`, each level's spare list among them, and reads
each one back (run 28's build: 179 passed, 0 failed). The integration
notes describe them.

`make bench-periods` runs every bench run of both designs at seven periods
from 0.8 to 1.5 ns in the project's simulator and in sign-off's, and
compares the tile's inputs with an older bench's (run 22); it is not part
of `make signoff`.

The project needs the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD, Yosys, Verilator, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis,
layout, simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).
