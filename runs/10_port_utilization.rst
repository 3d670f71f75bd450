..
   ===========================================================================
   10_port_utilization.rst : srp_port at 54% utilization, routed to GDS
   ===========================================================================

##############################################
P7: srp_port at 54% utilization, routed to GDS
##############################################

Run P6 ended at 51.9% utilization, outside the floorplan target, because the
cells grew by 9% from synthesis to the final database while the core had
been sized for 15%. Its sign-off run also found 15 pins over the 320 ps slew
limit, and global route repair had fixed only the worst setup path. Three
changes went into this run (commit cd3a530), and it was built with
``make port-final port-gds`` from an empty build folder, 4 threads to the
clock tree and 8 for routing:

* the core is sized with a cell growth of 1.09 (die 110.16 x 238.68 um,
  core 25,442 um2, against 112.32 x 243.54 um in P6),
* repair at global route keeps 10% margin on slew and capacitance,
* setup repair at global route takes every failing endpoint
  (``-repair_tns 100``) with a 10 ps margin.

1. Result
=========

The figures of both runs are compared below. Timing is func mode on the final
database with extracted parasitics.

========================================= ================ ================
Figure                                    P6               P7
========================================= ================ ================
Cells at synthesis                        72,952           72,952
Utilization (own floorplan check)         51.9%            54.0%
Clock buffers (one register tree)         730              730
Global route overflow                     0                0
Router markers by pass                    66, 8, 8, 0      23,574, 3,537,
                                                           2,469, 119, 1, 0
SS setup WNS at global route, before      -57.3 ps         -85.7 ps
SS setup WNS at global route, after       -39.3 ps         -43.9 ps
SS setup TNS at global route, after       -8,540 ps        -4,310 ps
SS setup WNS, final                       -48.2 ps         -51.5 ps
SS setup TNS, final                       -8,595 ps        -9,391 ps
SS hold WNS, final                        +10.1 ps         -3.8 ps
FF setup WNS, final                       +87.0 ps         +89.2 ps
FF hold WNS, final                        +6.2 ps          +1.6 ps
Clock skew at SS, final                   138.4 ps         116.8 ps
Clock skew at FF, final                   73.3 ps          65.5 ps
========================================= ================ ================

The smaller core met the utilization target and shortened the clock tree,
so skew fell by 22 ps at SS. Setup did not improve: the denser placement
started global route 28 ps worse, and the full repair gained back only the
TNS. The worst path is the one of P6, from ``u_conn_state.s2_after[75]``
to the record delineator's pending length.

2. Hold miss
============

One hold path misses at SS, from the scan input pin to the first flip-flop
of chain 0::

   0.0  280.2  v input external delay
  33.8  316.8  v input15910/Y (BUFx2_ASAP7_75t_L)
  21.8  338.5  v u_field_extractor.s3_data[4]$_DFFE_PP_/SI
        342.3    data required time (clock 330.5 ps, hold 1.8 ps)
         -3.8    slack (VIOLATED)

The flip-flop's clock arrives 50 ps after the mean arrival that the input
budget is counted from. SS hold was +26.3 ps at global route with estimated
parasitics, so the miss appeared only with the extracted wires.

3. Layout
=========

.. image:: img/10_port_final.png

The picture shows the same pattern as P6: the densest vertical wiring runs
between the SRAM columns down to the south-edge pins.

4. Sign-off run
===============

``signoff run signoff/srp_port.toml --record -j 4`` on this database took
31 minutes and ended SIGNOFF OPEN: 25 checks passed, including mutants
with the new test phases, and two failed, both on the pending list::

   OPEN  slack       setup/func/SS: -0.051504 ns, 618 of 20046 endpoints miss
                     output_setup/func/SS: -0.018164 ns, 114 of 268 endpoints
                     hold/func/SS: -0.009128 ns, scan_in[0] to ...s3_data[4]/SI
   OPEN  electrical  slew/func/SS: 27 pins over; worst _096806_/A1 0.3456 ns

The slew misses grew from 15 to 74 pins over the three corners, although
global route repair kept a 10% margin, so the extra slew comes from the
extracted wires of detailed route. The project's own checks on the same
database pass: floorplan and scan (utilization 54.0%, SLVT 12.6%, chains of
2464 and 2465 flip-flops, scan wire 3.96%), four-state, scan shift and
March C- simulations.

5. Next
=======

Slew, hold and the last setup misses need repair on the routed database
with extracted parasitics, as an ECO stage after detailed route. This run
did not attempt it.
