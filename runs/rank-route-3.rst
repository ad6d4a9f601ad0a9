..
   ============================================================================
   rank-route-3.rst : partition routed again with shift-mode hold repair
   ============================================================================

======================================================================
rank-route-3: partition global route, detailed route and threshold ECO
======================================================================

1 Run
=====

The partition was routed again from its clock-tree database of run
rank-cts-1 (make rank-final rank-views, 6 and 7 threads), with these
changes to the stages after the clock trees:

- the six scan ports that the chains reached straight got port buffers
  (scan_in[1], scan_in[2], scan_in[3], scan_out[0], scan_out[1] and
  scan_out[5]);
- repair_design kept a slew and load margin of 20% in place of 10%;
- setup repair kept a margin of 30 ps and hold repair one of 15 ps;
- hold was repaired a second time with scan_mode held at 1, so that
  scan_clk reaches every register as in the shift mode;
- after detailed routing, the ECO stage repaired setup by threshold swaps
  alone, on parasitics extracted in a session of its own;
- the final reports read the extracted SPEF.

2 Global route
==============

Overflow was 0. On global-route parasitics, in the flow's mode at both
corners::

   worst slack max -68.9                         (before repair)
   [INFO RSZ-0045] Inserted 44 buffers, 1 to split loads.
   [INFO RSZ-0032] Inserted 629 hold buffers.
   global_route: func  30.5 ps setup, 15.0 ps hold
   global_route: shift 9030.5 ps setup, -75.5 ps hold before repair
   [INFO RSZ-0032] Inserted 1309 hold buffers.
   global_route: shift 9030.5 ps setup, 15.0 ps hold after repair

With scan_mode at 1 the session saw the parameter copies of section 6 of
the block specification (u_param_commit.parameters[21], -75.5 ps, 265
endpoints), the misses that sign-off had found in shift in run
signoff-rank-1 (-58.8 ps). After legalisation and the incremental route the
flow read setup +30.6 ps and hold +14.5 ps.

3 Detailed route and ECO
========================

The router ended clean after 87 minutes on 7 threads::

   Number of violations = 19969, 4814, 4349, 293, 54, 19, 19, 0
   Total wire length = 287647 um.
   Total number of vias = 555359.

On the extracted wires the flow read setup +2.9 ps and hold +10.8 ps. Two
ECOs were tried before the one that was kept.

The first used the resizer (repair_timing -sequence vt_swap), which swapped
four cells to a faster flavour and read +6.2 ps, and was written after
extraction in the same session. The sign-off run's LVS found six wires and
vias of the database missing from the GDS, since extraction drops the
router's patches from the database in memory, and 16 nets open::

   fail opens: 16 of 46064 nets open: _02827_ (_51535_/A1 on M1 at 57.861 49.293 um does not reach _51474_/A), ...

With the extraction moved to a session of its own, the six missing wires
went, but the 16 open nets stayed. They were the nets of the four swapped
cells: in the ECO database they had no wire at all, while a swapMaster by
hand, in a test session on the same database, kept them. The resizer had
removed them. The ECO now swaps by its own loop::

   eco: round 1, 5 endpoints within 5 ps, 18 cells swapped, worst setup 7.4 ps
   eco: 18 cells swapped to another threshold flavour, nothing else changed
   worst slack max 7.4
   worst slack min 10.8

Its guard checks that every cell keeps its place, outline and nets and
that every wired net keeps its wire; on a copy where one buffer also got
another drive, it stopped (make eco-fault).

After the sign-off run signoff-rank-2 found one hold path in shift 0.3 ps
short at the fast corner (wdata[113], section 3 of that record), the ECO
got a second pass in the shift mode's own constraints, which swaps the
cells of paths within 10 ps of a hold miss to slower flavours. The flow
read that path at +5.6 ps, about 6 ps above sign-off, hence the margin::

   eco: hold round 1, 13 endpoints within 10 ps, 12 cells swapped, worst setup 4325.9 ps, hold 7.0 ps

Setup in the flow's mode stayed at +7.4 ps and hold at +10.8 ps.

4 Targets
=========

make rank-targets on the final database:

.. table:: Table 1. Partition targets, routed

   ======================  ==========  ==============  ===========
   Figure                  Limit       rank-route-2    rank-route-3
   ======================  ==========  ==============  ===========
   Utilization             58%         60.5%           62.0%
   Hold-buffer area        under 8%    3.4%            5.59%
   SLVT share              25%         10.2%           9.86%
   core_clk skew           80 ps       28.8 ps         27.6 ps
   core_clk insertion      350 ps      323.3 ps        328.2 ps
   rd_clk skew             80 ps       7.9 ps          9.3 ps
   ring_clk skew           80 ps       14.4 ps         9.2 ps
   ======================  ==========  ==============  ===========

The scan shift simulation of the final database flushed all eight chains
(make rank-scan, lengths 953, 961, 953, 953, 953, 766, 762 and 202), and its
broken copies failed.
