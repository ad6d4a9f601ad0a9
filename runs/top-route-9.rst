..
   ============================================================================
   top-route-9.rst : top with design repair to 220 ps at global route
   ============================================================================

=================================================================
top-route-9: top with design repair to 220 ps at global route
=================================================================

1 Run
=====

The top was rebuilt from its clock trees with the flow of commit 3397a3e:
clock nets named apart from their buffers, design repair at global route
working to 220 ps, and the slew ECO splitting a net only within 20 um of
its far loads. It ran in a build folder of its own on the partition of run
top-route-8, 8 threads and 14 in detailed route, and was stopped in the
slew ECO's detailed route.

2 Result
========

Design repair at global route found 335 nets over 220 ps or a capacitance
limit and left 72; global route kept no overflow. Func hold was repaired to
+15.0 ps at setup +9.1 ps, and shift hold from -105.9 ps to +15.0 ps. The
detailed route stopped at its bound of 20 iterations with 6 violations::

   iteration   0      1     2     3    4    5    6   7   8   9  10 .. 19
   violations  10707  3598  3028  730  313  105  80  49  49  7  6  .. 6

All 6 are M2 spacings of 13 nm between a top net and a partition's
obstruction at its west face (x 38.435 um), at cells in the rows that
touch the partitions, for example::

   violation type: Metal Spacing
     srcs: inst:u_rank1 net:u_read_fifo1.rank_rdata\[139\]
     bbox = (38.4350, 204.1560) - (38.4480, 204.1740) on Layer M2

On the flow's extraction, the threshold-swap ECO read setup -2.6 ps,
repaired to +23.9 ps by 4 swaps, and func hold +7.6 ps (-24.0 ps in run
top-route-8); in shift, hold went from -1.7 ps to +1.5 ps by 13 swaps.
The slew ECO found 45 nets within 20 ps of the limit or over a
capacitance limit, against 159 in run top-route-8, and did not touch the
port buffer of scan_in[14] whose growth had cost 46.8 ps of hold there.
Its own detailed route, which has no bound on its iterations, kept 6 to 8
violations over nine iterations and was stopped.

3 Open
======

The repair to 220 ps cuts the slew ECO's work to a third, but the routes
beside the partitions' west faces then keep 6 spacing violations. A halo
of a few tracks between the partitions and the rows beside them, and a
bound on the slew ECO's route, are the next changes; neither is made, and
the run reached neither its final database nor sign-off.
