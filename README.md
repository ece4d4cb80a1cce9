# Logical-readout decoder

`ldec_top` is the closing decoder of a surface-code controller: at the end of
an experiment it closes the Z-check history of eight distance-9 patches with a
layer derived from the data-qubit measurements, decodes each patch with
union-find, and returns each corrected logical Z outcome to the feed-forward
controller. It is one hardened block in ASAP7 holding eight copies of the
hardened tile `ldec_tile` (one per patch: four 256x128 node banks, a
256x64 merge log, four growth lanes and a one-cycle root table), the top's
own receive path, spine, result collection and AXI4-Lite registers, and a
black-box receive PHY. Release 2.0 is its 1.0 GHz grade; releases 1.0 and
1.1 are the 875 MHz deliverables.

![ldec_top layout](doc/images/ldec_top.png)

The top, 542.16 x 410.40 um (1.32:1): eight tiles (green) in two rows facing
the spine of top logic (yellow), the north row mirrored, and the PHY (red) at
the spine's west end. Written by `make top-images` from release 2.0's final
layout; run 23's build wrote it, and the tile's picture
`doc/images/ldec_tile.png` by `make tile-images`, byte for byte as
committed.

## Release 2.0

Release 2.0 is commit f77c37d, **signed off at 1.0 GHz at both levels**.
It is release 1.1's function (RESULT_FLAGS, ID 0x4C44_0101) with `clk` at
1.0 GHz and `axi_clk` at 500 MHz, because the controller's next link
generation runs the PHY's lanes at 16 Gb/s. No RTL changed: both levels
were synthesized and laid out again at the new period (specification,
Change history; runs 17 to 19), and the tile bench drives its inputs
through delayed continuous assignments (run 22).

One `make -j2 signoff SIGNOFF_FLAGS=--record` on a clean clone at f77c37d
with an empty `build/` (run 23, `runs/23_release.rst`) gave:

* **Tile (`ldec_tile`): SIGNOFF PASS**, 28 checks passed, 6 not applicable.
* **Top (`ldec_top`): SIGNOFF PASS**, 29 checks passed, 5 not applicable.
* **Own checks: all passed** in the same run.

A second sign-off of each level on that build without `--record`, each
with its own `--out` (run 24, `runs/24_record.rst`), passed the record
check at both levels. `tb/pending` holds no row.

Runs 19 and 20 had ended OPEN at the tile on the bench's `+test=resets`
alone, which fails in sign-off's simulator at 1.0 ns. The fault was the
bench's: it drove each tile input with a delayed nonblocking assignment in
its tasks (`x <= #(drive_ns) v`), which counts on the standard's
scheduling. Sign-off's simulator, as its help names it, runs those as
blocking delays, so the delays of a task's drives added up, and in item
`access_first_cycle` five drives in a row ended on the next clock edge.
Those runs' records called it a fault of the sign-off command and listed
it with `tool:` rows; that was wrong, and the rows are gone. The tile
bench now sets bench variables at the edge and delayed continuous
assignments carry them to the pins a fifth of a period later, as the top
bench does. Every bench run of both designs passes at 0.8, 0.9, 1.0, 1.1,
1.142, 1.2 and 1.5 ns in both simulators, and in the project's simulator
the tile's inputs at every edge equal the old bench's (run 22; review
table, P5).

## Targets and results

Figures are from run 23 (release 2.0, f77c37d), at SS (0.63 V, 100 C) for
setup and FF for hold, with the 35 ps and 8 ps uncertainties and 5%
derates. The release run's final DEF, GDS and netlists are byte for byte
those of run 20's build (GDS header dates aside), and its timing figures
equal those of runs 19 and 20. Paths that touch the SRAMs rest on their
typical-only timing views, and the power and IR figures on the SRAM and PHY estimates.

| target | limit | measured | source in run 23 |
|---|---|---|---|
| core clock 1.0 GHz, setup (tile / top / flat) | slack >= 0 | +40.4 / +68.3 / +55.8 ps | tile and top sign-off, `check-flat-timing` |
| hold (tile / top / flat) | slack >= 0 | +9.7 / +18.9 / +9.7 ps | tile and top sign-off, `check-flat-timing` |
| AXI4-Lite 500 MHz (2:1), scan shift 100 MHz | slack >= 0 | met in both modes at SS, TT and FF; flat shift setup +262.2 ps | top sign-off, slack; `check-flat-timing` |
| uncertainty, OCV | 35 / 8 ps, 5% | in the SDC of both levels | sign-off sdc check |
| result port / AXI4-Lite budgets | 455 / 1,030 ps | met | top sign-off, slack and sdc |
| insertion to every flop and macro clock pin, PHY's 110 ps included | <= 595 ps | 397.3 to 452.2 ps over 46,776 flop, 40 SRAM and the PHY's pins (PHY 403.5 ps with its 110 ps) | `check-flat-timing`, SS |
| skew | <= 100 ps | 54.9 ps (49.0 ps at FF); `axi_clk` 5.4 ps | `check-flat-timing` |
| clock shares, top to a tile pin / inside a tile | 265 / 235 ps (Tile budgets) | 213.7 to 236.5 / up to 209.1 ps | `make handoff` on run 23's build (169 passed) |
| SLVT share (tile / top / chip) | <= 28% | 6.3 / 6.6 / 6.3% | `check-slvt` |
| tile utilization | 54% | 54.7% of the core, placed | `tile-check` |
| channels (tile macros / top) | <= 12 um | 10.71 / 11.66 um | `tile-check`, `top-check` |
| outline | about 4:3 | 542.16 x 410.40 um, 1.321:1 | `top-check` |
| die area (tile / top) | <= 20,800 / 225,000 um2 | 20,641 / 222,502 um2 | sign-off goals |
| routing layers | tile M1-M6, top M1-M7, M8/M9 power | held | sign-off routing |
| static IR (tile / top / PHY pins) | 1.0 / 2.0 / 2.0% | 0.35 / 1.41% VDD, 1.59% VSS / 0.76% VDD, 1.59% VSS | tile and top sign-off, `check-phy-ir` |
| readout cycles, worst pattern | <= 6,000 | 4,653 tile, 4,664 top | sign-off bench |
| PHY to ingest | 7 cycles | 7 | `check-latency` |
| PHY interface slack, both modes, SS and FF | >= 0 | rx_data setup +638.5, hold +47.7 ps; controls setup +420.1, hold +125.5 ps | `make top-report`, in run 23 |
| scan chains (tile / top) | shift through every chain | 4 of 1,408 to 1,409 / 16 of 2,934 to 2,936 flops | `check-scan-tile`, `check-scan-top` |
| mutants caught, all / control (tile / top) | >= 85 / 70% | 96.7 / 95% / 93.3 / 90% | sign-off mutants |
| coverage, lines / branches (tile / top) | >= 90 / 90% | 99.7 / 98.9% / 98.5 / 95.6% | sign-off coverage |
| power (tile / top) | estimate | 42.9 / 414.4 mW | sign-off power |

`runs/19_release.rst` holds release 1.1 at 875 MHz against release 2.0 at
1.0 GHz and `runs/19_paths.rst` the worst paths; `runs/22_bench_drives.rst`
the tile bench's drives at seven periods, `runs/23_release.rst` the release
run, `runs/24_record.rst` the record check, and `runs/21_drc_draws.rst` and
`runs/25_drc_draws.rst` the DRC draws on the 2.0 layouts.

## Open items

`tb/pending` holds no row: nothing is open in sign-off. What remains weak
or rests on estimates:

* DRC, in each sign-off run, checks a fifth of the windows. The seeded
  draws of runs 21 and 25 (53 on the tile, 10 on the top, every one
  passed) reached 178 of the tile's 234 windows and 1,962 of the top's
  2,310. Of the windows that hold standard cells or routing, **55 of the
  tile's 231 and 323 of the top's 2,231 were not drawn and not checked**
  (run 25 maps them; most of the tile's lie over its SRAMs). The top's
  count was still rising by 60 windows a draw when the draws stopped.
* The SRAMs have typical-only timing views, and the SRAM and PHY power
  figures are estimates (6.86, 3.43 and 68.6 mW, the 875 MHz figures
  scaled by 8/7), so the slack of SRAM paths, the power and the IR figures
  are estimates too. The PHY's timing views are the 875 MHz grade's, which
  the PHY is taken to hold at 16 Gb/s. The fakeram GDS cells have no drawn
  contents. The kit has no LVS deck: sign-off traced the GDS's metal to
  the cells' pins and extracted no devices.
* Mutants left alive: two in the tile and four in the top, each with its
  reason in the review's table; none changes what the specification
  defines, so no test can catch it.
* The top's own logic is about 6,500 cells, half the early estimate of
  13,000; nothing was added to reach a size.

## Releases 1.0 and 1.1

Release 1.0 is commit 50071cc (run 12) and release 1.1 commit 2377494
(run 15), both signed off at 875 MHz at both levels. To build either,
check out its commit into a clone that has the repository's history and
run `make signoff` there: release 1.1's make rebuilds release 1.0 from its
commit first, since 1.1 is a functional ECO on 1.0's routed top. In this
tree, a later functional ECO on release 2.0 names its base in one
variable, `make top-eco ECO_BASE=<commit>` (integration notes, section
Functional ECO).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), port tables (`interface.rst`), tile budgets, integration notes, design review, tile and top floorplan notes |
| `rtl/` | SystemVerilog RTL: `tile/`, `top/`, and the wrappers in `common/` |
| `eco/` | the patches of a functional ECO, applied by make to a copy (empty in release 2.0) |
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
levels, the tile flow through global placement with its own checks, the
equivalence proof of that netlist, sign-off's early checks on both levels,
and the floorplan rules of both levels, the scan, reset, latency, SLVT,
flat timing, PHY IR and tile bench checks with their bad inputs, and ends
with a line `N passed, N failed`. A sign-off run in CI passes when it ends
partial, or open on listed items only, and prints every open item; with
`tb/pending` empty, any bench run that fails in sign-off's simulator fails
CI. On a clean checkout with an empty `build/` and an empty HOME,
`.ci/run` at ec59132 took 12 min 27 s (23 passed, 0 failed; the top's function check, 747 s, is the longest and runs beside the rest), beside the record check of run 24 and DRC draws.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
the whole sign-off and the project's own scripts (floorplan rules, scan
shift through every chain, four-state reset, SLVT share, flat timing with
insertion and skew, PHY latency, IR at the PHY's pins and the tile bench in
the project's simulator). `make -j2 signoff` lets the tile's sign-off run
beside the top's layout; the release run (run 23) took 89 min 22 s, most of it
in the two sign-off runs. `make help` lists the stages. Every stage writes
under `build/`, which on a development machine is a link made by hand to a
folder under `/var/cache`, so that a clean checkout starts empty.

`make handoff` collects the chip's views of both levels from their final
layouts into `build/handoff` and reads each one back (run 23's build: 169
passed, 0 failed). The integration notes describe them.

`make bench-periods` runs every bench run of both designs at seven periods
from 0.8 to 1.5 ns in the project's simulator and in sign-off's, and
compares the tile's inputs with an older bench's (run 22); it is not part
of `make signoff`.

The project needs the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD, Yosys, Verilator, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis,
layout, simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).
