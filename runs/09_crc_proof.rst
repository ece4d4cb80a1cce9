Undecided CRC registers in the top's RTL proof
==============================================

Sign-off's rtl check on the top left 32 registers of ``u_frame_check``
undecided (``crc_header[4,7,11,24]`` and 28 bits of ``crc_payload``), beside
the 16 tile scan inputs that differed in runs 05 and 07. Each of these bits is
a parity of 6 to 17 stored bits under the constant masks ``HEADER_ROWS`` and
``PAYLOAD_ROWS``. The rtl check ran alone (``--only rtl``) on copies of the
configuration that point at netlists in a scratch build folder, and read the
check's own logs. Nothing in the committed sign-off files was changed.

Cause
-----

The check proves most registers without search and hands the rest to a SAT
stage whose conflict limit follows the size of that rest. In the failing run
the 16 real differences at the tile scan inputs kept the whole design in that
stage (1,837 outputs, 48,893 AND nodes) at 100 conflicts a point. On the same
CRC logic after the restitching of commit e072ce8 (the placed netlist of
12:29, whose 64 CRC cones match the failing run's cell for cell), only 32
points reached the stage, at 3,000 conflicts, and all were proved.

Every point that has stayed undecided is a CRC bit, because the netlist's
parity trees share no inner points with the RTL's. Synthesis shares XOR terms
between the bits (48 of 168 XOR-type cells feed 2 to 7 CRC registers) and
builds 3-input parity from full adders whose carry nothing reads (97 of the
133 full adders of the top sit in these cones, and no carry of any of them is
read). The effort of such a proof grows with the number of inputs, and the
failing run shows it plainly:

.. list-table::
   :header-rows: 1

   * - inputs of the parity
     - decided
     - undecided
   * - 6 to 9
     - 23
     - 0
   * - 10 to 14
     - 9
     - 20
   * - 15 to 17
     - 0
     - 12

After the tile's SS view changed at 12:31, synthesis drew the trees anew,
and the widest bits then missed even the larger limit: the check passed, but
``crc_payload[11]`` (17 inputs) rested on random cycles::

    PASS  rtl          7 of 7 items passed, 66 s
            note: not a full proof: 1 of 6396 compare points rest on 20000 random cycles (u_frame_check.crc_payload[11])

Fix
---

Full adders are barred in the top's synthesis (``FAx1*`` in
``TOP_DONT_USE``). The trees are then built from XOR2 and XNOR2 cells, and
every CRC point is proved at the same limit. The function is the same, as the
rtl check and the placed top's equivalence job (``make top-equiv``) show. The
seed of synthesis moved neither result: two other draws of each setting gave
the same undecided points.

.. list-table::
   :header-rows: 1

   * - netlist
     - tile scan inputs
     - points searched
     - undecided
   * - run 07 final layout
     - 16 differ
     - 1,837 at 100 conflicts
     - 32
   * - placed 12:29, same synthesis as run 07
     - equal
     - 32 at 3,000
     - 0
   * - current synthesis, synthesized / placed
     - equal
     - 31 at 3,000
     - 2 / 1
   * - full adders barred, synthesized / placed
     - equal
     - 29 at 3,000
     - 0 / 0

Timing held. Synthesis's own report went from -20.7 ps to -11.5 ps worst slack
(ideal clocks, wires by fan-out), and its layout estimate from 6 ps to 23 ps
to spare. The netlist has 6,349 cells instead of 6,208 (+11.6 um2). Placement
met setup in both builds (WNS 0, 8,351 cells instead of 8,254).

Not checked
-----------

- The margin of the new trees at 100 conflicts, the limit that the check uses
  when other differences keep the whole design in its SAT stage.
- The fix beyond placement: clock tree, routing and the rtl check on a final
  layout wait for the next run of the top.
- Shared XOR terms remain (53 of 242 XOR-type cells feed several bits), so 29
  points still need search. Only a change of ``frame_check`` could give the
  proof the RTL's own trees, and the RTL was left as it is.
