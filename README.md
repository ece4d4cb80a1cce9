# Logical-readout decoder

`ldec_top` is the closing decoder of a surface-code controller: at the end of
an experiment it closes the Z-check history of eight distance-9 patches with a
layer derived from the data-qubit measurements, decodes each patch with
union-find, and returns each corrected logical Z outcome to the feed-forward
controller. It is one hardened block in ASAP7 holding eight copies of the
hardened tile `ldec_tile` (one per patch: four 256x128 node banks, a
256x64 merge log, four growth lanes and a one-cycle root table), the top's
own receive path, spine, result collection and AXI4-Lite registers, and a
black-box receive PHY. Release 3.1 repairs release 3.0 of the 1.0 GHz
grade: the tile's lanes drop merge and contact requests that cannot change
the root table, so every window of 64 events measured so far decodes within
6,000 cycles, the result and AXI response valids fall as soon as their reset
is asserted, every SRAM enters the power and static-drop analysis at its
estimate, and flat timing derates the typical-only SRAM views as the tile
does. Releases 2.0 to 3.0 are the earlier 1.0 GHz releases, and 1.0 and 1.1
the 875 MHz deliverables.

![ldec_top layout](doc/images/ldec_top.png)

The top, 542.16 x 410.40 um (1.32:1): eight tiles (green) in two rows facing
the spine of top logic (yellow), the north row mirrored, the PHY (red) at
the spine's west end, and the top's 18 spare groups (magenta markers).
Written by `make top-images` from the final layout of run 42, and the
tile's picture `doc/images/ldec_tile.png`, with its 40 spare groups in
magenta, by `make tile-images` from the same run.

## Release 3.1

Release 3.1 is commit 1fbab27, **signed off at 1.0 GHz at both levels**,
with ID 0x4C44_0102 and release 3.0's registers and ports. Both levels are
synthesized and laid out again in release 3.0's outline, pins and
floorplan. The repairs:

* **Cycle budget.** A window of 64 events on the centre checks took 6,056
  cycles from its last readout beat on release 3.0, because the root table
  took, one a cycle, every request between seeds that already shared a root
  (2,135 requests, 65 of which changed the table). The lanes now drop a
  request with the seed pair of the last request taken, and one whose seeds
  lie in whole blocks of four entries of the last request's cluster; none
  of these can change the table, so results stay as they were. That window
  takes 4,737 cycles, and the slowest that a search of some 59,700
  windows found on this RTL takes 5,142 (specification, section Cycle
  budget; run 40).
* **Valid outputs in reset.** `res_valid` of the tile and the top,
  `s_axi_bvalid` and `s_axi_rvalid` fall as soon as their domain's reset is
  asserted, before any clock edge.
* **SRAM power.** Each SRAM counts at least its 1.0 GHz estimate (6.86 and
  3.43 mW) in power and static drop at both levels, with fixed parts of
  5.55 and 3.10 mW over its Liberty power (`check-sram-power`).
* **Flat timing** sets the tile's 10% SRAM derates and fails if one read
  arc does not show them.
* **Documents.** The specification, interface notes and integration notes
  state twelve points of the port behaviour that a reader had to guess
  (the time-out edge, COUNT_CLEAR's answer, bits that no row names, a
  lone start symbol and others) and correct two statements: a lost last
  round is not flagged, and the ID of releases 2.2 to 3.1 is 0x4C44_0102.

Each repair has a test that failed before it: the bench's merge-heavy
window in the workload and dense runs, the `resets` runs of both benches,
and the bad twins of `check-sram-power` and `check-flat-timing`.

| figure (sign-off, 1.000 ns) | release 3.0 (run 37) | release 3.1 (run 42) | target |
|---|---|---|---|
| readout cycles, slowest window in the bench | 4,653 (no merge-heavy window) | **5,143** (bench count; LAST_CYCLES 5,142) | <= 6,000 |
| merge-heavy window, LAST_CYCLES | 6,056 (run 40) | 4,737 | <= 6,000 |
| tile `power_mw`, TT | 26.91 mW, SRAM fixed parts 16.82 mW | **36.20 mW**, fixed parts 25.30 mW (27.72 with 3.0's) | <= 38.8 mW |
| top `power_mw`, TT | 286.57 mW | **360.87 mW** | <= 382 mW |
| tile workload | 21,908.5 ns | 37,165.5 ns (three slow windows added) | |
| static IR, tile / top / PHY pins | 0.21% / 1.56% / 0.75% VDD, 1.56% VSS | **0.31% / 1.58% / 0.75% VDD, 1.58% VSS** | 1.0 / 2.0 / 2.0% |
| setup, tile / top / flat (SS) | +38.3 / +148.9 / +53.3 ps | +32.8 / +122.1 / +40.1 ps | >= 0 |
| hold, tile / top / flat (FF) | +13.0 / +19.2 / +13.0 ps | +12.9 / +19.4 / +13.0 ps | >= 0 |
| tile synthesis cells / utilization | 24,619 / 52.5% | 26,443 / 53.6% | 54% |

The flat figures of release 3.0 rest on 5% SRAM derates and its IR figures
on SRAMs below their estimates, so they are not comparable with 3.1's.

One `make -j2 signoff SIGNOFF_FLAGS=--record` on a clean clone at 1fbab27
with an empty `build/` (run 42, `runs/42_release.rst`) took 101 min 16 s and
gave:

* **Tile (`ldec_tile`): SIGNOFF PASS**, 28 checks passed, 6 not applicable.
* **Top (`ldec_top`): SIGNOFF PASS**, 29 checks passed, 5 not applicable.
* **Own checks: all passed** in the same run, among them the SRAM power,
  flat timing with the SRAM derates, write-back and carry-path checks.

Run 44 repeated that run at b79ee79, whose benches also catch two mutants that run 42 left alive, and gave SIGNOFF PASS at both levels, every own check passed, and final layouts and netlists equal to run 42's (`runs/44_bench_mutants.rst`, 108 min 39 s). Other commits after 1fbab27 change documents, run records, `runs/signoff.csv`, `runs/release_3_1.sha256`, the layout pictures, make's help text and comments, and the clock-share check's bad case (whose shares the budgets now derive from run 42). The hand-off (`make handoff`) ran on a development build whose final DEF, netlist and GDS of both levels equal run 42's (`runs/release_3_1.sha256`). Run 41, the same release run at cec0e9a, passed sign-off at both levels and failed one own check on a bench item's timing (`runs/41_release_attempt.rst`). CI on a clean clone with an empty HOME: 30 passed, 0 failed, at 1fbab27 (13 min 37 s) and at 11a3370 (14 min 36 s).

## Targets and results

Figures are from run 42 (release 3.1, 1fbab27), at SS (0.63 V, 100 C) for
setup and FF for hold, with the 35 ps and 8 ps uncertainties and 5%
derates (10% on the SRAMs), and power at TT on the sign-off workload. Paths
that touch the SRAMs rest on their typical-only timing views, and the power
and IR figures on the SRAM and PHY estimates. `runs/42_release.rst` sets
every figure against release 3.0's (run 37) with the cause of each margin
lost.

| target | limit | measured | source in run 42 |
|---|---|---|---|
| readout cycles, 64 events | <= 6,000 | 5,143 tile, 4,664 top (its own workload, which has none of the slow windows) top; no bound derived for every window (open items) | sign-off bench |
| tile power, sign-off workload | <= 38.8 mW (3.0's target) | 36.20 mW, SRAMs at their estimates | tile sign-off power |
| top power, eight tiles, PHY and own logic | <= 382 mW | 360.87 mW | top sign-off power |
| core clock 1.0 GHz, setup (tile / top / flat) | slack >= 0 | +32.8 / +122.1 / +40.1 ps | tile and top sign-off, `check-flat-timing` |
| hold (tile / top / flat) | slack >= 0 | +12.9 / +19.4 / +13.0 ps | tile and top sign-off, `check-flat-timing` |
| AXI4-Lite 500 MHz (2:1), scan shift 100 MHz | slack >= 0 | met in both modes at SS, TT and FF; flat shift setup +259.6 ps | top sign-off, slack; `check-flat-timing` |
| uncertainty, OCV | 35 / 8 ps, 5% | in the SDC of both levels; 10% on the SRAMs, flat too | sign-off sdc check, `check-flat-timing` |
| result port / AXI4-Lite budgets | 455 / 1,030 ps | met | top sign-off, slack and sdc |
| insertion to every flop and macro clock pin, PHY's 110 ps and clock gates included | <= 595 ps | 459.5 to 514.9 ps over 47,153 flop, 40 SRAM and the PHY's pins | `check-flat-timing`, SS |
| skew, clock gates included | <= 100 ps | 55.4 ps (45.8 ps at FF); `axi_clk` 10.3 ps | `check-flat-timing` |
| SLVT share (tile / top / chip), spares counted | <= 28% | 6.0 / 7.3 / 6.0% | `check-slvt` |
| tile utilization | 54% | 53.6% of the core placed, 53.3% without spares, in release 3.0's outline | `tile-check` |
| channels (tile macros / top) | <= 12 um | 10.71 / 11.66 um | `tile-check`, `top-check` |
| outline | about 4:3 | 542.16 x 410.40 um, 1.321:1 | `top-check` |
| die area (tile / top) | <= 20,800 / 225,000 um2 | 20,641 / 222,502 um2 | sign-off goals |
| routing layers | tile M1-M6, top M1-M7, M8/M9 power | held | sign-off routing |
| static IR (tile / top / PHY pins), SRAMs at their estimates | 1.0 / 2.0 / 2.0% | 0.31% / 1.58% / 0.75% VDD, 1.58% VSS | tile and top sign-off, `check-phy-ir` |
| SRAM power in power and IR | >= 6.86 / 3.43 mW each | 6.99 to 7.05 mW a bank, 3.46 mW the log | `check-sram-power` |
| PHY to ingest | 7 cycles | 7 | `check-latency` |
| scan chains (tile / top) | shift through every function flop | 4 of 1,420 / 16 of 2,958 to 2,959 flops; only the 80 / 36 spare flops excluded | `check-scan-tile`, `check-scan-top` |
| spare cells, 1% to 2% of cells (tile / top) | within 30 um of every function flop | 520, 1.62% / 234, 1.95%; function flop to a complete group 23.49 / 25.87 um | `check-spares` |
| mutants caught, all / control (tile / top) | >= 85 / 70% | 90 / 95% / 90 / 100% | sign-off mutants, run 44 |
| coverage, lines / branches (tile / top) | >= 90 / 90% | 99.7 / 98.9% / 98.5 / 95.6% | sign-off coverage |

## Open items

`tb/pending` holds no row: nothing is open in sign-off. What remains open,
weak or rests on estimates:

* **No bound under 6,000 cycles is derived for every window of 64
  events.** The Cycle budget counts the requests that the table takes, and
  those that change nothing but escape the lanes' checks are bounded only
  by the edges that become full, a few thousand. Every window run so far
  decodes within 6,000 cycles: the bench's, and some 59,700 of a search on
  this RTL (run 40), the slowest at 5,142. Lanes that carry each seed's
  root would give a bound of 5,065 cycles, but in a trial (run 43) they
  placed the tile at 61.8% utilization, against its 54% target and the die
  goal, so they were not taken.
* DRC, in each sign-off run, checks a fifth of the windows. In run 42 the
  tile's draw took 47 of its 234 windows and the top's 462 of 2,310. Eight
  seeded draws of the tile on the same layout (runs 41 and 42) bring it to
  128 windows, 127 of its 226 that hold standard cells or routing, and
  eight seeded draws of the top bring it to 1,827 windows, 1,761 of its
  2,209 content windows (run 45). Every draw passed. **99 of the tile's
  content windows and 448 of the top's were not drawn and are not
  checked.**
* The mutation runs of run 44 leave four tile mutants and three top
  mutants alive, none of which can change a result; each has its reason in
  the design review. The carry-path shots, which the tile bench and
  `check-carry-path` decode, catch 27 of the 40 path bits of the carry
  buffer when each is held at 0; words 0 and 7 and slot 4 of words 2, 4, 5
  and 6 are not covered.
* Four terms of the clock-gate enables and changed flags are redundant:
  taking one out changes nothing the benches or `check-writeback` can see
  (`make power-probes`, review rows P3 and P5). At cec0e9a, whose RTL is
  the release's, 9 of the 13 probes failed the bench and these 4 passed,
  as in release 3.0.
* The tile's clock tree reaches 275.1 ps at 40 ps of input slew, 26 ps more
  than release 3.0's, because the tree builder put one more buffer level
  above and one below the lanes' gate. The shares between the levels were
  derived again (top 255 ps, tile 305 ps, 35 ps of margin; Tile budgets).
* The SRAMs' Liberty charges every clock edge, not every access, so the
  tile's power rests on that model and on the fixed parts, which bring each
  SRAM to its estimate. SRAM and PHY power are estimates, and so are the
  slack of SRAM paths and the IR figures. The PHY's timing views are the
  875 MHz grade's, which the PHY is taken to hold at 16 Gb/s. The fakeram
  GDS cells have no drawn contents. The kit has no LVS deck: sign-off
  traced the GDS's metal to the cells' pins and extracted no devices.
* The spare rule holds (every function flop lies within 23.49 um of a complete group in the tile and 25.87 um in the top). With one group spent, the next
  complete group can be up to 104 um away in the top (release 2.1's review
  row S2).
* The top's own logic is about 6,500 cells, half the early estimate of
  13,000; nothing was added to reach a size.

## Releases

| release | commit | grade | ID | signed off in |
|---|---|---|---|---|
| 3.1 | 1fbab27 | 1.0 GHz, repairs: cycle budget, valids in reset, SRAM power at estimates, flat SRAM derates | 0x4C44_0102 | run 42 |
| 3.0 | 7c19abb | 1.0 GHz, power recovery: tile 26.9 mW, top 286.6 mW | 0x4C44_0102 | run 37 |
| 2.2 | d1be17d | 1.0 GHz, STATUS [17] ALIGN_LOST, metal-only ECO on 2.1 (M1 to M4, V1 to V3) | 0x4C44_0102 | run 32 |
| 2.1 | 790d402 | 1.0 GHz, spare cells | 0x4C44_0101 | run 28 |
| 2.0 | f77c37d | 1.0 GHz, no spare cells | 0x4C44_0101 | run 23 |
| 1.1 | 2377494 | 875 MHz, RESULT_FLAGS | 0x4C44_0101 | run 15 |
| 1.0 | 50071cc | 875 MHz | 0x4C44_0100 | run 12 |

To build one, check out its commit into a clone that has the repository's
history and run that commit's own `make signoff` with an empty `build/`.
Releases 3.1, 3.0, 2.0 and 2.1 are laid out by the plain flow. Releases
1.1 and 2.2 rebuild their base from its commit first (1.0 and 2.1), since
each is an ECO on its base's routed top. The ECO scripts stay in the tree
outside the build and CI (`flow/eco.mk`, `flow/ldec_top/eco*.tcl`,
`flow/ldec_top/eco_netlist.py`): the netlist ECO runs at 2377494 (release
1.1) and the metal-only ECO at d1be17d (release 2.2), each with the patches
and pin table that its commit holds in `eco/`. In this tree `ECO_BASE` is
empty; an ECO names its base there and `ECO_KIND` the kind of change
(`metal`, or `netlist` for a functional ECO; integration notes, section
Functional ECO).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), port tables (`interface.rst`), tile budgets, power notes, integration notes, design review, tile and top floorplan notes |
| `rtl/` | SystemVerilog RTL: `tile/`, `top/`, and the wrappers in `common/` |
| `tb/` | reference model, stimulus package, tile and top benches, PHY and SRAM simulation models, and the pending list |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and make includes, by level |
| `views/` | the PHY's LEF and Liberty, written by `scripts/gen_phy_views.py` |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks and their benches, the power breakdown, path classes and the DRC window count |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/` | inputs of the project's own checks (`cases/`) |

## Building and testing

The test command is `make ci`. It runs sign-off's function checks on both
levels, the tile flow through placement with its spare groups and its own
checks (placement, floorplan rules, spare cells), the equivalence proof of
that netlist, sign-off's early checks on both levels, the floorplan rules
of both levels, and the scan, reset, latency, SLVT, PHY IR, SRAM power,
spare, tile bench, write-back and carry-path checks with their bad inputs,
and ends
with a line `N passed, N failed`. A sign-off run in CI passes when it ends
partial, or open on listed items only, and prints every open item; with
`tb/pending` empty, any bench run that fails in sign-off's simulator fails
CI. On a clean checkout at 1fbab27 with an empty `build/` and an empty
HOME, `.ci/run` took 13 min 37 s (30 passed, 0 failed), beside run 42.

`make signoff` builds the release from a clean checkout: the tile to GDS
and views, the top to GDS, then the whole sign-off of each level and the
project's own scripts (floorplan rules, scan shift through every chain,
four-state reset, SLVT share, flat timing with insertion and skew, PHY
latency, IR at the PHY's pins, the SRAMs' power against their estimates,
the tile bench in the project's simulator, the write-back check, the
carry-path shots and the spare cells).
`make -j2 signoff` lets the tile's sign-off run beside the top's layout;
the release run (run 42) took 101 min 16 s, most of it in the two sign-off
runs. `make help` lists the stages. Every stage writes under `build/`,
which on a development machine is a link made by hand to a folder under
`/var/cache`, so that a clean checkout starts empty.

`make handoff` collects the chip's views of both levels from their final
layouts into `build/handoff`, each level's spare list among them, and reads
each one back (run 42's layouts: 179 passed, 0 failed). The integration
notes describe them.

`make bench-periods` runs every bench run of both designs at seven periods
from 0.8 to 1.5 ns in the project's simulator and in sign-off's, and
compares the tile's inputs with an older bench's (run 22); at the RTL of
release 3.0 all 252 and 168 runs passed, and it was not run for release
3.1. `make power-probes` runs the tile bench on 13 copies of the RTL, each
with one clock-gate or write-back term taken out. Neither is part of `make
signoff`.

The project needs the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD, Yosys, Verilator, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis,
layout, simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).
