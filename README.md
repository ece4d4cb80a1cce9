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
`make tile-images`. Release 2.2 changes none of the cells that these show.

![release 2.2 metal-only ECO](doc/images/ldec_top_eco.png)

Release 2.2's change, over the box that holds every pin of the 14
rerouted nets: those nets in cyan, the five used spares of group `g04` in
green, other spares in magenta. Written by `make top-images` from the final
layout of run 31, which run 32's equals byte for byte.

## Release 2.2

Release 2.2 is commit d1be17d, **signed off at 1.0 GHz at both levels**,
with ID 0x4C44_0102. It adds STATUS [17] ALIGN_LOST, which is 1 while
ALIGN_LOSSES is non-zero (specification, section Alignment lost), as a
**metal-only ECO on release 2.1's routed top**: the base layers of both
levels and every layer of the tiles are release 2.1's, and only **M1, M2,
M3 and M4 and the vias V1, V2 and V3** of the top changed, so those seven
masks are the ones to make again.

* The RTL change is a patch in `eco/` that make applies to a copy; `rtl/`
  stays release 2.1's. The gate-level change is the pin table
  `eco/release_2_2_spares.txt`, derived by hand from release 2.1's final
  netlist: 22 pins moved, 5 nets made, 5 cells of spare group `g04` used
  (the scan flop that holds ALIGN_LOST, with its scan multiplexer as the
  hold and load select, an inverter, `AO22`, `AO32`, `OA332`), no cell
  added, moved, resized or removed.
* `make top-eco-metal` (flow/ldec_top/eco_metal.tcl) runs on release 2.1's
  final top, which make rebuilds from 790d402 and holds to its digests. It
  refuses a spent spare, a missing net or a floating pin before any edit,
  wires again only the 14 nets whose pins changed, on M2 to M4, and keeps
  the fill. The integration notes (section Spare cells and metal-only
  ECOs) give the steps as run.
* Every function flop still lies within 30 um of a complete spare group
  (24.76 um, against 24.41 um in 2.1); `g04` was chosen for that.
* Sign-off's `frozen` check holds the top to release 2.1's final DEF:
  ports, placement, base layers, clock tree (the new sink excepted), pins,
  pin order, outline, and the layers V0 and V4 to Pad.

One `make -j2 signoff SIGNOFF_FLAGS=--record` on a clean clone at d1be17d
with an empty `build/` (run 32, `runs/32_release.rst`) took 89 min 13 s
and gave:

* **Tile (`ldec_tile`): SIGNOFF PASS**, 28 checks passed, 6 not applicable.
  Its final DEF, netlist and GDS equal release 2.1's digests.
* **Top (`ldec_top`): SIGNOFF PASS**, 30 checks passed, 4 not applicable,
  with **frozen passing** (21 of 21 items: base layers, placement, ports,
  pins, outline, clock tree but the new sink, layers V0 and V4 to Pad;
  0 cells added, removed, resized or moved; 14 nets rerouted).
* **Own checks: all passed** in the same run, among them the base's
  digests, the changed layers, the spare check and flat timing.

A second sign-off of each level on that build without `--record`, each
with its own `--out` (run 33, `runs/33_record.rst`), gave SIGNOFF PASS at
both levels (tile 29, top 31 checks passed) with record 17 of 17 at each,
frozen 21 of 21 again on the top.

Commits after d1be17d change only documents, run records, runs/signoff.csv,
the layout digests, make's help text and the hand-off's bad cases
(`flow/handoff.mk`, which `make signoff` does not run).

The patched RTL's synthesis and the ECO netlist pass sign-off's
equivalence, and CI's proof of the ECO netlist against the patched RTL
(`make eco-equiv`) passes while the base's netlist is refused. A review of
the change by a fresh reviewer found no serious fault (rows M1 to M5 of
the design review). `tb/` equals the lock where the lock holds it, and
`tb/pending` holds no row.

## Targets and results

Figures are from run 32 (release 2.2, d1be17d), at SS (0.63 V, 100 C) for
setup and FF for hold, with the 35 ps and 8 ps uncertainties and 5%
derates. Paths that touch the SRAMs rest on their typical-only timing
views, and the power and IR figures on the SRAM and PHY estimates.
`runs/32_release.rst` sets the figures that the change can move against
release 2.1's (run 28).

| target | limit | measured | source in run 32 |
|---|---|---|---|
| core clock 1.0 GHz, setup (tile / top / flat) | slack >= 0 | +43.3 / +105.3 / +49.7 ps | tile and top sign-off, `check-flat-timing` |
| hold (tile / top / flat) | slack >= 0 | +10.4 / +19.1 / +10.4 ps | tile and top sign-off, `check-flat-timing` |
| AXI4-Lite 500 MHz (2:1), scan shift 100 MHz | slack >= 0 | met in both modes at SS, TT and FF; flat shift setup +257.0 ps | top sign-off, slack; `check-flat-timing` |
| uncertainty, OCV | 35 / 8 ps, 5% | in the SDC of both levels | sign-off sdc check |
| result port / AXI4-Lite budgets | 455 / 1,030 ps | met | top sign-off, slack and sdc |
| insertion to every flop and macro clock pin, PHY's 110 ps included | <= 595 ps | 388.4 to 433.8 ps over 46,777 flop, 40 SRAM and the PHY's pins | `check-flat-timing`, SS |
| skew | <= 100 ps | 45.4 ps (69.1 ps at FF); `axi_clk` 8.6 ps | `check-flat-timing` |
| new clock sink (ALIGN_LOST flop) | on a leaf of `clk` | 407.8 ps at SS; its leaf's other sinks 405.9 to 407.4 ps (405.2 to 406.1 in 2.1) | `make top-eco-clock` (run 31's build) |
| metal-only change | base layers of both levels kept | 0 cells added, removed, resized or moved; 14 nets rerouted; M1 to M4, V1 to V3 changed | sign-off frozen, `top-eco-changes` |
| SLVT share (tile / top / chip), spares counted | <= 28% | 5.4 / 6.1 / 5.5% | `check-slvt` |
| tile utilization | 54% | 55.1% of the core placed, 54.8% without spares | `tile-check` |
| channels (tile macros / top) | <= 12 um | 10.71 / 11.66 um | `tile-check`, `top-check` |
| outline | about 4:3 | 542.16 x 410.40 um, 1.321:1 | `top-check` |
| die area (tile / top) | <= 20,800 / 225,000 um2 | 20,641 / 222,502 um2 | sign-off goals |
| routing layers | tile M1-M6, top M1-M7, M8/M9 power | held | sign-off routing |
| static IR (tile / top / PHY pins) | 1.0 / 2.0 / 2.0% | 0.45% / 1.59% / 0.76% VDD, 1.59% VSS | tile and top sign-off, `check-phy-ir` |
| readout cycles, worst pattern | <= 6,000 | 4,653 tile, 4,664 top | sign-off bench |
| PHY to ingest | 7 cycles | 7 | `check-latency` |
| scan chains (tile / top) | shift through every chain | 4 of 1,408 to 1,409 / 16 of 2,934 to 2,936 flops; 80 / 36 spare flops excluded, one of the top's used by the ECO | `check-scan-tile`, `check-scan-top` |
| spare cells, 1% to 2% of cells (tile / top) | the rule wins | 520, 1.57% / 234, 1.97%; 5 used | `check-spares` |
| function flop to a complete spare group (tile / top) | <= 30 um | 24.33 / 24.76 um (24.41 before the change) | `check-spares` |
| mutants caught, all / control (tile / top) | >= 85 / 70% | 96.7 / 95% / 93.3 / 90% | sign-off mutants |
| coverage, lines / branches (tile / top) | >= 90 / 90% | 99.7 / 98.9% / 98.5 / 95.6% | sign-off coverage |
| power (tile / top) | estimate | 43.1 / 416.3 mW | sign-off power |

## Open items

`tb/pending` holds no row: nothing is open in sign-off. What remains weak
or rests on estimates:

* DRC, in each sign-off run, checks a fifth of the windows, and seeded
  draws add others (run 34). All 22 top windows that hold wires of the
  rerouted nets were drawn and passed. Of the windows that hold standard
  cells or routing, **908 of the top's 2,236 and 77 of the tile's 230 were
  not drawn and are not checked** (runs 34 and 30).
* The spare rule holds after this fix: every function flop lies within
  24.76 um of a complete group. A second fix near the read logic would
  find the nearest complete group up to 100 um away, as release 2.1's
  review found (row S2).
* The ALIGN_LOST flop is a spare scan flop on no chain, and its scan
  inputs carry function nets, so scan neither loads nor observes it (review
  row M5). Sign-off searches the shift mode for crossings because of it,
  and the resets' entry for that mode is listed with its reason, not
  verified.
* The detour to group `g04` makes STATUS [17]'s read path the top's worst
  (setup +105.3 ps, 44.6 ps below release 2.1's +149.9 ps); the nearest
  group would have cost about 11 ps but broken the spare rule (run 31).
* The project's own equivalence proof of a metal ECO runs without hints,
  since neither synthesis names both sides; it passes in about two
  minutes.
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

## Releases

| release | commit | grade | ID | signed off in |
|---|---|---|---|---|
| 2.2 | d1be17d | 1.0 GHz, STATUS [17] ALIGN_LOST, metal-only ECO on 2.1 (M1 to M4, V1 to V3) | 0x4C44_0102 | run 32 |
| 2.1 | 790d402 | 1.0 GHz, spare cells | 0x4C44_0101 | run 28 |
| 2.0 | f77c37d | 1.0 GHz, no spare cells | 0x4C44_0101 | run 23 |
| 1.1 | 2377494 | 875 MHz, RESULT_FLAGS | 0x4C44_0101 | run 15 |
| 1.0 | 50071cc | 875 MHz | 0x4C44_0100 | run 12 |

To build one, check out its commit into a clone that has the repository's
history and run that commit's own `make signoff` with an empty `build/`.
Releases 1.1 and 2.2 rebuild their base from its commit first (1.0 and
2.1), since each is an ECO on its base's routed top; releases 2.0 and 2.1
are laid out by the plain flow. In this tree `ECO_BASE` names the base
(790d402 by default) and `ECO_KIND` the kind of change (`metal`, or
`netlist` for a functional ECO as in release 1.1; integration notes,
section Functional ECO).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), port tables (`interface.rst`), tile budgets, integration notes, design review, tile and top floorplan notes |
| `rtl/` | SystemVerilog RTL: `tile/`, `top/`, and the wrappers in `common/` |
| `eco/` | an ECO's RTL patch, which make applies to a copy, and a metal-only ECO's pin table (release 2.2's) |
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
the floorplan rules of both levels, release 2.1 rebuilt as the base with
its digests checked on a bad record, the metal-only ECO with a bad patch
table that must be refused, the equivalence proof of the ECO's final top
against the patched RTL and of the base's against it (which must fail),
the scan, reset, latency, SLVT, PHY IR, spare and tile bench checks with
their bad inputs, and ends with a line `N passed, N failed`. A sign-off
run in CI passes when it ends partial, or open on listed items only, and
prints every open item; with `tb/pending` empty, any bench run that fails
in sign-off's simulator fails CI. On a clean checkout at d1be17d with an
empty `build/` and an empty HOME, `.ci/run` took 13 min 17 s (29 passed,
0 failed), beside the release run 32.

`make signoff` builds the release from a clean checkout: release 2.1 from
its commit as the base (`ECO_BASE`), the tile to GDS and views, the
patched RTL's synthesis, the metal-only ECO on the base's final top, fill
and GDS, then the whole sign-off of each level and the project's own
scripts (floorplan rules, scan shift through every chain, four-state
reset, SLVT share, flat timing with insertion and skew, PHY latency, IR at
the PHY's pins, the tile bench in the project's simulator, the spare
cells, the base's digests and the changed layers). `make -j2 signoff`
lets the tile's sign-off run beside the top's layout; the release run
(run 32) took 89 min 13 s, most of it in the two sign-off runs. `make help`
lists the stages. Every stage writes under `build/`, which on a
development machine is a link made by hand to a folder under `/var/cache`,
so that a clean checkout starts empty.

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
