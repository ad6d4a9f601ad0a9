..
   ============================================================================
   outline-1.rst : partition and die outlines from the first synthesis
   ============================================================================

==================================
outline-1: partition and die sizes
==================================

1 Partition
===========

The partition's outline is derived by ``flow/outline_mrs_rank.tcl`` from its
standard-cell area after the scan flip-flops have replaced the plain ones.
The core is that area over 58%, in the plan's proportion of 68 to 128. The
height is rounded to the nearest 2.16 um (eight rows), the grid on which
the partitions are placed, and the width then follows from the area.

The derivation is given in Table 1 (``make rank-floorplan``, QUEUE_DEPTH 8).

.. table:: Table 1. Partition outline

   ==============================  ====================================
   Quantity                        Value
   ==============================  ====================================
   Cell area at synthesis, scan    5,797.6 um2
   Core area at 58%                9,995.9 um2
   Core height                     73.44 um (sqrt(9,995.9 x 68/128),
                                   72.87, with margins rounded to 75.60)
   Core width                      136.51 um (9,995.9 / 73.44 on the
                                   0.432 um grid)
   Die, with 1.08 um margins       138.672 x 75.600 um
   Utilization                     57.8%
   ==============================  ====================================

The plan's partition of 128 x 68 um held 5,050 um2 of cells at 58%. At
QUEUE_DEPTH 8 the partition has 15% more cell area, so it is 8% wider and
11% taller than planned.

2 Die
=====

The die is derived by ``flow/outline_mrs_top.tcl``. Its height holds the
four partitions, placed at a pitch on the 2.16 um grid so that the plain
channels between them are at least 4 um, and channels of at least 4 um to
the north and south. Its width is the larger of two figures: the width at
which the top's own cells and SRAMs fill 52% of the core less the
partitions, and the width of the regions from west to east (host strip,
SRAM block, two 4 um channels, partition, east strip). Each SRAM column of
the block is the macro's 8.36 um, its 4 um pin channel and the rows' halo of
0.216 um on either side, on the 0.432 um grid.

The figures are given in Table 2 (``make top-floorplan``).

.. table:: Table 2. Die outline

   ====================================  =================================
   Quantity                              Value
   ====================================  =================================
   Partition pitch                       75.60 + 4 on the grid: 79.92 um
   Core height                           3 x 79.92 + 75.60 + 2 x 4 + 2.16
                                         = 325.52 um, on the grid 326.16 um
   Top cells at synthesis, scan          1,980.5 um2
   SRAMs (20 x 8.36 x 28 um)             4,586.5 um2
   Partitions (4 x 138.672 x 75.600)     41,934.4 um2
   Width by area at 52%                  (6,567.0 / 0.52 + 41,934.4) /
                                         326.16 = 167.29 um
   SRAM block                            3 x 12.96 = 38.88 um
   Width by regions                      6 + 38.88 + 2 x 4 + 138.672 + 3
                                         = 194.55 um
   Die, with 1.08 um margins             196.992 x 328.320 um (1.67:1)
   Top utilization                       6,567.0 / (194.832 x 326.16 -
                                         41,934.4) = 30.4%
   ====================================  =================================

The die is 9% wider and 13% taller than the plan's 180 x 290 um. Its
height follows from the partitions, each of which is 7.6 um taller than
planned, and its width from the partition's width plus the SRAM block.
Neither can shrink for the top's sake: the top's own cells and SRAMs would
fill 52% of a core only 167.3 um wide, which is narrower than the partition
and the SRAM block side by side. The top's utilization is therefore 30.4%,
below the 52% target, and the spare area lies north and south of the SRAM
block and in the 12 um column between the SRAM block and the partitions.

3 Crossing tracks
=================

About 1,600 nets run between the host strip and the partitions. The first
floorplan's free horizontal tracks (``flow/crossing_tracks.tcl``), counted
between the west and east edges of the SRAM block, are listed in Table 3.
A track counts if no SRAM obstruction or supply wire of its layer covers it
anywhere across the block.

.. table:: Table 3. Free horizontal tracks at the SRAM block

   =====  ============================  ==============  ==============
   Layer  Across the block (y 58.32     North of the    South of the
          to 267.76 um)                 block           block
   =====  ============================  ==============  ==============
   M2     294                           1,321           1,272
   M4     276                           1,239           1,192
   M6     2,921                         829             796
   Total  3,491                         3,389           3,260
   =====  ============================  ==============  ==============

M6 alone carries 2,921 tracks over the block, so the crossing nets fit on
M6 there even with half of its tracks given to the loopback and supply
mesh. M2 and M4 pass only in the 2.24 um gaps between bands.

4 Not checked
=============

The figures rest on the synthesis areas. Repair, the clock tree and hold
buffers will add area, and the partition's utilization will rise above 58%
after placement. Global routing of the top is reported in top-place-1.
