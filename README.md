# Logical-readout decoder

`ldec_top` is the closing decoder of a surface-code controller: at the end of
an experiment it closes the Z-check history of eight distance-9 patches with a
layer derived from the data-qubit measurements, decodes each patch with
union-find, and returns each corrected logical Z outcome to the feed-forward
controller. It is one hardened block in ASAP7 holding eight copies of the
hardened tile `ldec_tile` (one per patch: four 256x128 node banks, a
256x64 merge log, four growth lanes and a one-cycle root table), the top's
own receive path, spine, result collection and AXI4-Lite registers, and a
black-box receive PHY. Release 3.0 is the power-recovery release of the
1.0 GHz grade: release 2.2's function, laid out again with clock gates on
the tile's SRAMs and register groups and a write-back of changed words
only. Releases 2.0 to 2.2 are the earlier 1.0 GHz releases, and 1.0 and
1.1 the 875 MHz deliverables.

![ldec_top layout](doc/images/ldec_top.png)

The top, 542.16 x 410.40 um (1.32:1): eight tiles (green) in two rows facing
the spine of top logic (yellow), the north row mirrored, the PHY (red) at
the spine's west end, and the top's 18 spare groups (magenta markers).
Written by `make top-images` from the final layout of run 37, and the
tile's picture `doc/images/ldec_tile.png`, with its 40 spare groups in
magenta, by `make tile-images` from the same run.

## Release 3.0

Release 3.0 is commit 7c19abb, **signed off at 1.0 GHz at both levels**, with ID
0x4C44_0102 and release 2.2's registers, ports and cycle counts. Both
levels are synthesized and laid out again in release 2.2's outline, pins
and floorplan.

| figure (TT, sign-off workload, 1.000 ns) | release 2.2 (run 32) | release 3.0 (run 37) | target |
|---|---|---|---|
| tile `power_mw` | 43.14 mW | **26.91 mW** (-37.6%) | <= 38.8 mW |
| top `power_mw` (eight tiles, PHY, own logic) | 416.3 mW | **286.57 mW** (-31.2%) | <= 382 mW |
| tile `workload_energy_nj` / `workload_ns` | 945.1 nJ / 21,908.5 ns | 589.6 nJ / 21,908.5 ns | workload unchanged |
| top `workload_energy_nj` / `workload_ns` | 5,733.7 nJ / 13,772.5 ns | 3,946.8 nJ / 13,772.5 ns | workload unchanged |
| tile internal / switching / leakage | 21.88 / 3.76 / 0.68 mW | 8.08 / 1.33 / 0.68 mW | |
| tile clock / sequential / combinational | 3.44 / 6.71 / 2.01 mW | 1.45 / 2.45 / 0.58 mW | |
| tile macro (fixed adders 16.82 mW inside) | 30.97 mW | 22.44 mW | adders unchanged |
| top internal / switching / leakage | 1.80 / 0.79 / 60.01 mW | 1.85 / 0.80 / 60.02 mW | |
| top clock / sequential / combinational | 1.05 / 1.26 / 0.29 mW | 1.10 / 1.26 / 0.29 mW | |
| top macro (tiles, PHY with its 8.6 mW adder) | 413.7 mW | 283.9 mW | adder unchanged |

The top's class figures are its own cells'; the tiles enter its
`power_mw` and macro figure at their own run's power. Release 2.2's top
classes are run 35's, which measured its layouts again, and its energy is
its power over the workload. The power notes
(`doc/power.rst`) break both releases down by unit, and
`runs/36_power_trials.rst` measures each change alone on a routed tile
before it was combined:

* The SRAM wrappers gate the macro clock with `ce`, because the SRAMs'
  Liberty charges every clock edge (43.14 to 38.23 mW alone).
* Register groups that load in few cycles take gated clocks behind the
  `clock_gate` wrapper, test enable on `scan_en` (35.40 mW alone, 30.79 mW
  with the SRAM gates).
* A lane writes a word back only if seeding, a join or growth changed it
  (26.86 mW with both gates).

One `make -j2 signoff SIGNOFF_FLAGS=--record` on a clean clone at 7c19abb
with an empty `build/` (run 37, `runs/37_release.rst`) took 105 min 29 s
and gave:

* **Tile (`ldec_tile`): SIGNOFF PASS**, 28 checks passed, 6 not applicable.
* **Top (`ldec_top`): SIGNOFF PASS**, 29 checks passed, 5 not applicable.
* **Own checks: all passed** in the same run, among them the write-back check
  (every skipped write-back equal to the bank's word in all 12 tile bench
  runs), flat timing, scan through every chain and the spare cells.

A second sign-off of each level on that build without `--record`, each
with its own `--out` (run 38, `runs/38_record.rst`), gave SIGNOFF PASS at
both levels (tile 29, top 30 checks passed) with record 17 of 17 at each.

Commits after 7c19abb change documents, run records, `runs/signoff.csv`,
make's help text, a bad case of the hand-off's clock-share check (whose
shares the budgets now derive from run 37), and add `check-carry-path`
(`make signoff` runs it from 60b2dca on; it passed on the same RTL, run
apart from run 37).

Each change was first measured alone on a routed tile (run 36), and the
locked benches pass on the RTL, on both netlists (sign-off's bench and
gatesim) and at seven periods in both simulators (`make bench-periods`,
252 and 168 runs). Equivalence passes at both levels. A fresh review of the
changes against the specification found three minor faults, all in the
documents, which are fixed (design review, rows P1 to P5 and Q1 to Q3).
`tb/` equals the lock, `tb/pending` holds no row and `signoff lock`
passes.

## Targets and results

Figures are from run 37 (release 3.0, 7c19abb), at SS (0.63 V, 100 C) for
setup and FF for hold, with the 35 ps and 8 ps uncertainties and 5%
derates, and power at TT on the sign-off workload. Paths that touch the
SRAMs rest on their typical-only timing views, and the power and IR
figures on the SRAM and PHY estimates. `runs/37_release.rst` sets every
figure against release 2.2's (run 32) with the cause of each margin lost.

| target | limit | measured | source in run 37 |
|---|---|---|---|
| tile power, sign-off workload | <= 38.8 mW (10% below 2.2) | 26.91 mW (43.14 in 2.2) | tile sign-off power |
| top power, eight tiles, PHY and own logic | <= 382 mW | 286.57 mW (416.3 in 2.2) | top sign-off power |
| core clock 1.0 GHz, setup (tile / top / flat) | slack >= 0 | +38.3 / +148.9 / +53.3 ps | tile and top sign-off, `check-flat-timing` |
| hold (tile / top / flat) | slack >= 0 | +13.0 / +19.2 / +13.0 ps | tile and top sign-off, `check-flat-timing` |
| AXI4-Lite 500 MHz (2:1), scan shift 100 MHz | slack >= 0 | met in both modes at SS, TT and FF; flat shift setup +261.9 ps | top sign-off, slack; `check-flat-timing` |
| uncertainty, OCV | 35 / 8 ps, 5% | in the SDC of both levels | sign-off sdc check |
| result port / AXI4-Lite budgets | 455 / 1,030 ps | met | top sign-off, slack and sdc |
| insertion to every flop and macro clock pin, PHY's 110 ps and clock gates included | <= 595 ps | 436.6 to 492.3 ps over 46,905 flop, 40 SRAM and the PHY's pins | `check-flat-timing`, SS |
| skew, clock gates included | <= 100 ps | 55.7 ps (77.8 ps at FF); `axi_clk` 6.1 ps | `check-flat-timing` |
| SLVT share (tile / top / chip), spares counted | <= 28% | 5.8 / 6.5 / 5.8% | `check-slvt` |
| tile utilization | 54% | 52.5% of the core placed, 52.2% without spares, in release 2.2's outline | `tile-check` |
| channels (tile macros / top) | <= 12 um | 10.71 / 11.66 um | `tile-check`, `top-check` |
| outline | about 4:3 | 542.16 x 410.40 um, 1.321:1 | `top-check` |
| die area (tile / top) | <= 20,800 / 225,000 um2 | 20,641 / 222,502 um2 | sign-off goals |
| routing layers | tile M1-M6, top M1-M7, M8/M9 power | held | sign-off routing |
| static IR (tile / top / PHY pins) | 1.0 / 2.0 / 2.0% | 0.21% / 1.56% / 0.75% VDD, 1.56% VSS | tile and top sign-off, `check-phy-ir` |
| readout cycles, worst pattern | <= 6,000 | 4,653 tile, 4,664 top | sign-off bench |
| PHY to ingest | 7 cycles | 7 | `check-latency` |
| scan chains (tile / top) | shift through every function flop | 4 of 1,412 to 1,413 / 16 of 2,942 to 2,944 flops; only the 80 / 36 spare flops excluded | `check-scan-tile`, `check-scan-top` |
| spare cells, 1% to 2% of cells (tile / top) | within 30 um of every function flop | 520, 1.72% / 234, 1.91% | `check-spares` |
| function flop to a complete spare group (tile / top) | <= 30 um | 23.92 / 26.14 um | `check-spares` |
| mutants caught, all / control (tile / top) | >= 85 / 70% | 90 / 95% / 90 / 95% | sign-off mutants |
| coverage, lines / branches (tile / top) | >= 90 / 90% | 99.7 / 98.8% / 98.5 / 95.5% | sign-off coverage |

## Open items

`tb/pending` holds no row: nothing is open in sign-off. What remains weak
or rests on estimates:

* DRC, in each sign-off run, checks a fifth of the windows, and seeded
  draws add others (run 39): every draw passed. Of the windows that hold
  standard cells or routing, **1,254 of the top's 2,215 and 100 of the
  tile's 225 were not drawn and are not checked**. The tile's draws stopped
  adding windows after ten seeds; each further top draw takes about 80
  minutes.
* The tile's mutation run leaves `carry_q[747]` stuck at 0 alive, and it
  can change a result in a shot that the locked tile bench does not build.
  `check-carry-path` runs that shot and mirrored ones, and catches 27 of
  the 40 path bits of the carry buffer when each is held at 0; words 0 and
  7 and slot 4 of words 2, 4, 5 and 6 are not covered. The top's run
  leaves a term update of one root-table entry alive that the tile bench
  catches. Every survivor has its reason in the design review.
* Four terms of the new enables and changed flags are redundant: taking
  one out changes nothing the benches or `check-writeback` can see
  (`make power-probes`, review rows P3 and P5).
* The SRAMs' Liberty charges every clock edge, not every access, so most
  of the tile's gain (SRAM clocks gated with `ce`) rests on that model, as
  the SRAM and PHY power do on their estimates. The fixed adders (4.05 and
  0.62 mW per SRAM, 8.6 mW on the PHY) were kept as they were.
* The clock gates take 58.5 ps of the insertion margin, and the
  clock-insertion shares between the levels were derived again (top
  250 ps, tile 275 ps, 70 ps of margin; Tile budgets).
* The spare rule holds: every function flop lies within 26.14 um of a
  complete group. With one group spent, the next complete group can be
  up to 104 um away in the top (release 2.1's review row S2).
* The SRAMs have typical-only timing views, and the SRAM and PHY power
  figures are estimates, so the slack of SRAM paths, the power and the IR
  figures are estimates too. The PHY's timing views are the 875 MHz
  grade's, which the PHY is taken to hold at 16 Gb/s. The fakeram GDS
  cells have no drawn contents. The kit has no LVS deck: sign-off traced
  the GDS's metal to the cells' pins and extracted no devices.
* The top's own logic is about 6,500 cells, half the early estimate of
  13,000; nothing was added to reach a size.

## Releases

| release | commit | grade | ID | signed off in |
|---|---|---|---|---|
| 3.0 | 7c19abb | 1.0 GHz, power recovery: tile 26.9 mW, top 286.6 mW | 0x4C44_0102 | run 37 |
| 2.2 | d1be17d | 1.0 GHz, STATUS [17] ALIGN_LOST, metal-only ECO on 2.1 (M1 to M4, V1 to V3) | 0x4C44_0102 | run 32 |
| 2.1 | 790d402 | 1.0 GHz, spare cells | 0x4C44_0101 | run 28 |
| 2.0 | f77c37d | 1.0 GHz, no spare cells | 0x4C44_0101 | run 23 |
| 1.1 | 2377494 | 875 MHz, RESULT_FLAGS | 0x4C44_0101 | run 15 |
| 1.0 | 50071cc | 875 MHz | 0x4C44_0100 | run 12 |

To build one, check out its commit into a clone that has the repository's
history and run that commit's own `make signoff` with an empty `build/`.
Releases 3.0, 2.0 and 2.1 are laid out by the plain flow. Releases 1.1 and
2.2 rebuild their base from its commit first (1.0 and 2.1), since each is
an ECO on its base's routed top. In this tree `ECO_BASE` is empty; an ECO
names its base there and `ECO_KIND` the kind of change (`metal`, or
`netlist` for a functional ECO as in release 1.1; integration notes,
section Functional ECO).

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
of both levels, and the scan, reset, latency, SLVT, PHY IR, spare, tile
bench, write-back and carry-path checks with their bad inputs, and ends
with a line `N passed, N failed`. A sign-off run in CI passes when it ends
partial, or open on listed items only, and prints every open item; with
`tb/pending` empty, any bench run that fails in sign-off's simulator fails
CI. On a clean checkout at 3be795d with an empty `build/` and an empty
HOME, `.ci/run` took 14 min 21 s (29 passed, 0 failed), beside runs 38 and
39.

`make signoff` builds the release from a clean checkout: the tile to GDS
and views, the top to GDS, then the whole sign-off of each level and the
project's own scripts (floorplan rules, scan shift through every chain,
four-state reset, SLVT share, flat timing with insertion and skew, PHY
latency, IR at the PHY's pins, the tile bench in the project's simulator,
the write-back check, the carry-path shots and the spare cells).
`make -j2 signoff` lets the tile's sign-off run beside the top's layout;
the release run (run 37) took 105 min 29 s, most of it in the two sign-off
runs. `make help` lists the stages. Every stage writes under `build/`,
which on a development machine is a link made by hand to a folder under
`/var/cache`, so that a clean checkout starts empty.

`make handoff` collects the chip's views of both levels from their final
layouts into `build/handoff`, each level's spare list among them, and reads
each one back (run 37's layouts: 179 passed, 0 failed). The integration
notes describe them.

`make bench-periods` runs every bench run of both designs at seven periods
from 0.8 to 1.5 ns in the project's simulator and in sign-off's, and
compares the tile's inputs with an older bench's (run 22); at the RTL of
release 3.0 all 252 and 168 runs passed. `make power-probes` runs the tile
bench on 13 copies of the RTL, each with one clock-gate or write-back term
taken out. Neither is part of `make signoff`.

The project needs the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD, Yosys, Verilator, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis,
layout, simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).
