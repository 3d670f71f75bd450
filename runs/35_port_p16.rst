..
   ===========================================================================
   35_port_p16.rst : srp_port with the parse fault mends, run P16
   ===========================================================================

##############################################
P16: srp_port with the parse fault mends
##############################################

The partition's RTL changed for the faults of the design review, section 6:
a connection clear reads its own row, a clear counts no error, a fragment
that ends inside a header's first word counts one, a broken record is not
walked again, and the record delineator takes every event of a beat in one
pass. Before the last change a beat with several fragment starts stalled
the beats already accepted behind it, and the descriptor latency reached
16 cycles behind three empty RPC records and 22 with two-beat segments of
empty markers between a header and its completing beat. It is 13 cycles in
every latency case now.

Run P16 rebuilt the partition from an empty build folder at commit 6a9fde4
(``make NUM_CORES=10 PORT_ROUTE_CORES=10 port-gds``). Two earlier starts
were stopped when the testbench found further faults in the RTL: one at
3e93bbb in its clock tree stage (F7 and F8), one at e29b751 in placement
(the error count at FIELD_SLOTS 3). A timing probe of 11d980e at four
threads had reached -39.9 ps after detailed placement, against -43.2 ps for
the RTL of 257809d.

The work was landed while P16 was still in the repair of its global route
stage, so the run ends there, with no detailed route, final database or
sign-off. The partition's last sign-off (REL1 and REL2, on the RTL of
b218cc9) therefore no longer describes its RTL.

.. image:: img/35_port_p16.png

The picture is P16's detailed placement, with the three SRAMs on the west
and east edges and the pins on the south and north edges.

1. Stages
=========

The stage figures are given below (SS, func mode, flow reports), with those
of P14, the last run of the earlier RTL from synthesis to GDS.

========================== ============== ============== ==============
Stage                      P14 setup (ps) P16 setup (ps) P16 hold (ps)
========================== ============== ============== ==============
Synthesis, cells           74,264         77,667         n/a
Detailed placement         n/a            -35.5          -3.1 (FF)
Clock tree                 -6.0           -15.7          +8.9 (FF)
Global route, before       -59.2          -65.4          +5.8 (FF)
repair
========================== ============== ============== ==============

The synthesized cell area is 12,472 um2, against 12,160 um2 for the RTL of
257809d (+2.6%), and the first global route had no overflow, with 724,634
um of wire. The worst path before the route stage's repair is the
delineator's state loop, from the read stage's data to ``cur_state[48]``::

   u_conn_state.s2_data[3]$_DFFE_PN_/QN (SDFHx1_ASAP7_75t_R)   481.5
   u_rec_delineator.cur_state[48]$_DFF_P_/D                   1330.6
                             -65.4   slack (VIOLATED)

Its repair had reported no step after its first line for 45 minutes when
the work was landed, where P14's stage had taken 40 minutes in all.

2. Open
=======

The utilization is 55.2% at global placement (CI), above the specification's
54% and its half-point band, since the die stays at its frozen outline at
the die-area goal. The miss is listed in signoff/pending. Detailed route,
the final database, GDS, the sign-off runs in both configurations with the
SRAM power estimates and scan_en timed in shift mode, and the own checks of
the final partition remain to be run.
