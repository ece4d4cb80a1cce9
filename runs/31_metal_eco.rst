Run 31: the metal-only ECO of release 2.2, development and trial
================================================================

Release 2.2 adds STATUS [17] ALIGN_LOST and the ID 0x4C44_0102
(specification, section Alignment lost) to release 2.1 as a metal-only
change on its routed top. Run 31 is the series of trial layouts on which
the patch table and the stage ``flow/ldec_top/eco_metal.tcl`` were written,
on one build of the tree from 137f52d to a8bbd3a, and a trial sign-off of
the top on the last of them.

Base
----

``make eco-base ECO_BASE=790d402`` rebuilt release 2.1 from its commit in
4 min 30 s (03:12 to 03:16:30). Its final DEF, netlist and GDS of both
levels equal release 2.1's digests (``runs/release_2_1.sha256``), and so
does this tree's own tile build, which ``make base-digests`` now checks.

Patch
-----

The gate-level patch was read off the base's final netlist by tracing the
cones of ``s_axi_rdata`` [0], [1] and [17] and of the link counters. No
existing net held ALIGN_LOSSES != 0, so the new state is one flop. The
decodes that the patch needs exist: ``_03016_`` is low only on a read of
STATUS in DECODE with the AXI side out of reset, ``_03049_`` the same for
ID, ``net2001`` is ``core_rst_n & !clear_now`` and ``_03581_`` adds
``count_step[2] == 0`` to it. A spare ``SDFHx1`` takes ``SE ? SI : D``, so
with ``SE`` on ``_03581_``, ``SI`` on its own state through a spare
inverter and ``D`` on ``net2001`` it holds, clears and sets as the RTL's
``align_lost`` does.

.. list-table::
   :header-rows: 1

   * - trial
     - group, bit 17 cell
     - nets with base wire above M4
     - layers changed
     - flow setup at SS
     - flop to complete group
   * - 1
     - ``g16``, ``OA332``, bit 0 by a tie-high on ``_07589_``
     - 3 (``clknet_leaf_53_clk``, ``_02966_``, ``_02973_``)
     - M1 to M6 (every touched net wired again whole)
     - +138.0 ps
     - 39.07 um
   * - 2
     - ``g16``, ``OA332``, other nets
     - 0
     - M1 to M4, V1 to V3
     - +138.0 ps
     - 39.07 um
   * - 3
     - ``g04``, ``OA332``
     - 0
     - M1 to M4, V1 to V3
     - +65.1 ps
     - 24.76 um
   * - 4 (kept)
     - ``g04``, ``AO22``
     - 0
     - M1 to M4, V1 to V3
     - +82.5 ps
     - 24.76 um

Trial 1 showed that the router wires every net whose pins change again from
scratch, also one that only gains a pin, and that lowering
``detailed_route``'s top layer to M4 routes all 2,978 nets that have wire
above it again (638 violations left, and the fill taken out). The stage
therefore keeps the base's layer range and restricts only the changed nets,
and the table taps only nets whose base wire lies on M4 and below. The
functional ECO's session was dropped too, since it takes the fill out.

With ``g16`` spent, ``count[0][29]`` lies 39.07 um from a complete group.
Of the groups near the read logic only ``g04`` keeps every flop within
30 um when spent (24.76 um; ``g05`` 32.40, ``g06`` 31.64, ``g10`` 40.55,
``g11`` 31.00, ``g14`` 50.87, ``g15`` 31.83 um). It lies about 35 um from
the read-data flops, and the detour makes STATUS [17]'s read path the
top's worst: ``_07668_`` (``OA332x1``) now drives about 50 um to the group
(116.2 ps against 94.7) and the spare back (126.6 ps as an ``OA332x1``).
An ``AO22`` there recovers 17.4 ps. The path from ``core_in_reset`` to
``u_axi_regs.s_axi_rdata[17]`` had 256.6 ps of slack in release 2.1.

Stage
-----

The kept table (``eco/release_2_2_spares.txt``) moves 22 pins and makes 5
nets::

    eco: 22 pins reconnected, 5 nets made, 5 spares used: spare_g04_ao22 spare_g04_ao32 spare_g04_flop_0 spare_g04_inv_0 spare_g04_oa332
    eco: wires removed from 4 nets that lose a pin: _02969_ _02972_ _03046_ spare_g04_low
    route violations: 0
    eco: cells added 0, removed 0, resized 0, moved 0
    slack SS: setup 82.5 ps (tns 0.0), hold 59.3 ps (tns 0.0)
    slack FF: setup 274.4 ps (tns 0.0), hold 19.3 ps (tns 0.0)

The stage took about 10 s, and fill, checks, extraction and GDS another
minute. ``make top-eco-changes`` against the base::

    cells: 268696 in the base, 0 added, 0 removed, 0 changed in master, place or status
    special nets changed: 0
    nets: 5 made, 0 gone, 14 with other pins, 14 rerouted
    rerouted without a pin change: 0
    layers changed: V1 (27), M1 (65), V2 (46), M2 (165), V3 (42), M3 (112), M4 (23)

The new flop's paths at the flow's extraction: hold +27.8 ps at FF on its
own loop (``QN`` through the inverter to ``SI``), +40.0 ps from
``count_step[2][1]`` to ``SE``, +65.5 ps from the flop to
``s_axi_rdata[17]``; setup +607.3 ps and more into the flop.

Leaf clock (``make top-eco-clock``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - ``clknet_leaf_52_clk``
     - SS, release 2.1
     - SS, release 2.2
     - FF, release 2.1
     - FF, release 2.2
   * - late arrival at the 35 other sinks
     - 405.2 to 406.1 ps
     - 405.9 to 407.4 ps
     - 268.3 to 269.3 ps
     - 268.7 to 270.2 ps
   * - spread at the leaf
     - 0.9 ps
     - 1.4 ps
     - 1.0 ps
     - 1.5 ps
   * - ``spare_g04_flop_0/CLK``
     - tied low
     - 407.8 ps late, 357.5 ps early
     - tied low
     - 270.6 ps late, 238.5 ps early

The leaf's insertion rose by at most 1.3 ps and its spread by 0.5 ps. The
top's clock skew as OpenSTA reports it for ``clk`` (272.5 ps at SS,
186.0 ps at FF, tiles as timing models) did not change.

Checks
------

* ``top-eco-metal-bad``: a second table on this result, with a spent
  spare, a net that does not exist and a pin on an undriven net, is
  refused before any edit with all three reasons.
* ``check-spares``: the base top passes the rule (24.41 um); the ECO top
  lists ``g04: ao22, ao32, flop_0, inv_0, oa332`` and 24.76 um over the 17
  complete groups.
* ``eco-equiv``: with the patched synthesis's stages as hints, and then the
  base's, the proof ended with no relation found (exit 2) each time; with
  no hints it passes (exit 0) in about two minutes, and the base's final
  top is refused against the patched RTL (NOT-EQUIVALENT, exit 1). The base's
  own final top proves against release 2.1's RTL with its hints (exit 0).
* ``signoff run --only frozen``: 21 of 21 items, ``nets_rerouted`` 14,
  every cell figure 0.

Trial sign-off
--------------

``signoff run signoff/ldec_top.toml -j 4`` on the kept layout at 03dc208.
Two checks failed, and both were mended before the release run:

* ``design``: the bench had 13 runs, over the limit of 12. The ALIGN_LOST
  test now runs inside ``+test=link`` (both seeds).
* ``crossings``: with a flop that keeps its function while the chains
  shift, sign-off searched the shift mode, where the resets had no entry
  (12 crossings). A shift-mode entry (scheme other) now lists them; the
  reset scheme checks them in func as before. Tried first as the reset
  scheme in both modes, it failed in shift, where the first chain flop
  behind each synchronizer takes its output at ``SI``.

Every other check that ran passed: frozen 21 of 21, equiv, rtl, slack 42
of 42, electrical, corners, grid, ir, power, routing, macros, lvs, bench
17 of 17, coverage, gatesim 26 of 26.
