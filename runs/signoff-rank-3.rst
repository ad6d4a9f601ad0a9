..
   ============================================================================
   signoff-rank-3.rst : partition sign-off runs 3 to 5
   ============================================================================

==================================================
signoff-rank-3 to -5: the partition signed off
==================================================

1 Runs
======

Each run is ``signoff run signoff/mrs_rank.toml --record -j 6``, every
check in both modes at the slow, typical and fast corners, on the
partition of run rank-route-4.

- signoff-rank-3: on the database after the ECO of commit 73b00c6, whose
  shift pass read the shift mode's constraints with scan_en held at 1
  (46 minutes).
- signoff-rank-4: on the database after the ECO of commit ded3d6c, whose
  shift pass leaves scan_en free, run in a separate checkout of that
  commit with the second ECO's results. It was stopped once its slack
  check had said that the pending row for the partition's slack no longer
  matched a miss.
- signoff-rank-5: the same database and checkout, at commit afe6de9,
  which removed that row (44 minutes).

2 Results
=========

signoff-rank-3::

   fail hold/shift/FF: -0.000558 ns (at least 0), wdata[113] to u_write_buffer.g_row[3].data[113]$_DFF_P_/D; 2 of 13008 endpoints miss, by 0.000662 ns in all
   SIGNOFF OPEN mrs_rank (not signed off): 25 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The diagnosis (the clock gate whose SE the shift mode holds at 1, so that
the ECO saw no edge through it) and the fix are in run rank-route-4.

signoff-rank-4::

   FAIL  slack        30 of 31 items passed, 447 s
           fail pending/*: nothing fails under the pending row mrs_rank:slack: remove the row

signoff-rank-5::

   SIGNOFF PASS mrs_rank: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. table:: Table 1. Partition sign-off figures

   ===========================  ==================  ==================
   Figure                       signoff-rank-3      signoff-rank-5
   ===========================  ==================  ==================
   Cell area, utilization       6,175.2 um2, 62.0%  6,175.2 um2, 62.0%
   Placed cells                 45,538              45,538
   Wire length, vias            287,689 um,         287,689 um,
                                555,789             555,789
   Setup slack, func SS         +5.5 ps             +5.5 ps
   Hold slack, func (SS, FF)    +33.7 ps, +11.6 ps  +33.7 ps, +11.6 ps
   Hold slack, shift (SS, FF)   +14.9 ps, -0.6 ps   +14.9 ps, +1.4 ps
   Clock latency, skew          329.2 ps, 123.2 ps  329.2 ps, 123.2 ps
                                (sign-off's         (sign-off's
                                measure)            measure)
   Port skew                    86.3 ps             86.3 ps
   Power at 1.0 GHz             11.26 mW            11.26 mW
   IR drop                      0.166%              0.166%
   DRC, router violations       0, 0                0, 0
   Coverage, lines, branches    100%, 99.1%         100%, 99.1%
   Mutants caught               26 of 30, 18 of 20  26 of 30, 18 of 20
   ===========================  ==================  ==================

The second ECO swapped 131 cells between threshold flavours and nothing
else, so the area, wires and vias are those of the first. The mutant
survivors are the same four of the whole design and two of the control
logic as in run signoff-rank-2.

3 Not checked
=============

The scan shift simulation ran on the database before the second ECO
(make rank-scan: 8 chains of 953, 961, 953, 953, 953, 766, 762 and 202
cells, each flushed). The top's sign-off run signoff-top-1 read the
partition before the second ECO as well.
