..
   ===========================================================================
   09_port_routed.rst : srp_port routed to GDS
   ===========================================================================

##################################
P6: srp_port routed to GDS
##################################

The partition taken through ``make port-final port-gds`` from a clean build
folder at commit 8b3605e: RTL of commit 88aebe0, clock tree and repair
scripts of commit c8204d3, 4 threads to the clock tree and 8 for routing.
The same figures came out of the same scripts in the build before it, so the
run repeats at these thread counts.

Figures
=======

========================================= ==================================
Figure                                    Value
========================================= ==================================
Cells at synthesis                        72,952
Clock buffers (one register tree)         730
Hold buffers after the tree               1,339 (862 endpoints)
Hold buffers after global route           31 (30 endpoints)
Global route overflow                     0
Detailed route markers                    0 after the last pass (66, 8, 8, 0)
Design area                               13,748 um2, 52% utilization
Die                                       112.32 x 243.54 um
Clock latency at SS (rise)                246.8 to 385.2 ps, skew 138.4 ps
Clock latency at FF (rise)                143.5 to 216.8 ps, skew 73.3 ps
========================================= ==================================

Timing on the final database (func mode, extracted parasitics)::

   ss  setup WNS    -48.2 ps  TNS    -8595.3 ps
   ss  hold  WNS     10.1 ps  TNS        0.0 ps
   ff  setup WNS     87.0 ps  TNS        0.0 ps
   ff  hold  WNS      6.2 ps  TNS        0.0 ps

At global route, before and after setup repair::

   before  ss  setup WNS    -57.3 ps  TNS   -29260.6 ps
   after   ss  setup WNS    -39.3 ps  TNS    -8540.2 ps

Worst path
==========

The worst SS path runs from the connection-state pipeline to the record
delineator's pending length, 22 stages with 41 ps of clock skew against
it (launch latency 320.7 ps, capture 277.2 ps)::

   u_conn_state.s2_after[75]$_DFFE_PN_/CLK        320.7
   ... place9920/Y (BUFx5, fanout 33)             948.9
   ... place9919/Y (BUFx6f, fanout 13)           1054.5
   u_rec_delineator.pend_length[4]$_DFFE_PP_/D   1287.0
   data required time                            1238.8
   slack (VIOLATED)                               -48.2

The path is a buffer chain for one high-fanout select (33 then 13 loads)
and the skew of the single register tree. The egress ready enables, the
worst paths after the clock tree in run P5, are no longer the worst.

Congestion
==========

Global route ended with no overflow in either pass; the router wrote no
congestion report, which it writes only for overflowing gcells. The layout
picture shows the densest vertical wiring in the middle of the die, between
the SRAM columns and down to the south-edge pins, and mostly horizontal
wiring in the lower third.

.. image:: img/09_port_final.png

What it decided
===============

The partition's final database is the source of the views that the top
takes (abstract, Liberty per corner, GDS). SS setup is 48.2 ps short and
stays in the pending list; the causes above (skew on one tree, a buffered
high-fanout select) are the next work on the partition.

Sign-off run
============

``signoff run signoff/srp_port.toml --record -j 4`` on this database at
commit 1931850 took 21 minutes and ended SIGNOFF FAIL: 24 checks passed and
three failed, each now a row of ``signoff/pending``::

   FAIL  slack        setup/func/SS: -0.048213 ns; 564 of 20046 endpoints miss
                      output_setup/func/SS: -0.025832 ns, egr_data[53]
   FAIL  electrical   slew/func/SS: 5 pins over; worst place14768/A 0.3281 ns
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught

The project's own checks on the same database (``make own-checks`` with the
partition's four checks): the four-state, scan shift and March C-
simulations of the final netlist pass; the floorplan check fails on
utilization 51.9% (accepted 52.5% to 55.5%) and passes SLVT 12.8%, pin
order, chain balance (2464 to 2465 flip-flops), placement order (1.32 times
a nearest-neighbour tour) and scan wire 3.99%.
