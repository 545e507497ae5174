..
   ==========================================================================
   repeatability.rst   two builds of one commit, stage by stage
   ==========================================================================

==================================
Repeatability of the base layout
==================================

1 Builds
========

Two builds of the same inputs were compared file by file, with ``cmp``
on every database, netlist, DEF and SPEF that the flow writes, and not on
dates. They are listed below.

===== ============================================ ==================== ============
Build Source                                       Base database done   Flow threads
===== ============================================ ==================== ============
F5    working tree at ``24c9e8f``                  2026-12-25 09:19     8
M3    clean checkout of ``1fd7d6c``, empty build   2026-12-25 10:46     8
===== ============================================ ==================== ============

The RTL, constraints, flow settings and hooks are the same in both
commits (``24c9e8f`` to ``1fd7d6c`` changed documents, run records and the
drc draws only).

2 Result
========

Every stage's database is byte-identical in the two builds, from
``1_synth.odb`` through ``3_3_place_gp.odb``, ``4_cts.odb``,
``5_route.odb`` and ``6_final.odb`` of the base variant to ``6_final.odb``,
``6_final.def``, ``6_final.v`` and ``6_final.spef`` of the timing-repair
round (44 files). No stage differs, so no thread count, environment
setting or run order moves the layout.

Only the GDS files differ (``6_1_merged.gds`` and ``6_final.gds`` of both
variants), in 1,488 bytes of the final one. These are the dates of the
BGNLIB and BGNSTR records, which the stream writer takes from the
machine's clock. ``scripts/gds_dates.py`` now sets them to zero after each
GDS merge of the flow (``make flow-final`` and ``make flow-eco``). With the
dates zeroed, the two final GDS files of the builds compare equal. A
truncated stream makes the script fail (exit 1, "runs past the end").

2.1 Later builds
----------------

More pairs of builds were compared the same way after the fix, as
listed below. Each pair was byte-identical in every final database, netlist,
DEF and SPEF of every stage, and in the final GDS where both builds
zeroed its dates.

============================== ============================== ==========================
First build                    Second build                   Result
============================== ============================== ==========================
base with spares, worktree of  base with spares, checkout at  identical, GDS dates not
``814b0b1`` with the spare     ``0cbd402``                    yet zeroed in the first
files (run L5)
power recovery trial on run    ``make layout`` at ``a23a4e4`` identical, GDS too
L5's base                      (run L6)
release 1.1, run M3 (10:46)    clean clone of ``1fd7d6c``     identical
                               (15:36)
release 1.0, rebuilt in the    clean clone of ``8e0fffd``     identical
last session                   (15:47)
release 1.2, run M4 (16:38)    clean clone of ``b5f28e6``     identical, base, repair
                               (18:37, run R12)               round and change, GDS too
release 1.3, run M5            clean clone of ``5b7ac9e``     identical, base and repair
                               with an empty HOME, ``make     round: DEF, GDS, database,
                               layout`` (run R13)             SPEF and netlist
trial P17, worktree of         ``make layout`` at ``29bf3b4`` identical final database
``29bf3b4``                    (run L8)
release 1.4, run M6            clean clone of ``1aac498``     identical, base and repair
                               with an empty HOME, ``make     round: DEF, GDS, database,
                               layout`` (run R14)             SPEF and netlist
============================== ============================== ==========================

3 Clock report
==============

The port-register spread of 15.1 ps recorded for run M3 does not come from
``make flow-clocks``. The log of ``make signoff`` holds four clock reports:
after the tree (``4_cts``, estimated parasitics), after global routing
(``5_1_grt``), and two of the routed base with its extracted parasitics
(the flow's final report and ``make flow-clocks``). The figures were:

============== ============ ============= =========================================
Report         Spread (ps)  Mean (ps)     Farthest port register
============== ============ ============= =========================================
4_cts          15.1         368.7         ``u_lane0.u_enc.u_packer.slot_data[19]``
5_1_grt        16.0         371.1         ``u_lane1.u_dec.u_parser.store_data[1][102]``
6_final        19.1         347.3         ``u_lane1.u_dec.u_parser.store_data[1][102]``
flow-clocks    19.1         347.3         ``u_lane1.u_dec.u_parser.store_data[1][102]``
============== ============ ============= =========================================

The record of M3 took the first table of the log, which is the tree
stage's estimate. ``make flow-clocks`` gave 19.1 ps in M3 as in F5 and
every later run. Each report now opens with a line that names its variant
and stage (``clock report of base/6_final``), and figures are read from
the report file ``reports/.../6_final_clocks.rpt`` that the target writes.
The README and the records of release 1.1 are corrected to 19.1 ps.
