..
   ============================================================================
   top-cts-2.rst : tries of the top's early trees on early partition views
   ============================================================================

==========================================================================
top-cts-2: tries of the top's early trees on early partition views
==========================================================================

1 Run
=====

The clock-tree stage of release 1.1 was developed on a top placed in a
build folder of its own, on the partition's views after its clock tree
(first try of run rank-route-8, DFI read minimum of -10 ps from the pin).
Each try ran the stage to its tree database (MRS_TREE_ONLY) at 6 threads,
and the last two ran on through repair. The figures are from placement
parasitics and rest on those early views, so they judged the trees'
shape, not the final hold-buffer share, which run top-route-12 gives.

2 Tries
=======

Each try changed what the one before showed. Offsets are the sinks'
late arrival against the balanced registers' mean, negative when early.

.. table:: Table 1. Tries of the early trees

   ===  ====================================  ==========================  ==========================
   Try  Change                                Host group at FF            SRAMs at FF
   ===  ====================================  ==========================  ==========================
   1    host tree by halving, leaves of 16;   3.3 ps late of the mean     5.0 ps early
        a delay line after the mux
   2    host tree split four ways a level,    46.4 ps early (mean)        25.1 ps early
        leaves of 24; SRAM tree four ways
   3    SRAM tree ten ways from its root      46.4 ps                     26.1 ps
   4    SRAM leaves of one pin, BUFx16f,      -43.4 to -16.4 ps           -74.8 to -35.4 ps, -126.3 ps
        seven ways                                                        at SS
   5    halving once, then four ways (host),  -41.6 to -29.5 ps           -51.0 to -33.6 ps
        two then ten ways (SRAMs)
   6    BUFx16f host tree, next stage moved   -62.0 to -48.6 ps (-113.6   -51.8 to -34.4 ps
        onto it, host goal 46 ps              ps at SS)
   7    goal 44 ps, bound of 105 ps at SS by  -57.4 to -44.1 ps (-102.7   -52.0 to -34.6 ps (-97.5 ps
        a weaker root                         ps at SS)                   at SS)
   ===  ====================================  ==========================  ==========================

- Try 1 stopped: with the main tree behind a delay line of its own, the
  top's registers arrived 37 ps after the partitions' (FLW-0001). The
  line ahead of the mux had one buffer to give. Both early trees were as
  slow as the main tree, since a buffer stage takes about 35 ps at SS and
  halving the 300 um host strip took seven stages.
- Try 4: the SRAM clock pins load 25 fF each, so a leaf of four pins
  took 75 ps; with one pin a leaf the root's single net of seven taps along
  208 um reached the outer groups about 40 ps later than the inner ones,
  and one SRAM led by 126.3 ps at SS, over the 120 ps limit.
- Try 5: hold groups before repair gave 1,537 endpoints under 0 ps:
  691 host inputs (mean -8.4 ps), 245 loopback inputs, 258 endpoints of the
  loopback second stage fed by the early stage through 15 ps of wire
  (-34.9 ps at SS), the partition frame bits (-25.7 ps) and about 255 scan
  inputs after early registers. The early registers are 26% of the top's
  3,711, so the mean that the port budgets count from fell by a quarter of
  the offset, and the host inputs' reference register sat 12 ps before
  their capture at FF.
- Try 6: with the second stage on the early tree, 270 endpoints were left
  under 0 ps (4 host inputs, no loopback), most of them scan inputs after
  early registers. The earliest host sink led by 113.6 ps at SS.
- Try 7 ran through repair: 271 hold buffers at the clock-tree stage with
  a margin of 6 ps. With the chains ordered by leaf, the shift hold misses
  at the top's scan inputs fell from 182 to 1 at FF, with 5 lock-up
  latches.

3 Global route
==============

Try 5's tree, repaired at global route with the margins of release 1.0
(12 ps at the tree, 15 ps at global route), gave 3,059 hold buffers,
10.59% of the top's cell area; try 6's, 3,126 and 10.79%. Of them about
1,040 stood on the host write-data inputs and 250 on the loopback inputs,
which sat within 5 to 15 ps of hold after the offset (419 endpoints
between 10 and 15 ps), and about 900 on scan inputs. The margins of the
top were then set to 6 ps at both stages, with the hold ECO after routing
timing each mode and corner as sign-off does, and the chains ordered by
leaf. Try 7 was not taken through global route here: run top-route-12
took the same flow on the views of the routed partition.

4 Not run
=========

No detailed route or sign-off ran on these databases.
