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
layout (run 19); the tile's picture, `doc/images/ldec_tile.png`, by
`make tile-images`.

## Release 2.0

Release 2.0 is commit e3c8423. It is release 1.1's function
(RESULT_FLAGS, ID 0x4C44_0101) with `clk` at 1.0 GHz and `axi_clk` at
500 MHz, because the controller's next link generation runs the PHY's
lanes at 16 Gb/s. No RTL changed: both levels were synthesized and laid
out again at the new period (specification, Change history; runs 17 to
19).

**Release 2.0 is not signed off.** One `make -j2 signoff
SIGNOFF_FLAGS=--record` on a clean clone at e3c8423 with an empty `build/`
(run 19, `runs/19_release.rst`) gave the verdicts below, and a second clean
`make -j2 signoff` without `--record` at eaada19 (run 20,
`runs/20_record.rst`, sign-off 1.6d) gave the same verdicts, with the
record check passing at both levels (17 of 17 items each):

* **Tile (`ldec_tile`): SIGNOFF OPEN**, 24 checks passed (25 in run 20 with record), open: bench,
  coverage, mutants and gatesim. All four rest on one run of the locked
  bench, `+test=resets`, which sign-off's simulator fails at 1.0 ns: it runs
  the bench's delayed drives in initial blocks (`x <= #(drive_ns) v`) as
  blocking delays, so in the item `access_first_cycle` five drives of a
  fifth of a period each end on the next clock edge, and the tile takes
  round beat 0 twice and flags the shot as the specification asks. The
  bench passes in sign-off only where rounding ends the five drives before
  the edge, as at 1.142 ns. In the project's simulator, which follows the
  standard, the run passes at 1.0 ns on the RTL and on the synthesized and
  final netlists (`make check-bench-tile`). The rows in `tb/pending` start
  with `tool:`. The bench is locked, so the fix belongs to its owners.
* **Top (`ldec_top`): SIGNOFF OPEN**, 28 checks passed (29 in run 20 with record), open: levels,
  which is open because the tile's run is. Every check of the top's own
  passed, its bench, coverage, mutants (93.3% / 90%) and gatesim among them.
* **Own checks: all passed** in the same run, `check-bench-tile` among them.

Every other sign-off check passed at both levels: timing in both modes at
SS, TT and FF, electrical rules, clocks, constraints, equivalence, rtl,
placement, routing, grid, static IR, power, DRC and LVS. Timing closed at
both levels and flat at the first re-implementation (run 18), with no ECO
stage needed on the routed databases.

## Targets and results

Figures are from run 19 (release 2.0, e3c8423), at SS (0.63 V, 100 C) for
setup and FF for hold, with the 35 ps and 8 ps uncertainties and 5%
derates. The release run's layouts are byte for byte those of run 18's
development build. Paths that touch the SRAMs rest on their typical-only
timing views, and the power and IR figures on the SRAM and PHY estimates.

| target | limit | measured | source in run 19 |
|---|---|---|---|
| core clock 1.0 GHz, setup (tile / top / flat) | slack >= 0 | +40.4 / +68.3 / +55.8 ps | tile and top sign-off, `check-flat-timing` |
| hold (tile / top / flat) | slack >= 0 | +9.7 / +18.9 / +9.7 ps | tile and top sign-off, `check-flat-timing` |
| AXI4-Lite 500 MHz (2:1), scan shift 100 MHz | slack >= 0 | met in both modes at SS, TT and FF; flat shift setup +262.2 ps | top sign-off, slack; `check-flat-timing` |
| uncertainty, OCV | 35 / 8 ps, 5% | in the SDC of both levels | sign-off sdc check |
| result port / AXI4-Lite budgets | 455 / 1,030 ps | met | top sign-off, slack and sdc |
| insertion to every flop and macro clock pin, PHY's 110 ps included | <= 595 ps | 397.3 to 452.2 ps over 46,776 flop, 40 SRAM and the PHY's pins (PHY 403.5 ps with its 110 ps) | `check-flat-timing`, SS |
| skew | <= 100 ps | 54.9 ps (49.0 ps at FF); `axi_clk` 5.4 ps | `check-flat-timing` |
| clock shares, top to a tile pin / inside a tile | 265 / 235 ps (Tile budgets) | 213.7 to 236.5 / up to 209.1 ps | `make handoff` |
| SLVT share (tile / top / chip) | <= 28% | 6.3 / 6.6 / 6.3% | `check-slvt` |
| tile utilization | 54% | 54.7% of the core, placed | `tile-check` |
| channels (tile macros / top) | <= 12 um | 10.71 / 11.66 um | `tile-check`, `top-check` |
| outline | about 4:3 | 542.16 x 410.40 um, 1.321:1 | `top-check` |
| die area (tile / top) | <= 20,800 / 225,000 um2 | 20,641 / 222,502 um2 | sign-off goals |
| routing layers | tile M1-M6, top M1-M7, M8/M9 power | held | sign-off routing |
| static IR (tile / top / PHY pins) | 1.0 / 2.0 / 2.0% | 0.35 / 1.41% VDD, 1.59% VSS / 0.76% VDD, 1.59% VSS | tile and top sign-off, `check-phy-ir` |
| readout cycles, worst pattern | <= 6,000 | 4,653 tile, 4,664 top | sign-off bench |
| PHY to ingest | 7 cycles | 7 | `check-latency` |
| PHY interface slack, both modes, SS and FF | >= 0 | rx_data setup +638.5, hold +47.7 ps; controls setup +420.1, hold +125.5 ps | `make top-report` on the release build |
| scan chains (tile / top) | shift through every chain | 4 of 1,408 to 1,409 / 16 of 2,934 to 2,936 flops | `check-scan-tile`, `check-scan-top` |
| mutants caught, all / control (tile / top) | >= 85 / 70% | not judged on the tile (see above) / 93.3 / 90% | sign-off mutants |
| power (tile / top) | estimate | 42.9 / 414.5 mW | sign-off power |

`runs/19_release.rst` holds release 1.1 at 875 MHz against release 2.0 at
1.0 GHz, `runs/19_paths.rst` the worst paths, `runs/20_record.rst` the
second clean sign-off without `--record`, and `runs/21_drc_draws.rst` the
DRC draws on the 2.0 layouts.

## Open items

`tb/pending` holds the tile's five `tool:` rows for the four checks above. What else remains
weak or rests on estimates:

* The tile's coverage and mutants were not measured at 1.0 GHz, since
  sign-off judges them only when every bench run passes. The tile's RTL
  and bench are release 1.1's byte for byte, and in run 15 (at 1.142 ns)
  they reached the coverage bar and caught 29 of 30 and 19 of 20 mutants.
* DRC, in each sign-off run, checks a fifth of the windows. With the
  seeded draws of run 21 (16 on the tile, 6 on the top, every one passed),
  143 of the tile's 234 windows (61.1%) and 1,629 of the top's 2,310 (70.5%)
  were drawn; coverage was still rising when the draws stopped, and the
  rest were not checked. The tile's undrawn windows lie almost all over its
  SRAMs, whose GDS cells are empty.
* The SRAMs have typical-only timing views, and the SRAM and PHY power
  figures are estimates (6.86, 3.43 and 68.6 mW, the 875 MHz figures
  scaled by 8/7), so the slack of SRAM paths, the power and the IR figures
  are estimates too. The PHY's timing views are the 875 MHz grade's, which
  the PHY is taken to hold at 16 Gb/s. The fakeram GDS cells have no drawn
  contents. The kit has no LVS deck: sign-off traced the GDS's metal to
  the cells' pins and extracted no devices.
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
partial, or open on listed items only, and prints every open item. On a clean checkout with an empty `build/` and an
empty HOME, `.ci/run` at e3c8423 took 13 min 12 s (23 passed, 0 failed;
the top's function check, 792 s, is the longest and runs beside the rest).
At d62c315 it passed again (23 passed, 0 failed) in 24 min 20 s, run at
lower priority beside four DRC draws.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
the whole sign-off and the project's own scripts (floorplan rules, scan
shift through every chain, four-state reset, SLVT share, flat timing with
insertion and skew, PHY latency, IR at the PHY's pins and the tile bench in
the project's simulator). `make -j2 signoff` lets the tile's sign-off run
beside the top's layout; the release run (run 19) took 94 min 31 s, most of it
in the two sign-off runs. `make help` lists the stages. Every stage writes
under `build/`, which on a development machine is a link made by hand to a
folder under `/var/cache`, so that a clean checkout starts empty.

`make handoff` collects the chip's views of both levels from their final
layouts into `build/handoff` and reads each one back. The integration notes
describe them.

The project needs the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD, Yosys, Verilator, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis,
layout, simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).
