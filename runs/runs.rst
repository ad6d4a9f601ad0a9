..
   ============================================================================
   runs.rst : table of flow runs
   ============================================================================

====
Runs
====

Every run that decided something is listed in Table 1, failed ones too,
with its record. Timing is at the slow corner in func mode, with placement
parasitics and ideal clocks unless the stage says otherwise. Hold is before
any hold repair. A dash means that the stage did not reach the figure.

.. table:: Table 1. Flow runs

   =============  ========  =====================  =======  =======  =======  ========  =====  ==========  ======  ============
   Run            Level     Stage reached          WNS ps   TNS ps   Hold ps  Overflow  DRC    Area um2    Cells   Record
   =============  ========  =====================  =======  =======  =======  ========  =====  ==========  ======  ============
   rank-synth-1   mrs_rank  synthesis, depth 16    \-       \-       \-       \-        \-     6,270.9     49,906  rank-synth-1
   rank-synth-1   mrs_rank  synthesis, depth 8     \-       \-       \-       \-        \-     5,334.7     41,824  rank-synth-1
   rank-synth-1   mrs_rank  synthesis, depth 24    \-       \-       \-       \-        \-     7,291.4     57,825  rank-synth-1
   rank-place-1   mrs_rank  placement, stopped     \-       \-       \-       \-        \-     \-          \-      rank-place-1
   rank-place-1   mrs_rank  placement              +11.0    0        +0.4     \-        \-     5,834.5     40,852  rank-place-1
   rank-place-2   mrs_rank  placement              +11.3    0        +0.3     \-        \-     5,812.4     41,307  rank-place-2
   rank-place-2   mrs_rank  placement              +14.7    0        +0.2     \-        \-     5,746.3     40,317  rank-place-2
   top-synth-1    mrs_top   synthesis              \-       \-       \-       \-        \-     1,613.3     11,168  outline-1
   top-place-1    mrs_top   placement, stopped     -7,477   \-       \-       \-        \-     \-          \-      top-place-1
   top-place-1    mrs_top   placement              +15.4    0        -12.1    \-        \-     2,293.8     16,921  top-place-1
   top-place-2    mrs_top   placement              +11.9    0        -12.3    \-        \-     2,292.7     16,904  top-place-1
   top-groute-1   mrs_top   global route           -135.7   -432.5   \-       23,225    \-     2,292.7     16,904  top-groute-1
   top-groute-1   mrs_top   global route, 8.7 um   -139.3   -449.3   \-       11,804    \-     (scratch)   \-      top-groute-1
                            band gaps
   top-groute-1   mrs_top   global route, INVx6    +71.9    0        \-       23,246    \-     2,309.9     16,871  top-groute-1
                            loopback drivers
   rank-cts-1     mrs_rank  clock trees, repair    +12.0    0        +11.9    \-        \-     \-          43,517  rank-cts-1
   rank-route-1   mrs_rank  global route           \-       \-       \-       190       \-     \-          \-      rank-route-1
                            0.5 and 0.3, stopped
   rank-route-1   mrs_rank  global route           +5.6     0        +8.0     0         \-     6,028.2     43,557  rank-route-1
                            0.3 and 0.2, repaired
   rank-route-1   mrs_rank  detailed route,        \-       \-       \-       \-        0      \-          \-      rank-route-1
                            stopped in fill
   rank-route-2   mrs_rank  detailed route         +206.7   0        -61.4    \-        0      6,028.2     43,557  rank-route-2
   rank-route-2   mrs_rank  ECO, stopped           \-       \-       \-       \-        713k   \-          \-      rank-route-2
   top-cts-1      mrs_top   clock trees, stopped   \-       \-       -411     \-        \-     \-          \-      top-cts-1
                            in hold repair
   top-cts-1      mrs_top   clock trees, repair    +21.7    0        +10.2    \-        \-     2,802.6     21,463  top-cts-1
   top-groute-2   mrs_top   global route, 10.88    -847.8   \-       \-       1,906     \-     2,802.6     21,463  top-groute-2
                            um band gaps
   top-groute-3   mrs_top   clock trees, wider     +13.3    \-       +10.1    \-        \-     \-          \-      top-groute-3
                            edge strips
   top-groute-3   mrs_top   global route           -40.6    -42.7    +12.1    0         \-     \-          \-      top-groute-3
   rank-route-3   mrs_rank  global route, shift    +30.6    0        +14.5    0         \-     \-          \-      rank-route-3
                            hold repaired
   rank-route-3   mrs_rank  detailed route and     +7.4     0        +10.8    \-        0      6,175.2     45,538  rank-route-3
                            threshold ECO
   top-route-1    mrs_top   clock trees, repair    +13.5    \-       +11.5    \-        \-     \-          \-      top-route-1
   top-route-1    mrs_top   global route           +30.8    0        +14.1    0         \-     \-          \-      top-route-1
   top-route-1    mrs_top   detailed route and     +47.5    0        +6.8     \-        0      \-          \-      top-route-1
                            ECO; shift hold
                            -68.8
   rank-route-4   mrs_rank  global route           +30.6    0        +14.5    0         \-     \-          \-      rank-route-4
   rank-route-4   mrs_rank  detailed route and     +5.5     0        +10.1    \-        0      6,175.2     45,538  rank-route-4
                            ECO, shift pass with
                            scan_en free
   top-route-2    mrs_top   global route, shift    +30.3    0        +15.0    0         \-     \-          \-      top-route-2
                            port budgets
   top-route-2    mrs_top   detailed route and     +46.0    0        +6.5     \-        0      2,889.7     22,333  top-route-2
                            ECO; shift hold
                            -26.9
   rank-route-5   mrs_rank  global route           +30.5    0        +15.0    0         \-     \-          \-      rank-route-5
   rank-route-5   mrs_rank  detailed route and     +7.2     0        +10.9    \-        0      6,199.7     \-      rank-route-5
                            ECO
   top-groute-4   mrs_top   global route, 2.8 um   +14.2    0        \-       1,949     \-     2,338.1     17,243  top-groute-4
                            east strip, 3
                            iterations
   top-route-3    mrs_top   clock trees of its     +5.9     0        +11.4    \-        \-     2,821.3     21,588  top-route-3
                            own, repair
   top-route-3    mrs_top   global route, stopped  \-       \-       \-       457       \-     \-          \-      top-route-3
                            in design repair
   rank-route-6   mrs_rank  slew ECO on            +6.7     0        +10.9    \-        0      \-          \-      rank-route-6
                            rank-route-5
   rank-route-7   mrs_rank  slew ECO with net      +4.9     0        +12.0    \-        0      6,202.3     \-      rank-route-7
                            splits
   top-route-4    mrs_top   placement, stopped     \-       \-       \-       \-        \-     \-          \-      top-route-4
                            by check_setup
   top-route-4    mrs_top   placement              +168.3   0        -36.7    \-        \-     \-          \-      top-route-4
   top-route-4    mrs_top   clock trees, repair    +25.4    0        +10.6    \-        \-     \-          \-      top-route-4
   top-route-4    mrs_top   global route, stopped  -7.3     \-       -421.6   446       \-     \-          \-      top-route-4
                            in hold repair
   top-groute-5   mrs_top   global route, SRAM     +16.3    \-       -25.2    2,114     \-     \-          \-      top-route-4
                            spine, 3 iterations
   top-route-5    mrs_top   clock trees, SRAM      +25.6    0        +11.4    \-        \-     \-          \-      top-route-5
                            spine, repair
   top-route-5    mrs_top   global route, stopped  -13.8    \-       -162.2   489       \-     \-          \-      top-route-5
                            in hold repair
   top-route-6    mrs_top   global route, clock    +11.9    \-       +2.6     \-        \-     \-          \-      top-route-6
                            first, 3 iterations
   top-route-6    mrs_top   clock trees, routed    +26.2    0        +11.1    \-        \-     \-          \-      top-route-6
                            partition views
   top-route-6    mrs_top   global route, clock    +20.4    \-       +15.0    548       \-     \-          \-      top-route-6
                            first, repair
   top-route-7    mrs_top   global route, early    +37.4    \-       +8.0     489       \-     \-          \-      top-route-7
                            views, repair
   top-route-7    mrs_top   detailed route,        \-       \-       \-       \-        679    \-          \-      top-route-7
                            stopped, iteration 7
   top-route-8    mrs_top   clock trees, host      +85.4    0        +11.5    \-        \-     \-          \-      top-route-8
                            pins by SRAM row
   top-route-8    mrs_top   global route, repair   +9.2     \-       -0.4     0         \-     \-          \-      top-route-8
   top-route-8    mrs_top   detailed route and     +18.8    0        -46.8    \-        0      2,977.4     \-      top-route-8
                            ECO
   top-route-9    mrs_top   global route, repair   +9.1     \-       +15.0    0         \-     \-          \-      top-route-9
                            to 220 ps
   top-route-9    mrs_top   detailed route and     +23.9    0        +7.6     \-        6      \-          \-      top-route-9
                            ECO, stopped
   top-route-10   mrs_top   global route, strip    \-       \-       \-       30        \-     \-          \-      top-route-10
                            at the faces
   top-route-10   mrs_top   detailed route, halo   \-       \-       \-       0         8      \-          \-      top-route-10
                            and strip, stopped
   top-route-10   mrs_top   clock trees, own       +93.1    0        +11.1    \-        \-     \-          \-      top-route-10
                            ring trunk
   top-route-10   mrs_top   global route, repair   +80.8    \-       +15.0    0         \-     \-          \-      top-route-10
   top-route-10   mrs_top   detailed route and     +16.8    0        +6.3     \-        0      \-          \-      top-route-10
                            ECO
   top-route-11   mrs_top   stack ECO, 18          +16.7    0        +5.8     \-        0      \-          \-      top-route-11
                            repeaters
   top-route-11   mrs_top   hold ECO, 2 delay      +16.7    0        +5.8     \-        0      3,131.0     \-      top-route-11
                            cells
   release-1      mrs_rank  clean clone, to GDS    +4.9     0        +12.0    \-        0      \-          \-      release-1
   release-1      mrs_top   clean clone, to GDS    +16.7    0        +5.8     \-        0      3,131.0     \-      release-1
   top-cts-2      mrs_top   early trees, tries on  \-       \-       \-       \-        \-     \-          \-      top-cts-2
                            early views
   rank-route-8   mrs_rank  DFI read budget from   +6.3     0        +10.2    0         0      6,257.9     \-      rank-route-8
                            the pin, setup ECO
   top-route-12   mrs_top   clock offsets, chains  +24.3    0        +4.8     0         0      2,744.8     \-      top-route-12
                            by leaf, to GDS
   top-cts-3      mrs_top   balance to the         \-       \-       \-       \-        \-     \-          \-      top-cts-3
                            partitions' mean,
                            tries on early views
   rank-route-9   mrs_rank  release 1.1 build,     +6.3     0        +11.8    0         0      6,257.9     \-      rank-route-9
                            empty build folder
   top-route-13   mrs_top   global route, balance  +3.8     0        +6.0     0         \-     \-          \-      top-route-13
                            to the partitions'
                            mean, 40 ps input
                            margin
   top-route-13   mrs_top   slew, stack, hold and  +20.4    0        +4.8     0         0      2,762.6     \-      top-route-13
                            clock ECOs, to GDS
   rank-route-10  mrs_rank  tRREFD and stream      +7.5     0        +8.0     0         0      6,317.6     \-      rank-route-10
                            spacing RTL, register
                            net buffers in slew
                            ECO, to GDS
   top-route-14   mrs_top   on rank-route-10, to   +16.0    0        +4.4     0         0      2,826.7     \-      top-route-14
                            GDS
   release-2      mrs_rank  clean clone, to GDS    +7.5     0        +8.0     0         0      6,317.6     \-      release-2
   release-2      mrs_top   clean clone, to GDS    +16.0    0        +4.4     0         0      2,826.7     \-      release-2
   clean-1        mrs_rank  clean clone on a new   +7.5     0        +8.0     0         0      6,317.6     \-      clean-1
                            machine, to GDS
   clean-1        mrs_top   clean clone on a new   +16.0    0        +4.4     0         0      2,826.7     \-      clean-1
                            machine, to GDS
   top-route-15   mrs_top   last hold round,       +16.0    0        +4.4     0         0      2,826.7     \-      top-route-15
                            routes at 12 threads,
                            to GDS
   clean-2        mrs_rank  release 1.2 on 8       \-       \-       \-       \-        \-     \-          \-      clean-2
                            processors, refused
                            at floorplan
   clean-3        mrs_rank  8 threads, 8           +7.5     0        +8.0     0         0      6,317.6     \-      clean-3
                            processors, to GDS
   clean-3        mrs_top   8 threads, 8           +16.0    0        +4.4     0         0      2,826.7     \-      clean-3
                            processors, to GDS
   repeat-1       mrs_rank  global route repeated  \-       \-       \-       0         \-     \-          \-      repeat-1
                            from other folders
   mend-1         mrs_rank  stage copies, other    +7.5     0        +8.0     0         0      6,317.6     \-      mend-1
                            folder, 15
                            processors, to GDS
   mend-1         mrs_top   stage copies, other    +16.0    0        +4.4     0         0      2,826.7     \-      mend-1
                            folder, 8 processors,
                            to GDS
   =============  ========  =====================  =======  =======  =======  ========  =====  ==========  ======  ============

The areas are standard cells only. The top's synthesis area excludes its
20 SRAMs (4,586.5 um2), and its cell count excludes the SRAMs and the four
partitions. From rank-cts-1 on, timing is in the flow's mode (scan_en free)
at both corners with propagated clocks: placement parasitics after the
clock trees, global-route parasitics after global route, and the flow's
own extraction after detailed route. Hold is after hold repair there. The
DRC column counts the detailed router's violations. The top's global-route
rows of the stopped runs give setup before repair, and the experiment of
run top-route-6 (the first of its rows) gives setup and hold before
repair.

The partition's sign-off runs are recorded as runs signoff-rank-1,
signoff-rank-2, signoff-rank-3 (which also records runs signoff-rank-4
and signoff-rank-5), signoff-rank-6, signoff-rank-7 and signoff-rank-8 (recorded with run
rank-route-6), signoff-rank-9 (SIGNOFF PASS, recorded with run
rank-route-7) and signoff-rank-10 (SIGNOFF PASS on the partition rebuilt
by make from a clean build folder, the same figures, recorded with run
top-route-6) and signoff-rank-11 (SIGNOFF PASS on the partition rebuilt
again, the same figures, recorded with run top-route-8) and signoff-rank-12
(SIGNOFF PASS with the release bars on a clean clone of commit 9fdb156,
recorded with run top-route-10), the top's as runs signoff-top-1,
signoff-top-2 (recorded with run top-route-8), signoff-top-4 (recorded
with run top-route-10), and signoff-top-5 and signoff-top-6 (SIGNOFF PASS,
recorded with run top-route-11). The release build of a clean clone of
commit c3f1f7b and its sign-off runs signoff-rank-13, signoff-rank-14,
signoff-top-7 and signoff-top-8 (SIGNOFF PASS each, the first and third
with the release bars) are recorded as run release-1. The release 1.1
build's sign-off runs signoff-rank-18 (SIGNOFF PASS with the release bars)
and signoff-top-10 (before the clock ECO and the offset list's new names)
are recorded with runs rank-route-9 and top-route-13, and so are
signoff-top-11 (which records the figures) and signoff-top-12 (with the
release bars) on the final top. The release 1.1 build's sign-off runs signoff-rank-19 and
signoff-top-13 (SIGNOFF PASS, which record the figures) are recorded with
runs rank-route-10 and top-route-14, and the release run of a clean clone
of commit 38f3d17 and its sign-off runs signoff-rank-20, signoff-rank-21,
signoff-top-14 and signoff-top-15 (the second and fourth with the release
bars) as run release-2. The build of a clean clone of commit 2ed6bab on
a new machine, its sign-off runs signoff-rank-22 and signoff-top-16
(SIGNOFF PASS, every recorded figure found again) and the builds at capped
thread counts are recorded as run clean-1, and the sign-off runs
signoff-top-17 (SIGNOFF PASS) and, with the release bars, signoff-rank-23
(on the partition of run clean-1) and signoff-top-18 (SIGNOFF PASS each)
with run top-route-15. The sign-off runs signoff-rank-24 and
signoff-top-19 (SIGNOFF PASS, every recorded figure found again) are
recorded with run clean-3, and signoff-rank-25 (SIGNOFF PASS, the same figures) and signoff-top-20 (SIGNOFF FAIL on the copied partition's verdict and power) with run mend-1. Runs mutants-dev-1 (survivor 106 applied by
hand to the RTL and run on the bench) and mutants-dev-2 (the top's lock,
design, bench and mutant checks at commit a25560e) are recorded in
Top-level verification, section 8.2.

The levels are shown below, drawn by ``flow/layout_picture.py`` (make
layout-pictures) with the cells shaded by unit, the partitions and SRAMs
outlined and named, and the power straps drawn. The routed partition comes
from run rank-route-10 and the routed top from run top-route-14.

.. image:: mrs_rank_units.png

.. image:: mrs_top_units.png

Global-route congestion, usage over capacity by gcell with blockages and
straps counted as used, is shown for the partition of run rank-route-5 and
for the redrawn top's first global route with its 2.8 um east strip (run
top-groute-4), whose overflow at the DFI faces led to the wider strip. The
overflow map of run top-route-7's global route, drawn from the router's
report, shows the band of gcells over capacity beside the packed host
pins; run top-route-8 has none.

.. image:: mrs_rank_congestion.png

.. image:: mrs_top_congestion.png

.. image:: mrs_top_overflow.png

The pictures are generated files. The README's small picture
(mrs_top_small.png) is the top's at 300 pixels.
