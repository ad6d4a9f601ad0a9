..
   ============================================================================
   signoff-rank-1.rst : first whole sign-off run of the partition
   ============================================================================

============================================
signoff-rank-1: first sign-off of mrs_rank
============================================

1 Run
=====

``signoff run signoff/mrs_rank.toml --record`` judged the routed partition
of rank-route-2 (final database, GDS and netlist from commit 86f783f),
every check in both modes at the slow, typical and fast corners. It took
about 17 minutes on a loaded machine and wrote runs/signoff.csv.

2 Result
========

The verdict::

   SIGNOFF FAIL mrs_rank (not signed off): 23 passed; failed: structure, slack, electrical

The failing items::

   fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": dfi_ca_p0[11], dfi_ca_p0[12], dfi_ca_p0[13], dfi_cs_n_p1
   fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": cmd_frame[26], cmd_frame[27], cmd_frame[28], cmd_frame[37], cmd_frame[38] and 1 more
   fail slew/func/SS: 1 pins over; worst _58775_/B 0.3246 ns (at most 0.32)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3], scan_out[0], scan_out[1], scan_out[5]
   fail setup/func/SS: -0.019269 ns (at least 0), u_queue.is_wr[0][0]$_DFFE_PP_/QN to u_picker.refab_ok$_SDFF_PN0_/D; 74 of 13008 endpoints miss, by 0.464 ns in all
   fail hold/func/SS: -0.011401 ns (at least 0), scan_in[3] to u_write_buffer.g_row[0].data[133]$_DFF_P_/SI; 2 of 12992 endpoints miss, by 0.0169 ns in all
   fail hold/shift/SS: -0.058849 ns (at least 0), u_ring_node.registers[21]$_SDFFE_PN1P_/QN to u_param_commit.parameters[21]$_SDFFCE_PN1P_/D; 169 of 13008 endpoints miss, by 6.981 ns in all

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
crossings, placement, grid, routing, power, ir, drc, lvs, corners,
parasitics, clocks, sdc, constrained and exceptions passed. The main
figures are given in Table 1.

.. table:: Table 1. Partition sign-off figures

   ===========================  ==========================================
   Figure                       Value
   ===========================  ==========================================
   Die, core                    10,483.6 um2, 10,025.4 um2
   Cell area, utilization       6,028.2 um2, 60.5%
   Wire length, vias            286,152 um, 542,099
   Setup slack, hold slack      -19.3 ps, -58.8 ps
   Clock latency, skew          324.3 ps, 124.0 ps (sign-off's measure)
   Port skew                    87.9 ps
   Power at 1.0 GHz             11.21 mW (clock tree 3.25 mW)
   IR drop                      0.166%, 1.16 mV (limit 1.0%)
   Mutants                      26 of 30, 18 of 20 in control
   ===========================  ==========================================

3 Diagnosis
===========

The constant outputs and unread inputs are the interface's fixed DFI bits
and unused partition frame bits. They are now listed under [[allow]] with
their reasons, and the structure check alone passed on the same layout
afterwards.

The scan ports without buffers come from the order of the flow: the port
buffers are placed before the chains are stitched, and the stitching
connects some chain ends straight to the ports.

The shift-mode hold misses are paths from the ring-side parameter registers
to their core-side copies. In shift, scan_clk reaches the ring_clk tree
(about 170 ps) and the core_clk tree (about 320 ps) through different
muxes, and the flow, which times only the functional clocks, never saw the
skew between them. The setup miss is a picker path that the flow's own
extraction timed with margin. The routed ECO that would repair these was
stopped (rank-route-2).

4 Not checked
=============

The whole run was not repeated after the [[allow]] entries were added. The
DRC deck ran on 36 of the die's 112 windows, as the command chooses.
