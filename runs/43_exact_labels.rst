Run 43: exact root labels in the lanes, a trial
===============================================

The Cycle budget of release 3.1 derives no bound under 6,000 cycles for
every window of 64 events (specification, section Cycle budget), because
a request between two seeds of one cluster costs a table cycle unless the
lanes' checks catch it. This trial measured what a derived bound costs.
The RTL change is ``runs/43_exact_labels.patch``, against 8018303 (release
3.1's RTL). It ran on a scratch build outside ``build/``.

Design
------

Each node that the lanes hold carries as its seed the root of its cluster:

* When a word is read, each member's seed is replaced by that seed's root
  in the table and its path is carried over to the root (the root and path
  bit of one entry in 64, for each of the 20 slots that the lanes read in a
  step). The active bit still comes from the stored seed.
* Every seed that the window holds (the lanes' words, the join registers
  and the carry buffer) follows the table's merge record in the cycle after
  the merge: a seed equal to the loser becomes the winner and its path
  takes the crossing.
* A merge request is a candidate only if its two seeds differ, and a
  contact only if the table's contact bit of the seed is clear. The
  last-pair and block checks of release 3.1 are removed.

Seeds then differ only between clusters, except for requests picked in the
three cycles before the window has followed a merge (two for a contact).
With M merges and C contacts that change the table, the table takes at
most 4M + 3C = 444 requests, so every window of 64 events would end within
4,621 + 444 = 5,065 cycles.

Results
-------

Every run of the tile bench passed on the RTL in the project's simulator
(the twelve runs of the bench list, not a sign-off run). The windows of the
Cycle budget:

.. list-table::
   :header-rows: 1

   * - window
     - release 3.1
     - trial
   * - merge-heavy (``budget_window``)
     - 4,737
     - 4,707
   * - alternating pairs (``alternate_window``)
     - 4,818
     - 4,727
   * - with column-0 singles (``breaker_window``)
     - 5,142
     - 4,707
   * - workload, slowest shot (readout cycles figure)
     - 5,143
     - 4,728

Cost:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - trial
   * - synthesis cells
     - 26,448
     - 38,553
   * - synthesis area, SRAMs included
     - 9,954 um2
     - 11,421 um2
   * - one lane synthesized alone
     - 470 um2
     - 779 um2
   * - utilization at placement (``tile-check``, 54% +- 4)
     - 53.6%, passed
     - 61.8%, failed
   * - worst setup slack at placement, before and after repair
     - +0.6 / +40.4 ps
     - -111.1 / +33.7 ps

Of a lane's 309 um2, the root and path lookups of the read word take 207,
the contact lookups 40, and the label registers with their merge logic the
rest. The carry buffer's labels add about 230 um2 to the tile.

Decision
--------

Not taken. Setup was met after the placement stage's repair (ideal
clocks), but the tile fails its utilization target. At 54% the core would
need about 22,900 um2, a die of about 23,500 um2 against the goal of
20,800 um2, and eight such tiles would take the top to about 245,000 um2
against its goal of 225,000 um2 (estimates from the placed area). The read
lookups alone, 828 um2 of synthesis area for the four lanes, take more than
the roughly 880 um2 of placed area that the utilization target leaves.
Smaller forms were weighed and not built: lookups spread over both cycles
of a step save at most two fifths of them and put a 64-way select behind
the SRAM read, and lookups only for stale seeds, with a stall, leave the
stall unbounded, because a seed that lost a merge can stand in every word
of its cluster.

The Cycle budget and the released RTL stay as they are, and the bound
stays an open item.
