..
   ============================================================================
   top-route-4.rst : redrawn top with the chain-input exception
   ============================================================================

=========================================================
top-route-4: chain-input exception, SRAM clock at route
=========================================================

1 Run
=====

The redrawn top of run top-route-3, rebuilt by make from its floorplan in
a build folder of its own (7 threads, the partition's views after its
clock trees), with one change to its constraints: in func, the setup
paths from the partitions' chain inputs are cut (their proof is make
rank-scan-select and top-scan-select, which show that every load of a chain
input is an SI pin that scan_en deselects).

2 First try: placement stopped
==============================

With the chain inputs cut in full, placement's own check stopped the
stage::

   [ERROR FLW-0001] check_setup: Warning: There are 28 unconstrained endpoints.

The 28 are the partitions' chain-input pins, which no other path reaches
in func. The exception now cuts setup only, so that hold keeps them
constrained; the check was then clean on the same database.

3 Second try: global route
==========================

Placement read setup +168.3 ps (+12.1 ps in run top-route-3, whose worst
paths were these chain inputs). The clock-tree stage ended at setup
+25.4 ps and hold +10.6 ps with 4,058 hold buffers. Global routing left 446
overflows after its 30 iterations, as in run top-route-3::

   M2     263448   84391   32.03%   1 /  1 /  22
   M3     341736  164607   48.17%   0 /  2 /  27
   M4     288248   90337   31.34%   1 /  1 /  78
   M5     304448  153075   50.28%   1 /  1 /  26
   M6     597003  132467   22.19%   2 /  0 / 268
   M7    1078442  159011   14.74%   1 /  1 /  25

Design repair left 201 nets over a slew or capacitance limit (worst
337.7 ps at output4371/A). Setup before repair read -7.3 ps. Hold repair
then began on 2,349 endpoints at -421.6 ps (TNS -354.2 ns), the worst at the
SRAMs' write data::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -421.550 | -354236.094 | u_read_fifo0.u_slice3.u_macro/wdata_in[26]

It had not finished after 40 minutes, and the run was stopped.

4 Diagnosis
===========

The same path, on the database after design repair with the global
route's parasitics, shows the SRAM clock 544.5 ps late at one buffer::

   Fanout   Cap   Slew  Delay   Time   Description
        2   99.0  30.2   45.1  290.5 ^ core_clock_sram/Y (BUFx12_ASAP7_75t_L)
        2   15.2  70.3  544.5  835.0 ^ core_clock_sram_1/Y (BUFx12_ASAP7_75t_L)
                                -421.6   slack (VIOLATED)

On placement parasitics that stage took 35.3 ps and the path had +20.6 ps
of slack. The net core_clock_sram runs 75 um north and 75 um south from
(18.63, 168.48) um, in the pin channel between the two SRAM columns, where
the SRAMs' pins and the dense M5 straps take the layers. Its route guides
leave the channel on M6, run west to the die edge, north on M5 to
y = 308 um, and east on M4 to x = 34.8 um: about 500 um of wire (99 fF)
for a 150 um net. The SRAM tree's forks were placed at the centre of their
pins, and every centre of the two columns' pins lies in that channel.

5 Fix, judged at global route
=============================

The SRAM tree's forks above its leaves now stand in a spine 1 um east of
the eastern SRAM column, and each leaf beside its SRAM's clock pins
(flow/cts_mrs_top.tcl). Run top-groute-5 judged it on the placement of
this run: the clock-tree stage again, then a global route of three
congestion iterations with hold and setup read on its parasitics::

   GRDIAG hold -25.2 ps  setup +16.3 ps
        2   36.6   23.6   23.4  177.2 ^ core_clock_sram/Y (BUFx12_ASAP7_75t_L)
        2   27.0   18.2   54.9  232.1 ^ core_clock_sram_1/Y (BUFx12_ASAP7_75t_L)

The worst hold is then at the SRAMs' write data by -25.2 ps, which the
flow's hold repair covers. With three iterations that route kept 2,114
overflows, against 446 after thirty; it judges the clock and not the
congestion. Run top-route-5 builds the top with the fix.

.. table:: Table 1. Against run top-route-3

   ======================================  ================  ================  ================
   Figure                                  top-route-3       top-route-4       top-groute-5
   ======================================  ================  ================  ================
   Placement setup WNS, ps                 +12.1             +168.3            same placement
   Clock-tree stage setup / hold, ps       +5.9 / +11.4      +25.4 / +10.6     \-
   Hold buffers after the trees            3,928             4,058             \-
   Global-route overflow                   457               446               2,114 (three
                                                                               iterations)
   Setup at global route, before repair    \-                -7.3 ps           +16.3 ps
   Setup at global route, after repair     -214.8 ps         \-                \-
   Hold at global route, before repair     \-                -421.6 ps         -25.2 ps
   ======================================  ================  ================  ================
