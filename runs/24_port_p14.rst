..
   ===========================================================================
   24_port_p14.rst : srp_port with a fanout limit, run P14
   ===========================================================================

##############################################
P14: srp_port with its repairs' fanout limited
##############################################

Run P13 left one miss class on the partition. A BUFx24 in u_conn_state
drove 74 loads of the write buffer's first row, all within a 25 x 28 um
patch, and its routed wire gave the far loads 340 ps of slew and 113 ps of
wire delay at SS. 26 pins exceeded the 320 ps limit, and setup missed by
4.4 ps through the same net. The net was under the slew limit at global
route, so the repair there did not see it.

Run P14 rebuilt the partition from an empty build folder at commit 4f0a7fa
(``make NUM_CORES=10 PORT_ROUTE_CORES=10 port-gds``), with two changes:

* Every repair from 3_2_resize on limits fanout to 32. The resize stage
  found 370 nets over it and inserted 875 buffers on 374 nets.
* The clock tree stage no longer puts a delay buffer on the leaves of the
  egress output registers. It was sized for the former 700 ps ready budget,
  and with the readies at 600 ps it only cost the egress outputs about 20 ps.

P13 was placed and routed under the former egress budgets. P14 ran every
stage under the present ones (700 ps out, 600 ps in).

.. image:: img/24_port_p14.png

1. Stages
=========

The stage figures are given below (SS, func mode, flow reports), with P13's
beside them.

========================== ============== ============== ==============
Stage                      P13 setup (ps) P14 setup (ps) P14 hold (ps)
========================== ============== ============== ==============
Clock tree, before repair  -54.7          -83.7          n/a
Clock tree                 -16.5          -6.0           +9.2 (FF)
Global route, before       -85.1          -59.2          -2.8 (FF)
Global route, after repair -33.7          -11.8          +10.4 (FF)
Routed, extracted          -52.3          -15.2          +7.8 (FF)
After the threshold ECO    -4.4           +5.2           +7.8 (FF)
========================== ============== ============== ==============

Global route had no overflow. Detailed route took 41 minutes at a peak of
27.5 GB and ended with no violation, with 547,726 um of wire. The
threshold-voltage ECO swapped 15 cells. The final design area is 13,929
um2 at 55% utilization, and the final stage's report lists no slew,
capacitance or fanout violator.

2. Sign-off
===========

``signoff run signoff/srp_port.toml -j 5`` and the same for
srp_port-mbist ran on P14's final database in the run's checkout, updated
to commit c712ecd (the flow's refactored ECO and final procs, shown to
write identical files on P13, and the testbench's longer reset search,
which leaves every run at four slots unchanged). Both gave SIGNOFF PASS::

  PASS  electrical   25 of 25 items passed
  PASS  slack        72 of 72 items passed
  SIGNOFF PASS srp_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS srp_port-mbist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The table gives the main figures against P13's sign-off.

========================== ============== ============== ============
Figure                     P13            P14            Limit
========================== ============== ============== ============
SS setup slack             -4.4 ps        +1.0 ps        0 ps
Hold slack                 +5.9 ps        +3.8 ps        0 ps
Worst slew, SS             343 ps         269 ps         320 ps
Pins over the slew limit   26             0              0
Die area                   26,293 um2     26,293 um2     26,300 um2
Cell area                  10,307 um2     10,327 um2
Routed wire                538,589 um     547,726 um
Power, func and mbist      n/a            36.91, 28.66   n/a
                                          mW
IR drop, VDD and VSS       0.119, 0.139%  0.104, 0.115%  0.3%
IR drop, mbist             0.118, 0.130%  0.098, 0.103%  0.3%
Mutants caught             29/30, 19/20   29/30, 19/20   85%, 70%
Line and branch coverage   99.8, 98.5%    99.8, 98.5%    90%
========================== ============== ============== ============

The lock check was not applicable in the run's checkout, which has no
locked limits beside it. The limits files were compared with the locked
ones at the start of the session and were equal. The runs were not made
with ``--record``, so runs/signoff.csv still holds P13's figures.

3. Open
=======

The partition is signed off in both configurations. Its margins are thin:
+1.0 ps of setup and +3.8 ps of hold at sign-off. The same two mutants
survive as in P13 (design review, section 4). P14 was built from commit
4f0a7fa, and a clean ``make signoff`` at a later commit has not been run,
so the release figure of the partition is still to come from that run.
