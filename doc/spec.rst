Logical-readout decoder specification
=====================================

The logical-readout decoder closes the Z-check history of eight distance-9
surface-code patches at the end of an experiment and returns one corrected
logical Z outcome per patch. It is one hardened block, ``ldec_top``, in ASAP7
at 1.0 GHz. The top holds eight copies of the hardened tile ``ldec_tile`` (one
per patch, ``u_tile_0`` to ``u_tile_7``), the receive PHY ``u_phy`` and about
13,000 cells of its own logic. Each tile is a union-find decoder with its own
syndrome store, growth engine, root table and peeling unit.

The PHY delivers framed beats from the syndrome-extraction controller. The top
aligns and checks the frames and sends each beat to its tile. A tile turns
rounds of Z-check outcomes into detection events, derives a final layer from
the 81 data-qubit measurements, grows clusters for eight rounds, peels the
merge log and returns a 16-bit result on its ``res_`` port. The top collects
the results in round-robin order onto its own ``res_`` port for the
feed-forward controller.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - levels
     - ``ldec_tile`` (hardened partition, eight instances), ``ldec_top``
   * - core clock
     - ``clk``, 1.0 GHz (1.000 ns), rising edge
   * - register clock
     - ``axi_clk``, 500 MHz (2.000 ns), generated outside from the same
       source as ``clk`` with rising edges aligned
   * - resets
     - ``rst_n`` (``clk`` domain), ``axi_rst_n`` (``axi_clk`` domain), both
       active low, asserted asynchronously and released through a reset
       synchronizer of each domain
   * - modes
     - ``func``, and ``shift`` (scan shift, 10 ns on both clocks,
       ``scan_en`` = 1)
   * - scan
     - 4 chains in a tile, 16 at the top; each top chain passes through two
       tile chains

Paths between ``clk`` and ``axi_clk`` are timed as synchronous paths. No
synchronizer stands between them. A value that ``clk`` flops launch toward
``axi_clk`` flops is held for at least two ``clk`` cycles, so either phase of
``clk`` can launch it. A transfer from ``axi_clk`` to ``clk`` uses request and
acknowledge levels, never a one-cycle strobe, because two ``clk`` edges see
each ``axi_clk`` cycle.

The decoding graph
------------------

Patch layout
~~~~~~~~~~~~

Data qubits sit on a 9 x 9 grid, row r and column c from 0 to 8. Data qubit
index q = 9 r + c. A plaquette (i, k) lies between rows i and i+1 and columns
k and k+1, for i from -1 to 8. It is a Z check when i + k is even, for k from
0 to 7. Rows -1 and 8 hold weight-2 checks. Every column k of checks holds
exactly five checks, so the 40 Z checks form 8 columns of 5.

* Check index: ch = 5 k + s, with column k in 0..7 and slot s in 0..4.
* Row of slot s: i = 2 s when k is even, i = 2 s - 1 when k is odd.
* Qubits of check (k, i): (i, k), (i+1, k), (i, k+1) and (i+1, k+1), keeping
  those with rows in 0..8.

Space edges
~~~~~~~~~~~

Every data qubit is one edge. A qubit in two Z checks joins them, and a qubit
in one Z check is a boundary edge of that check. Space edges only join
adjacent columns. Two boundary edges of one check are parallel and equivalent,
so they are held as one.

Each node owns up to four edges and keeps their growth in its own record:

.. list-table::
   :header-rows: 1

   * - slot
     - name
     - joins (k, s) to
     - present when
   * - 0
     - down
     - the same check in the layer below
     - the layer is not the window's oldest, or the shot is longer than the
       window (then it is the time-boundary edge)
   * - 1
     - east-up (EU)
     - k even: (k+1, s); k odd: (k+1, s-1); k = 7: east boundary
     - k even: always; k odd and k < 7: s >= 1; k = 7: always
   * - 2
     - east-down (ED)
     - k even: (k+1, s+1); k odd: (k+1, s)
     - k even: s <= 3; k odd and k < 7: always; k = 7: never
   * - 3
     - west boundary (WB)
     - the west boundary
     - k = 0

For k = 7 the two east qubits of a check are both boundary edges and are held
as the one edge in slot 1. For k = 0 the west qubits are held in slot 3.
Each check therefore has at most one west and one east boundary edge.

Logical support and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The logical Z support is data column 4 (qubits (r, 4), r = 0..8). The raw
outcome is the XOR of the nine measured bits on it. An edge crosses the
logical operator when its qubit lies on that column. Exactly the EU and ED
edges of column 3 cross (nine qubits). Time edges, boundary edges and all other
space edges do not cross.

Layers and the window
~~~~~~~~~~~~~~~~~~~~~

A shot has n measured rounds, numbered t = 0 .. n-1, and at readout the derived
layer t = n. Layer t is stored in slot t mod 128. The decoding window is the
W = min(n, 127) + 1 layers t0 .. n, with t0 = n - min(n, 127). When n > 127 the
down edge of every node in layer t0 is a time-boundary edge, because the
streaming decoder has already committed the rounds before it. When n <= 127
layer t0 = 0 is the first round, and its nodes have no down edge. The
previous-round register is zero at the start of each shot, since the patch is
prepared in a known state. Layers outside the window are never read.

Detection events
~~~~~~~~~~~~~~~~

* Round t: event(ch) = outcome_t(ch) XOR outcome_(t-1)(ch), with outcome_(-1) = 0.
* Derived layer: value(ch) = XOR of the data bits of the qubits of check ch,
  and event(ch) = value(ch) XOR outcome_(n-1)(ch) (XOR 0 when n = 0).

Node store
----------

Word layout
~~~~~~~~~~~

Layer slot L lives in bank L mod 4. Word w of the layer (w = 0..7 is column w)
is at address (L div 4) x 8 + w. A 128-bit word holds the five node records of
the column, slot s at bits [22 s + 21 : 22 s]. Bits [127:110] are written as
zero.

.. list-table::
   :header-rows: 1

   * - bits of the record
     - field
     - meaning
   * - [6:0]
     - seed
     - root-table entry of the node's seed
   * - [9:7]
     - parent
     - edge to the parent: 0 none (a seed), 1 down, 2 EU, 3 ED, 4 west (the
       ED or EU edge of column k-1), 5 up
   * - [17:10]
     - growth
     - two bits for each owned edge, slot e at [11+2e : 10+2e], values 0..2
   * - [18]
     - event
     - detection event
   * - [19]
     - member
     - the node belongs to a cluster
   * - [20]
     - fresh
     - joined in the current round (the plan's joined-this-round bit)
   * - [21]
     - path
     - crossing parity of the tree path from the node to its seed

Ingest stages each layer's 40 detection events as one word in the lower half
of the log SRAM (word = layer slot) as the beat arrives, so a beat can be
taken in every cycle. When decoding starts, the sequencer writes every layer
of the window into the node banks as eight words, with event set from the
staged events and every other field zero. The four banks are written in
parallel, so this takes about 2W + 15 cycles. The SRAMs have no bit mask, so every node
update is a read-modify-write of the whole word. The fresh bit is always zero
in the SRAM: it lives only while a word is held in a lane or in the carry
buffer, as described below.

Decoding
--------

Decoding of a shot starts when its readout is complete and the derived layer
is written. It has eight growth rounds, then peeling, then the result.

Root table
~~~~~~~~~~

The table has ROOT_ENTRIES entries (64; see Sizing). At the start of decoding
every entry e is set to: root = e, rp = 0 (crossing parity from the seed to the
root), par = 1 (cluster parity), contact = 0, term = 0. Entries are allocated in
order 0, 1, 2, ... . A cluster is active when its root has par = 1 and
contact = 0.

Union of a merge request (seed a, seed b, crossing c), in one cycle:

1. ra = root[a], rb = root[b]. If ra = rb the request is dropped.
2. The winner W is the smaller of ra and rb, the loser L the other.
   X = rp[a] XOR c XOR rp[b] is the crossing of the root-to-root path.
3. For every entry e with root[e] = L: root[e] = W, rp[e] = rp[e] XOR X.
4. par[W] = par[W] XOR par[L].
5. If contact[L] = 1 and contact[W] = 0: contact[W] = 1, term[W] = term[L]
   XOR X.
6. A log record is appended: loser L, winner W, crossing X, and the loser's
   parity par[L] before the merge.

A contact request (seed a, term t) sets, for r = root[a], contact[r] = 1 and
term[r] = rp[a] XOR t, unless contact[r] is already 1, in which case it is
dropped.

Requests are applied in the order that the lanes emit them (below). The table
reads only registered requests, never bank read data.

Round structure
~~~~~~~~~~~~~~~

At the start of every round r (1..8) the table samples one active bit for each
entry, taken from the state of the entry's root: act[e] = par[root[e]] AND NOT
contact[root[e]]. Lanes index this copy by the node's own seed field, never
through the current root, so a merge later in the round does not stop a seed
that began the round active. In round 1 every entry samples as active.

A node is a grower in round r when member = 1, fresh = 0 and act[seed] = 1. In
round 1 an event node is a grower from the moment its seed is allocated.

A round sweeps groups g = 0 .. G-1, G = ceil(W / 4), oldest first. Group g
covers layers t0 + 4g + j for lanes j = 0..3. A lane whose layer is past n is
idle. Within a group, the lanes take steps p = 0..7 together. At step p lane j
owns word p of its layer (the own word) and also holds word p+1 (the east
word) of the same layer. A round ends when the last group's steps are done,
the carry buffer is flushed and the request queue is empty.

Seeding (round 1 only). At step 0 the events of words 0 and 1 are allocated,
and at step p >= 1 those of word p+1: every event node with member = 0 gets
member = 1, seed = the next free entry, parent = none, path = 0. Allocation
order is step, then lane 0..3, then word, then slot 0..4. When an event finds
no free entry the tile sets overflow, stops decoding at once and returns the
result described under Overflow.

Step rule. All decisions of a step are made from the state at the start of
the step, after that step's seeding. For every owned edge e of every node x of
lane j's own word, with far node y (none for a boundary edge):

1. grow = number of growers among x and y (a boundary counts as none).
   growth(e) = min(2, growth(e) + grow). The edge is new-full when it was
   below 2 and is now 2.
2. For a new-full edge where exactly one end is a member, the other end is a
   join candidate with that member as parent.
3. A new-full boundary edge makes a contact request for x's seed with term =
   path(x) XOR crossing(e).

The far node of a down edge is lane j-1's own node in the same slot, or, for
lane 0, the node in the carry buffer (below). The far node of an EU or ED edge
is in lane j's east word.

Join resolution. A node that is a join candidate more than once in a step takes
the first candidate in this order, and the others then become merge requests
if their seeds differ:

* own word of lane j: its own down edge, its own EU edge, its own ED edge,
  then the down edge of lane j+1 (the up edge);
* east word of lane j: lower near slot first, that is, for an own column k
  that is even, the ED edge of slot m-1 and then the EU edge of slot m, and
  for k odd, the ED edge of slot m and then the EU edge of slot m+1.

A joining node sets member = 1, fresh = 1, seed = seed of the parent, parent =
the edge, path = path(parent) XOR crossing(edge).

Merge requests. After join resolution, every edge that became new-full in the
step and whose two ends are members with different seeds makes a merge
request (seed of x, seed of y, c = path(x) XOR crossing(e) XOR path(y)). The
lane drops, without offering it to the table:

* a merge request whose two seeds are equal,
* a merge request whose seed pair, in either order, is that of the last
  request that the table took, or a contact request whose seed is that of
  the last request taken, a contact,
* a merge request whose two seeds lie in whole blocks of the last cluster,
  or a contact request whose seed lies in one while that cluster has a
  contact.

The entries form blocks of four (4k to 4k + 3). When the table applies a
request, it records which blocks lie whole in that request's cluster after
it, and whether that cluster has a contact. Roots only merge and contacts
are never cleared, so none of these requests can change the table, and
dropping one, even ahead of a request of an earlier lane, leaves every
result as it was. Both records are cleared when decoding starts. A request
that the lanes cannot tell from one that changes the table is taken, and
the table drops it in its union cycle if its roots are equal, or if it is a
contact for a root that has one.

Request order. The requests of a step are emitted lane 0..3, then slot 0..4,
then edge slot in the order down, EU, ED, west boundary, with the contact
request of a boundary edge at its edge slot. A lane stalls while the queue is
full. The order of requests is what the result depends on, never their
timing.

Fresh bits. A node's fresh bit is cleared when its word is finally written
back in the round: for lanes 0..2 after its own step, for lane 3 when the carry
buffer writes it back. Lane 3's own words are held in the carry buffer for one
group, and lane 0 of the next group applies its down edges to them at the
same step p. The buffer is flushed at the end of the round.

Time-edge growth between groups therefore always happens in the later group's
step, and the fresh bit of a lane-3 node still counts there.

Write-back. A word is written back only if it changed since it was read in
this round: a node of it was seeded, joined, or grew one of its edges. An
unchanged word keeps its contents in the bank, which equal what the write
would have stored, because fresh bits and the 18 spare bits are never stored
as 1. The lanes carry a changed flag with each word through the window and,
for lane 3, the carry buffer, where a down join from lane 0 also sets it.

End of growth
~~~~~~~~~~~~~

After round 8 every cluster whose root has par = 1 must have contact = 1. A
root with par = 1 and contact = 0 sets the error flag of the result
(unresolved). The argument that this never happens: an odd cluster always
holds a seed whose cluster has been odd, and so active, in every round; that
seed's region reaches radius 4 after eight rounds, and every check is at most
4 edges from a spatial boundary, boundary edge included.

Merge log and peeling
~~~~~~~~~~~~~~~~~~~~~

Each merge appends one 64-bit record to the upper half of the 256x64 log
SRAM (addresses 128 and up): [6:0] loser, [13:7] winner, [14] crossing X,
[15] loser parity, [63:16] zero. A tile makes at most ROOT_ENTRIES - 1 merges,
so the log never overflows its 128 words.

Peeling replays the log from the newest record back. A merge is in the
correction when its loser parity was 1, and only its crossing X is kept. Then
every allocated root (root[e] = e) with par = 1 and contact = 1 adds its term.
The correction parity is the XOR of all kept terms, and the logical outcome is
raw XOR correction.

Why this is right: each cluster's partial correction pairs all its events but,
when the cluster is odd, leaves one at its root. A merge whose loser is odd adds
the path between the two roots, which moves that leftover onto the winner's
root, where it cancels the winner's leftover or becomes the new one. The
contact term joins the final leftover to a boundary. Every kept path is a tree
path inside one cluster, so the correction lies inside the clusters, as
union-find requires, and only its crossing parity is needed.

Overflow
~~~~~~~~

More than ROOT_ENTRIES events in the window set overflow. Decoding stops at
the first allocation that finds no free entry. The result then carries
overflow = 1, logical = raw, and a count of ROOT_ENTRIES + 1; growth and
peeling are skipped. ROOT_ENTRIES events decode normally.

Cycle budget
~~~~~~~~~~~~

Counted from the cycle in which the last readout beat is in the tile's ingest
register:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - derived layer computed, window written into the banks (2W + 15)
     - 271
   * - growth: 8 rounds x (32 groups x 16 bank cycles + 10 pipeline + 8 flush)
     - 4,240
   * - requests taken by the table (below)
     - at most P
   * - peeling: at most ROOT_ENTRIES - 1 records + 10
     - 105
   * - result
     - 5
   * - total
     - at most 4,621 + P, against 6,000

Requests. A step takes two cycles and ends once no more than two requests
wait, and the table takes one request a cycle, so each request that the
table takes holds the lanes for at most one cycle. P is the number of
requests taken in the shot. It counts:

* merges that change the table, at most ROOT_ENTRIES - 1 = 63, since each
  removes one root,
* contacts that change the table, at most ROOT_ENTRIES = 64,
* requests that change nothing but escape the lanes' checks (Merge
  requests): their seeds share a root, or their root has a contact, but
  they are not those of the last request taken, and their seeds do not lie
  in whole blocks of the last cluster.

The first two terms give at most 127 cycles. The third is bounded only by
the number of edges that become new-full between members of different seeds,
which for a window of 64 events can run to a few thousand, so no bound under
6,000 cycles is derived for every syndrome. Such requests come from odd
clusters of three or more seeds that keep growing for all eight rounds, in
steps where requests of different seed pairs alternate, or of several
clusters whose seeds are not in whole blocks. The slowest windows known are
chains of events on the centre checks of columns 3 and 4, away from the time
boundary, where each new event joins a cluster that is already joined
through a parallel path, and single events on column 0 whose seeds break up
the cluster's blocks. The testbench runs three of them in
``+test=workload`` and ``+test=budget``:

.. list-table::
   :header-rows: 1

   * - window
     - requests taken
     - LAST_CYCLES
     - with the equal-seed check alone
   * - merge-heavy (``budget_window``), alternate layers from round 70
     - 176
     - 4,737
     - 2,135 requests, 6,056 cycles
   * - alternating pairs (``alternate_window``), every layer from round 71
     - 265
     - 4,818
     - 1,706 requests, 6,019 cycles
   * - alternating pairs with column-0 singles (``breaker_window``)
     - 664
     - 5,142
     - 897 requests, 5,323 cycles

The table changes with 63 merges and 2 contacts in the first, 62 and 2 in
the second, and 57 and 11 in the third. A search of some 59,700 windows of
these kinds found none slower than the third.

A bound needs lanes that know each seed's root. Lanes that replace every
seed they read by its root and follow each merge would take at most
4 x 63 + 3 x 64 = 444 requests, so 5,065 cycles, but their lookups and
labels add about 15% to the tile's synthesized area, beyond its utilization
target and die-area goal (run 43).

Tile
----

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``tile_ingest``
     - beat decode, detection events, derived layer, raw outcome, layer writes
   * - ``node_bank`` x4
     - wrapper of ``fakeram_256x128``
   * - ``bank_xbar``
     - 4x4 crossbar from lanes to banks, plus the ingest port
   * - ``growth_lane`` x4
     - the step rule for one layer
   * - ``root_table``
     - ROOT_ENTRIES entries in flops, request queue, union in one cycle
   * - ``edge_log``
     - wrapper of ``fakeram_256x64`` and its write pointer
   * - ``peel_unit``
     - log replay and the correction parity
   * - ``tile_seq``
     - shot state, round counter, group and step sequencing, overflow,
       time-out, cycle counters
   * - ``tile_regs``
     - register request/acknowledge interface

Memories
~~~~~~~~

The wrappers ``node_bank`` and ``edge_log`` hold the SRAM and a corrected
simulation model for the project's own simulations: a write replaces the word,
and read data is valid in the cycle after the read and holds until the next
access. The kit's model ORs each write into the old word and reads X while
``ce_in`` is low, which breaks every read-modify-write. Read data is always
registered in the cycle after the read before it reaches logic.

Each wrapper gates its macro's clock with the access enable, so in function
a macro sees a clock edge only in a cycle with ``ce_in`` high. Its read data
then holds until the next access, as the model states. In shift mode the test
enable opens these gates too, so the SRAMs see every edge while the chains
shift, as in earlier releases, and may be written from shifting flops.

Clock gating
~~~~~~~~~~~~

Registers that load in few cycles take a gated clock from the ``clock_gate``
wrapper (the kit's ICG), and load whenever that clock rises. A gate opens in
every cycle in which a register behind it must load. Registers that are read
only after a given event (the table's decoded selects) load only in the cycle
before that read. Every gate's test
enable is ``scan_en``, so every flop shifts in shift mode whatever the
enables. The gates and their enables:

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
   * - ``u_gate_lanes``, ``u_gate_table``
     - decoding, or the tile's reset
     - the lanes, the carry buffer and the root table, and the lane,
       carry and table gates below. The ingest and SRAM gates take
       ``clk`` itself.
   * - ``u_gate_stage``
     - ``stage_en`` (first cycle of a step)
     - the lanes' growth and join registers
   * - ``u_gate_window``
     - ``advance`` (second cycle of a step, with at most two requests
       waiting in the lanes' lists)
     - the lanes' window words, the carry buffer's output word
   * - ``g_lane[j].u_gate_read``
     - read data of lane j arrives
     - lane j's read register
   * - ``g_carry[w].u_gate_carry``
     - lane 3 holds word w in this step
     - word w of the carry buffer
   * - ``u_table.u_gate_entries``
     - init, or a registered request
     - the root table's entries and the record of the last cluster
   * - ``u_table.u_gate_select``
     - a request was picked in the cycle before
     - the decoded seed selects of the request
   * - ``u_table.u_gate_act``
     - init or sample
     - the active bits
   * - ``u_table.u_gate_taken``
     - the tile's reset, init, or a request offered by a lane
     - the last request taken
   * - ``u_ingest.u_gate_beat``
     - ``in_valid``
     - the beat register
   * - ``u_ingest.u_gate_round``
     - reset, shot start, round or readout beat
     - the previous round and the data bits
   * - ``u_ingest.u_gate_derive``, ``u_ingest.u_gate_expand``
     - the derived layer is made; a staged layer is read
     - the derived layer; the expansion registers and bank buffers
   * - ``g_bank[b].u_bank.u_clock_gate``, ``u_log.u_clock_gate``
     - the SRAM's ``ce_in``
     - the SRAM

Flops with a synchronous reset sit behind a gate only where the reset opens
it, so a reset with every functional enable low still clears them. Every
enable is decoded from flops, but the beat gate's, which is the port
``in_valid`` and is timed against its input budget.

Beats
~~~~~

A beat is 48 bits on ``in_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - round beat (kind 0)
     - readout beat (kind 1)
   * - [47:46]
     - kind = 0
     - kind = 1
   * - [45:43]
     - shot tag
     - shot tag
   * - [42:40]
     - round tag: t mod 8
     - [42:41] index 0..2, [40] zero
   * - [39:0]
     - outcome of check ch at bit ch
     - [26:0] data bits q = 27 index + bit, [39:27] zero

Kinds 2 and 3 are malformed: the beat is discarded and counted, and sets the
error flag of an open shot. A readout beat with index 3 is taken but its data
is ignored. A round beat that follows readout beats of the same shot is taken
as the shot's next round, and the readout beats already taken still count.

Shots
~~~~~

The controller sends a shot's rounds in order, then its three readout beats in
order, and increments the shot tag (mod 8) for each new shot. The tile keeps
one shot open at a time.

* Idle, or open with the same tag: a round beat is taken as round t = rounds
  so far. Its round tag must equal t mod 8, else the shot's error flag is set
  (a round was lost). A lost last round is not seen: the shot decodes the
  rounds before it, and its result is not flagged. The first round beat with
  a new tag starts a shot, clears the previous-round register, and sets the
  error flag when its round tag is not 0.
* A beat of a different tag while a shot is open closes that shot with an
  error result (error = 1, no decoding), then starts the new shot.
* An idle tile opens a shot with any round or readout beat, and a malformed
  beat opens none. A readout beat alone opens a shot of zero rounds.
* A lost round other than the last, a malformed beat or a shot opened from
  the pending tag sets the error flag, and the shot is still decoded. Only a
  new tag, a missing readout index or a time-out closes a shot without
  decoding.
* Readout beats: index 2 ends the readout. If index 0 or 1 is missing then, the
  shot is closed with an error result and no decoding. A readout index that
  comes again replaces the earlier data.
* Time-out: while a shot is open, a counter restarts at every accepted beat
  and when a pending shot opens. The CTRL time-out value T is in units of 64
  cycles; 0 disables it. With a value of T, a beat in the ingest register up
  to 64 T + 1 cycles after the last restart is still taken, and the shot
  closes with an error result in the first cycle from then on without a
  beat.
* While the tile decodes, ``in_ready`` stays high and beats are discarded and
  counted. A discarded beat of the decoding shot's tag sets the discard flag
  of its result. A discarded beat of another tag is a lost beat of the next
  shot: the tag is kept as pending, and when decoding ends the tile opens that
  shot with its error flag set, so later beats of it are accepted, and a beat
  of any other tag or a time-out closes it with an error result. One pending
  tag is kept; a second one replaces it and sets the lost-shot flag. Malformed
  beats that arrive while the tile decodes are only counted.
* A beat in the cycle in which decoding ends is still discarded. Of the
  decoding shot's tag, it sets the discard flag of the result written in that
  cycle. Of another tag, it is the pending tag of the shot that opens then.
* With CTRL enable = 0 every beat is counted as discarded and sets no flag.

Results wait in a four-deep queue inside the tile until ``res_ready`` takes
them. A result that finds the queue full is dropped and sets the lost-shot
flag.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits of ``res_data``
     - field
   * - [0]
     - logical: corrected outcome (raw XOR correction parity)
   * - [1]
     - raw outcome
   * - [2]
     - overflow
   * - [3]
     - error: lost round other than the last, malformed beat, incomplete
       readout, time-out, closed by a new tag, or an unresolved cluster
   * - [6:4]
     - shot tag
   * - [7]
     - discard: a beat of this shot reached the tile while it decoded
   * - [15:8]
     - seeds allocated: the detection events in the window, or
       ROOT_ENTRIES + 1 on overflow

An error result without decoding carries logical = raw of the bits received
(zero when no readout beat came), overflow = 0, discard = 0 and a zero count.
A shot opened from the pending tag carries discard = 0.

Registers
~~~~~~~~~

The ``reg_`` port is a four-phase handshake in the ``clk`` domain. The
requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises
``reg_req``, holding all of them until ``reg_ack`` rises. The tile does the
access once per rising ``reg_req``, then raises ``reg_ack`` with ``reg_rdata``
valid and holds both until ``reg_req`` falls, then drops ``reg_ack``. A
``reg_req`` that is high when the reset ends counts as rising in the first
cycle after it. Reads of an unused address return 0 and writes there are
ignored. Bits that a row does not name read 0, and writes to them are
ignored.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - contents
   * - 0
     - CTRL
     - rw
     - [0] enable (reset 1; when 0 every beat is discarded and counted),
       [31:16] time-out in units of 64 cycles (reset 0x0100)
   * - 1
     - STATUS
     - ro
     - [0] decoding, [1] shot open (0 while a shot decodes), [2] pending
       tag held, [6:4] open shot tag, [15:8] rounds of the open shot
       (saturating at 255)
   * - 2
     - FLAGS
     - rw1c
     - sticky [0] error, [1] overflow, [2] discard, [3] lost shot. A flag that
       is set in the same cycle as a write of 1 clears stays set.
   * - 3
     - SHOTS
     - ro
     - results taken on ``res_``
   * - 4
     - DISCARDS
     - ro
     - beats discarded
   * - 5
     - LAST_CYCLES
     - ro
     - cycles from the last readout beat to the last result
   * - 6
     - MAX_CYCLES
     - rw
     - largest LAST_CYCLES seen; any write clears it
   * - 7
     - LAST_RESULT
     - ro
     - [15:0] the last result word
   * - 8
     - PARAMS
     - ro
     - [7:0] ROOT_ENTRIES, [15:8] window layers (128)

Counters are 32 bits and wrap. A register write while the tile decodes takes
effect at once; a new time-out value applies from the next restart of the
time-out counter (Shots). A write returns zero on ``reg_rdata``. FLAGS are
set as each result is made, and LAST_RESULT is the last result made, taken
or not. LAST_CYCLES counts from the cycle in which readout beat 2 is in the
ingest register to the cycle in which ``res_valid`` rises, or would rise if
the queue were empty, and only decoded shots (overflow included) update it
and MAX_CYCLES.

Top
---

Receive path
~~~~~~~~~~~~

``u_phy`` gives 32 bits a cycle on ``rx_data``: lane 0 on [15:0] and lane 1
on [31:16], each a 16-bit symbol with an unknown bit offset. Symbols are sent
most significant bit first.

* Idle symbol K = 16'hBC35 on both lanes. A transmitter sends at least one
  idle on each lane every 32 symbols.
* Start symbol S = 16'hFB46 on both lanes opens a frame.
* A frame is four words: W0 = {S, S}, W1 = {13'b0, tile[2:0], beat[47:32]},
  W2 = beat[31:0], W3 = CRC-32 over W1 then W2, most significant bit first,
  polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no final inversion.

Word alignment, per lane: out of lock, the lane searches the 32-bit window of
the last two symbols for K at each offset 0..15. Four idles in a row at one
offset lock it there. In lock, 64 cycles without K at the locked offset, or a
``lock`` or ``lane_ok`` bit of the PHY low, drop lock and count an alignment
loss.

Deskew: with both lanes locked, a start symbol on one lane must be matched by
a start on the other within three symbols. The later lane sets the skew, and
the earlier lane is delayed by it. A start seen on one lane alone counts a
frame error in CRC_ERRORS and restarts deskew.

A frame with a bad CRC, or with W1[31:19] not zero, is dropped and counted.
A good frame's beat goes to tile W1[18:16].

PHY to ingest latency
~~~~~~~~~~~~~~~~~~~~~

From the cycle in which W3 is on ``rx_data`` to the cycle in which the beat is
in the tile's ingest register: capture (1), alignment and deskew (2), CRC and
header (3), tile select (4), spine west (5), spine east (6), tile ingest
register (7). The latency is exactly 7 cycles.

Result collection
~~~~~~~~~~~~~~~~~

``result_collect`` takes the tiles' results in round-robin order, starting
after the tile it served last, and presents one on ``res_`` with valid/ready:
``res_data`` [15:0] the tile's result, [18:16] the tile index. Each tile's
result waits in its tile until taken.

Registers (AXI4-Lite)
~~~~~~~~~~~~~~~~~~~~~

32-bit registers, word addresses, on ``axi_clk``. Unused addresses read 0 and
answer OKAY; writes there are ignored. Bits that a row does not name read 0,
and writes to them are ignored. A write and a read may arrive in the same
cycle; the write is done first.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - contents
   * - 0x000
     - ID
     - ro
     - 0x4C44_0102 in releases 2.2, 3.0 and 3.1; 0x4C44_0101 in releases
       1.1, 2.0 and 2.1; 0x4C44_0100 in release 1.0
   * - 0x004
     - CTRL
     - rw
     - [7:0] tile enable mask (reset 0xFF), gates beats at tile select
   * - 0x008
     - STATUS
     - ro
     - [7:0] tile decoding, [8] sticky error (OR of the tiles' sticky
       flags), [10:9] lane locked, [11] deskewed, [13:12] PHY lock,
       [15:14] PHY lane_ok, [16] ``clk`` domain in reset, [17]
       ALIGN_LOST (release 2.2; reads 0 in earlier releases), see Alignment
       lost
   * - 0x00C
     - PHY_CTRL
     - rw
     - [1:0] rx_enable (reset 2'b11), [3:2] rx_reset (reset 0),
       [5:4] rx_invert (reset 0)
   * - 0x010
     - FRAMES
     - ro
     - good frames
   * - 0x014
     - CRC_ERRORS
     - ro
     - frames dropped for CRC or header, and lone starts
   * - 0x018
     - ALIGN_LOSSES
     - ro
     - alignment losses, both lanes
   * - 0x01C
     - RESULTS
     - ro
     - results taken on ``res_``
   * - 0x020
     - COUNT_CLEAR
     - wo
     - writing bit 0 clears the four link counters. A write that clears is
       answered after the counters are 0, as a clearing RESULT_FLAGS write
       is, and any other write, or any write while the ``clk`` domain is in
       reset, at once.
   * - 0x024
     - RESULT_FLAGS
     - rw1c
     - [7:0] overflow seen, bit t for tile t; [15:8] error seen, bit 8 + t
       for tile t; [31:16] read 0. See Result flags.
   * - 0x100 + 0x40 t + 4 a
     - tile t register a
     - as the tile's
     - carried by ``tile_reg_bridge`` to tile t's ``reg_`` port

A tile register access answers SLVERR while the ``clk`` domain is in reset.
The link counters, RESULT_FLAGS and STATUS bits live in the ``clk`` domain and are read
directly by ``axi_clk`` flops; those paths are timed as synchronous paths.

Alignment lost
~~~~~~~~~~~~~~

STATUS [17] ALIGN_LOST (release 2.2, read-only) tells firmware in the one
STATUS read it already makes whether the link has lost alignment since the
link counters were last cleared.

* Set. ALIGN_LOST becomes 1 at the ``clk`` edge at which ALIGN_LOSSES counts
  an alignment loss of either lane (Receive path: 64 cycles without K at the
  locked offset, or the PHY's ``lock`` or ``lane_ok`` bit low while locked),
  and reads 1 from the cycle after that edge. Further losses keep it 1.
* Clear. It returns to 0 when the link counters are cleared: a COUNT_CLEAR
  write with bit 0 set and ``s_axi_wstrb[0]`` = 1, taken while the ``clk``
  domain is out of reset, at the ``clk`` edge at which the counters become
  0. A COUNT_CLEAR write with bit 0 clear or with ``s_axi_wstrb[0]`` = 0
  leaves it, as it leaves the counters.
* A loss and a clear that meet. Where a loss would be counted at the edge at
  which the counters are cleared, the clear wins for both: ALIGN_LOSSES ends
  0 and ALIGN_LOST ends 0. ALIGN_LOST is therefore 1 exactly when
  ALIGN_LOSSES is non-zero, except after ALIGN_LOSSES wraps from
  0xFFFF_FFFF to 0, when ALIGN_LOST stays 1.
* Reset. ``rst_n`` clears it to 0 and holds it at 0 for the length of the
  reset, with the link counters. ``axi_rst_n`` alone leaves it.
* Clock domain and crossing. ALIGN_LOST is one flop in the ``clk`` domain
  beside the link counters, and changes only at the edges at which the
  counters may change. It is read directly by the ``axi_clk`` read-data
  flops like the rest of STATUS, on a path timed as a synchronous path
  between the related clocks; it adds no crossing and no synchronizer.
* Read. A read of STATUS returns ALIGN_LOST as it stands just before the
  ``axi_clk`` edge at which ``s_axi_rvalid`` rises, the edge that samples
  the other STATUS bits. A read of STATUS and a read of ALIGN_LOSSES with no
  loss and no clear between their edges agree: bit 17 is 1 exactly when the
  count is non-zero, wrap aside.

Result flags
~~~~~~~~~~~~

RESULT_FLAGS tells firmware, after an experiment, which patches overflowed
or ended in error, in one read. It lives in the ``clk`` domain beside the
link counters.

* Set. A result word is taken on the top's ``res_`` port when ``res_valid``
  and ``res_ready`` are high at a rising edge of ``clk``, the event that
  counts RESULTS. If the word has overflow (``res_data`` [2]) set, bit t is
  set, where t = ``res_data`` [18:16] is the tile index; if it has error
  (``res_data`` [3]) set, bit 8 + t is set. A word with both sets both. Bits
  are sticky. The event passes the same two-cycle gathering as the link
  counters, so a flag is set at the same ``clk`` edge at which RESULTS
  counts its word, three or four cycles after the word is taken, and the
  register changes only every second ``clk`` cycle.
* Clear. A write clears each bit whose ``s_axi_wdata`` bit is 1 and whose
  byte has its strobe set: ``s_axi_wstrb[0]`` enables clearing of [7:0] and
  ``s_axi_wstrb[1]`` of [15:8]. Strobes 3 and 2 are ignored, as are the
  data bits [31:16]. Bits whose data bit is 0, or whose strobe is 0, keep
  their value. A write that clears no bit (no 1 in a strobed byte) changes
  nothing and is answered OKAY at once, as a CTRL write is.
* Crossing. The ``axi_clk`` side holds the 16-bit clear mask and raises a
  request level, after the acknowledge of any earlier clear has fallen. The
  ``clk`` side clears the masked bits once, at the edge on which the link
  counters may change, and raises its acknowledge at that edge; the
  ``axi_clk`` side then drops the request and answers the write OKAY at its
  next edge, one or two ``clk`` cycles after the clear. The write is
  therefore answered only after its clear is done, and a read that follows the
  response never returns a bit that the write cleared, unless a result set
  it again. The acknowledge falls once the request is low.
* A set and a clear that meet. A bit that a result sets at the same ``clk``
  edge as a write of 1 clears it stays set, as for the tile's FLAGS. The
  other cleared bits are cleared.
* Read. A read returns the register as it stands just before the
  ``axi_clk`` edge at which ``s_axi_rvalid`` rises, with [31:16] zero. Reads do not change
  it. Accesses are taken one at a time, so a read never overlaps a clearing
  write; a read after that write's response returns the flags with the
  write's clear done and every set that reached the register since.
* COUNT_CLEAR leaves RESULT_FLAGS alone, and a write to RESULT_FLAGS leaves
  the counters alone. A word taken while COUNT_CLEAR clears the counters
  still sets its flags, although RESULTS does not count it.
* Resets. ``rst_n`` alone clears RESULT_FLAGS with the rest of the ``clk``
  domain, and holds it at 0 for the length of the reset: reads return 0,
  and a clearing write is answered OKAY at once, as a COUNT_CLEAR write is.
  ``axi_rst_n`` alone leaves RESULT_FLAGS as it is, and results taken during
  the reset still set it. A clearing write in flight when ``axi_rst_n`` is
  asserted is abandoned with no response: its request level falls at the
  first ``axi_clk`` edge after ``axi_rst_n`` falls, so its bits are cleared
  whole if the ``clk`` side took the request at or before that edge and not
  at all otherwise. The first access
  after either reset ends behaves as any other: a read returns the register
  (0 after ``rst_n``, the kept flags after ``axi_rst_n``), and a clearing
  write waits for the acknowledge of an abandoned clear to fall before it
  raises its request.

Resets
~~~~~~

* ``rst_n`` alone resets the ``clk`` domain: tiles, receive path, result
  collection, link counters and RESULT_FLAGS. The AXI side keeps its
  registers. A tile register access during
  the reset answers SLVERR. Minimum length: 8 ``clk`` cycles.
* ``axi_rst_n`` alone resets the AXI slave and its registers. PHY_CTRL
  returns to its reset value, which keeps the link running, and a tile
  register access in flight is abandoned: its request level falls on an
  ``axi_clk`` edge and the tile completes the handshake. The ``clk`` domain
  keeps decoding, and RESULT_FLAGS keeps its bits (Result flags gives a
  clearing write in flight). Minimum length: 4 ``axi_clk`` cycles.
* Both together: both minimums.
* No port accepts a transfer while the logic behind it is in reset. The
  valid outputs ``res_valid`` (tile and top), ``s_axi_bvalid`` and
  ``s_axi_rvalid`` are low from the moment their domain's reset is asserted,
  before any clock edge, as is the tile's ``in_ready``. Flops that
  launch into the other domain, or into the PHY's control pins, take a
  synchronous reset from their own domain's synchronizer, or none, so a reset
  of one domain alone changes them only on a clock edge. The PHY's controls
  are registered again on ``clk`` beside ``u_phy``.

PHY
---

``rx_phy`` is a black box: 100 x 40 um, obstruction on M1 to M7, signal pins
on its east edge on M4, supply on M7 stripes, 110 ps internal clock
insertion, ``rx_data`` valid 260 ps after ``clk`` at SS and 120 ps at FF,
control inputs with 80 ps setup and 40 ps hold, 68.6 mW from the core
supply. ``lock`` and ``lane_ok`` are asynchronous and each passes a 2-flop
synchronizer.

The PHY's two lanes run at 16 Gb/s, and its 16:1 deserializer gives the
1.0 GHz core clock. The timing figures above are those of the 875 MHz grade,
which the PHY is taken to hold at 16 Gb/s. Its power is the 875 MHz figure
of 60 mW scaled with the clock by 8/7 (Tile budgets, section Power
estimates).

Sizing and RTL freeze
---------------------

ROOT_ENTRIES could move within 64 to 96 to bring the tile nearest 26,000
cells. With 64 entries the tile already synthesizes to 28,600 cells (26,700
without the kept registers that sign-off pairs by name), and a larger table
only adds cells, so ROOT_ENTRIES stays 64 and the overflow threshold is 64
events per tile.

The measured sizes replace the early estimates as the planned sizes: the
tile synthesizes to 28,638 cells and the top's own logic to about 6,200
cells, against the estimates of 26,000 and 13,000. The cell ceilings of the sign-off limits are twice
the estimates, since synthesis settings alone move a count by half.

The RTL is frozen at the tile and top RTL of this repository's commit
171d440, with one later change to the tile's sequencer for review item P3
(a beat discarded in the cycle that a decode ends). The tile places at about
4,670 um2 of standard cells, with 6,320 um2 of SRAMs. At 54% utilization
this gives a core of 118.80 x 168.48 um and a die of 120.96 x 170.64 um.
The tile's width is fixed by its macro row and the 12 um channel limit, so
the height carries the area. The top's die is 542.16 x 410.40 um (1.32:1),
with channels and margins of 11.66 um between the tile columns and a
56.16 um spine that holds the 40 um PHY. After freeze an RTL change needs a
reason from a report, a review or a failing test.

Change history
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - change
     - reason
   * - 1.0
     - first release, at the frozen RTL above, with ``clk`` at 875 MHz
       (1.142 ns) and ``axi_clk`` at 437.5 MHz (2.284 ns)
     - 
   * - 1.1
     - top register RESULT_FLAGS at 0x024 (Result flags); ID reads
       0x4C44_0101. The tiles do not change.
     - after each experiment firmware must learn which patches overflowed
       or ended in error. In release 1.0 that takes eight reads of the
       tiles' FLAGS through the tile register bridge, and STATUS [8] gives
       only their OR. The change comes after the RTL freeze, and is made as
       a functional change on the routed top, with every tile left as
       released.
   * - 2.0
     - the 1.0 GHz grade of release 1.1, with its function and ID and no
       change to the RTL. ``clk`` runs at 1.000 ns and ``axi_clk`` at
       2.000 ns, and scan shift stays at 10 ns. The tile's port budgets
       become 550 ps for inputs, 600 ps for outputs and 350 ps for
       ``res_ready``, and the clock insertion shares 265 ps for the top and
       235 ps for the tile (Tile budgets). The power estimates follow the
       clock, 6.86 mW for each 256x128 SRAM, 3.43 mW for the 256x64 and
       68.6 mW for the PHY. Both levels are synthesized and laid out again.
     - the controller's next link generation runs the PHY's two lanes at
       16 Gb/s, so the deserializer gives a 1.0 GHz core clock. Release
       1.1's layouts miss at that period (run 17). Releases 1.0 and 1.1
       stay the 875 MHz deliverables.
   * - 2.0
     - the tile bench drives each tile input through a delayed continuous
       assignment from a bench variable that the tests set with a blocking
       assignment at a rising edge, so every input takes its new value a
       fifth of a period after the edge however many inputs a task sets in
       a row. The checks read the pins. No item, shot, check, seed or run
       changed, and the tile's inputs are the same at every edge as before
       (run 22). The design does not change.
     - the bench's drives, ``x <= #(drive_ns) v`` in tasks and initial
       blocks, counted on the standard's scheduling of delayed nonblocking
       assignments, which sign-off's simulator does not give: it runs them
       as blocking delays, so the delays of a task's drives added up. At
       1.0 ns five drives in a row in item ``access_first_cycle`` ended on
       the next clock edge, the tile took round beat 0 twice, and the run
       ``+test=resets`` failed (runs 18 to 20).
   * - 2.1
     - spare cells in both levels for metal-only fixes: 40 groups of 13
       cells in each tile and 18 in the top, each group with two
       inverters, a buffer, NAND2, NOR2, AND-OR, OR-AND, XOR, a 2:1 select
       and two scan flops, held by a tie-low, with every function flop
       within 30 um of a group (Tile floorplan and budgets, section Spare
       cells). Function, RTL, bench, constraints, clocks, outlines, macros
       and pins are release 2.0's. Both levels are laid out again with the
       spare stage.
     - release 2.0 holds no spare cell, so no logic fix after tape-out
       could be made in the metal layers alone.
   * - 2.2
     - STATUS [17] ALIGN_LOST, 1 while ALIGN_LOSSES is non-zero, and kept
       at 1 if the count wraps to 0 (Alignment lost); ID reads 0x4C44_0102. Made as a metal-only change on release
       2.1's routed top from its spare cells: the base layers of both
       levels and every tile layer stay release 2.1's, and only metal and
       via layers of the top change.
     - firmware checks link health in each STATUS read it makes, and
       reading ALIGN_LOSSES for that costs a second read. The change is the
       first use of the spare cells of release 2.1, made as a fix after
       tape-out would be.
   * - 3.0
     - release 2.2's function with its ID, in the RTL, with the ALIGN_LOST
       flop on a scan chain. The tile gates the clocks of its SRAMs and of
       register groups that load in few cycles (Clock gating), and writes
       back only words that changed (Decoding, section Round structure).
       Both levels are synthesized and laid out again in release 2.2's
       outline. Nothing changes at the ports or in the cycle counts.
     - the tile drew 43.14 mW on the sign-off workload, and the power
       breakdown (Power, section Activity the function does not need)
       showed most of it in clock edges that load nothing: SRAM clocks
       without an access and flops that hold.
   * - 3.1
     - release 3.0's function with its ID. The lanes drop requests that
       cannot change the root table (Decoding, section Round structure),
       and the Cycle budget counts every request taken. ``res_valid``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the assertion of
       their reset (Resets). Both levels are synthesized and laid out again
       in release 3.0's outline.
     - a window of 64 events took 6,056 cycles, over the 6,000 of the
       requirements, because the table took every request between seeds of
       one cluster. The valid outputs stayed high until the next clock edge
       after an asynchronous reset.
