Flat hold: two analyses on one layout
=====================================

Two flat analyses of the run 06 layout disagreed at FF: the flow's own flat
report gave hold -7.3 ps (TNS -306.9 ps) at SRAM write-data inputs inside
tiles 1 to 7, and ``scripts/flat_timing.tcl`` gave +14.7 ps. One
failing path, ``u_tile_N/u_ingest.beat[20]`` through ``_29609_`` to
``u_tile_N/u_log.u_ram/wd_in[20]``, was reported in both kinds of session
(commit 88a7bcb, scripts in a scratch folder, not committed), with
``report_net`` on the net between the two cells in tiles 0, 3 and 5 and
``report_parasitic_annotation`` over the whole die.

.. list-table::
   :header-rows: 1

   * - session
     - tile SPEF
     - wire cap, tile 0 / 3 / 5 (fF)
     - unannotated drivers
     - path slack, tile 0 / 3 / 5 (ps)
   * - database with LEFs (the flow's flat report)
     - the flow's views SPEF
     - 19.57 / 0 / 0
     - 226,671
     - +31.2 / -7.3 / -7.3
   * - database with LEFs
     - sign-off's extracted SPEF
     - 19.07 / 0 / 0
     - 226,671
     - +30.1 / -7.3 / -7.3
   * - Liberty only (the project's check)
     - sign-off's extracted SPEF
     - every copy annotated
     - none of the sampled nets
     - worst hold of the die +14.7

In a session that has a database, ``read_spef -path`` with the same file
annotated only the first tile copy, whatever the SPEF. Tiles 1 to 7 were
timed without wires, so their data paths looked 20 to 40 ps fast and the
SRAM hold checks failed. The -7.3 ps was an artefact of the analysis, not of
the design. The tile's own FF hold (+14.6 ps alone) and the flat figure
(+14.7 ps) agree, so the tile's hold margin needs no change.

Fix (commit 3d45aed): the flow's flat report is gone, and ``make top-flat``
runs the project's flat check, which now samples 200 driven nets of every
copy and stops with an error when a copy has wire capacitance on fewer than
nine in ten of them. A tile SPEF cut after three nets is refused
(``make check-flat-timing-bad``). The check writes one report with setup,
hold, insertion and skew for both modes at SS and FF.

Not checked here: the cause inside the database-backed reader was not
traced further. The sign-off command times the die in its own session and
is not affected by either script.
