Run 40: release 3.0 repairs, trials on the development build
=============================================================

The trials of release 3.1 ran on the development build (``build/`` linked
to a folder under ``/var/cache``), from the working tree of each step,
before the release run (run 42). Cycle counts are the tile bench's
(``+test=budget`` and ``+test=workload`` in the project's simulator), with
a copy of the bench that also counted the requests that the root table
took. Release 3.0's RTL was run from its commit (7c19abb).

Cycle budget
------------

The merge-heavy window (64 events on the centre checks of columns 3 and 4
in alternate layers of a 189-round shot) took 6,056 cycles on release 3.0,
over the 6,000 of the requirements. The table took 2,135 requests, of which
63 merges and 2 contacts changed it. Most of the rest were merges between
seeds of one cluster, at one table cycle each.

The first mend kept the last requests taken in the table, and the lanes
dropped a request of the same seed pair or contact seed (commit d83e4ce).
The number of requests kept was weighed against its cells:

.. list-table::
   :header-rows: 1

   * - lanes' check
     - synthesis cells
     - merge-heavy window
     - search's window
   * - equal seeds only (release 3.0)
     - 24,624
     - 2,135 requests, 6,056 cycles
     - 1,706 requests, 6,019 cycles
   * - last two pairs, lanes' lists cleared one cycle later
     - 26,096
     - 5,390 cycles
     -
   * - last two pairs, also kept out of the offer (d83e4ce)
     - 26,096
     - 701 requests, 5,033 cycles
     - 1,163 requests, 5,577 cycles
   * - last four pairs
     - 27,682
     - 486 requests, 4,867 cycles
     - 1,053 requests, 5,457 cycles
   * - last two pairs and whole blocks of four of the last cluster
     - 27,220
     - 133 requests, 4,696 cycles
     - 235 requests, 4,797 cycles
   * - whole blocks of four alone
     -
     - 423 requests, 4,860 cycles
     - 353 requests, 4,883 cycles
   * - last pair and whole blocks of four (5fa9952, released)
     - 26,448
     - 176 requests, 4,737 cycles
     - 265 requests, 4,818 cycles

Blocks of two gave 4,683 and 4,724 cycles and blocks of eight 4,746 and
4,862, with the last two pairs. Blocks of four were kept, since a block of
two needs a 32-way select for each seed in the lanes.

A search of some 61,400 windows of 64 events on the form of d83e4ce
(random chains, pairs, triples, tiles of one to eight layers, dense blocks,
127 and 189 rounds, and hill climbing from the worst) found no window over
6,000 cycles and no result that differed from the model. Its slowest,
5,577 cycles, has check 15 in odd layers 71 to 111 and checks 22 and 24 or
21 and 23 in the even ones: one odd cluster of 63 seeds that grows for all
eight rounds, in which almost every request of a step is between another
pair of its seeds. The queue waits were about 320 cycles in each of rounds
4, 6 and 8. A window that touches the oldest layer is far cheaper (4,711
cycles), because the cluster then contacts the time boundary and stops
growing. That window is the bench's ``alternate_window``, and with the
blocks of the last cluster it takes 4,818 cycles.

A second search of some 59,700 windows on 5fa9952, seeded with the first
search's worst, again found no window over 6,000 cycles and no result that
differed from the model. Its slowest, 5,142 cycles (664 requests taken, 897
and 5,323 cycles with the equal-seed check alone), is the alternating window
with single events on column 0 and a few on columns 1, 5 and 6. Their seeds
come first in each group's allocation, so the big cluster holds few whole
blocks. Two or three separate clusters, or many small ones, came out
faster (at most 4,900 and 4,688 cycles). The window is the bench's
``breaker_window`` (commit cec0e9a).

Each step's RTL passed every run of the tile bench. The three windows and 24
random windows of the same kind run in the bench's dense run; as a
thirteenth bench run they failed sign-off's design check in CI, which
allows twelve.

Layout
------

On the development build of 5fa9952 the tile routed with no violation,
+27.3 ps of setup at SS and +13.4 ps of hold at FF at the route stage, and
53.6% utilization at placement (``tile-check``). The tile model's clock
tree path at 40 ps of input slew is 275.1 ps, against 249.1 ps for release
3.0's RTL built the same way. The tree builder put one more buffer level
above and one below ``u_gate_lanes``, so the lanes' read registers, behind
that gate and their own, are the latest sinks.

SRAM power and flat timing
--------------------------

Sign-off's power check on the development tile of d83e4ce (``--only power``,
its own ``--out``), with release 3.0's fixed SRAM powers, gave 27.58 mW on
the new workload of 27,136.5 ns. The instance table gives each bank 1.388
to 1.464 mW of Liberty power and the log 0.355 mW, so with fixed parts of
4.05 and 0.62 mW a bank counted at 5.44 to 5.51 mW and the log at 0.98 mW,
below the estimates of 6.86 and 3.43 mW. The five SRAM lines of that table
are ``tests/cases/sram_power_instances.tsv``. Fixed parts of 5.55 and
3.10 mW bring each to 6.94 to 7.01 and 3.46 mW.

The flat check with the tile's SRAM derates, on the same build, timed one
bank's read arc at 239.8 ps late and 196.2 ps early against 218.0 ps
without them, and passed in both modes at both corners (setup +33.9 ps at
SS, hold +13.6 ps at FF, ``clk`` skew 78.3 ps at SS and 96.6 ps at FF).
Without the SRAM lines the bad-input run fails on its derate check.
