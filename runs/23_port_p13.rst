..
   ===========================================================================
   23_port_p13.rst : srp_port in the frozen outline, run P13
   ===========================================================================

##############################################################
P13: srp_port in the frozen outline, with its own ready copies
##############################################################

Run P13 rebuilt the partition from an empty build folder at commit
290ceb0 (``make NUM_CORES=12 PORT_ROUTE_CORES=12 port-global-route``, then
``port-gds``), with the frozen outline of 110.16 x 238.68 um, a register
of its own for the ``ing_ready`` pin, each egress ready pin in the middle
of its channel's pins and 35 ps of hold margin on the scan inputs at global
route. The egress budgets were lowered to 700 ps (outputs) and 600 ps
(readies) by commit 7408083 while P13's detailed route ran, so placement to
detailed route ran under the former 750 ps and 700 ps, and the ECO, the
final stage and the sign-off run under the new ones.

.. image:: img/23_port_p13.png

1. Stages
=========

The stage figures are given below (SS, func mode, flow reports).

========================== ============== ============= ============
Stage                      Setup WNS (ps) TNS (ps)      Hold WNS (ps)
========================== ============== ============= ============
Synthesis                  74,264 cells   n/a           n/a
Clock tree, before repair  -54.7          -20,943       -75.2
Clock tree                 -16.5          -1,317        +9.0
Global route, before       -85.1          -15,839       +3.8
Global route, after repair -33.7          -209          +7.8
Routed, extracted          -52.3          -330          +4.6
After the threshold ECO    -4.4           -8.4          +4.6
========================== ============== ============= ============

Global route had no overflow and inserted delay cells on 7 scan-input
paths. Detailed route took 36 minutes at a peak of 27.7 GB and ended with
no violation, with 538,589 um of wire. The threshold-voltage ECO swapped
86 cells and every one of the 81,384 routed nets kept its wire. The design
area is 13,909 um2 at 55% utilization.

Global route left 40 BUFx2 rebuffer cells in series on the hold loop of
``u_egress.egr_data[14]``, which setup repair had split from the output
path at the 750 ps budget. The loop then missed by 33.7 ps. The ECO's
threshold swaps recovered it.

2. Sign-off of P13
==================

``signoff run signoff/srp_port.toml -j 6 --record`` and the same for
srp_port-mbist gave SIGNOFF FAIL with 25 checks passed in each::

  FAIL  electrical   13 of 25 items passed
        fail slew/func/SS: 26 pins over; worst _125716_/A1 0.3427 ns (at most 0.32)
  OPEN  slack        70 of 72 items passed
        fail setup/func/SS: -0.004392 ns (at least 0),
        u_conn_state.wb_count[2]$_SDFF_PN0_/QN to u_conn_state.wb_row[0][204]$_DFFE_PP_/D;
        2 of 20216 endpoints miss
  FAIL  goals        1 of 2 items passed
        fail pending/*: nothing fails under the pending row srp_port:goals: remove the row

The die-area goal now passes at 26,293 um2 against 26,300 um2, and the
ingress ready output, the egress readies and the scan-input hold that P10b
missed all pass. Both remaining misses lie on one net: a BUFx24 in
u_conn_state drives 74 loads of the write-buffer row select, and the
routed wire gives its far loads 343 ps of slew and the AO22 on the setup
path 176 ps of delay. Hold passed at +5.9 ps.

3. Repair ECO on the routed database (P13b)
===========================================

The repair ECO stage (``flow/srp_port/5_4_eco_route.tcl``) repairs slew,
capacitance and setup on extracted parasitics with buffers and sizes, under
the global router's incremental mode, and routes again. Its first version
kept the untouched wires and routed the changed nets alone. The repair
inserted 2 buffers on 3 nets and upsized 3 cells, which took setup to
+5.0 ps, and 39 nets changed. The detailed router, however, routed every
net again over the kept wires: at 30% of its first pass it counted
1,215,171 violations at 33 GB, and it was stopped.

The stage was then changed to remove every signal wire and to route the
whole partition again on the kept guides, with a setup margin of 15 ps (run
P13b, commit 32922c6). The repair upsized or swapped 81 cells and inserted
2 buffers, 288 nets changed, and the detailed route ended with no
violation after 31 minutes at a peak of 30.2 GB. The final figures were
worse than P13's, so the stage was taken out of the flow again (commit
2e41e3f) and P13's final database was written again from its threshold
ECO. No sign-off run was made on P13b.

========================== ============== ============= ============
Figure (flow, SS)          P13            P13b          Change
========================== ============== ============= ============
Setup WNS                  -4.4 ps        -8.5 ps       new miss at
                                                        ``ing_data[16]``
Setup TNS                  -8.4 ps        -8.5 ps
Worst slew, _125716_/A1    343 ps         387 ps        worse
Hold WNS (SS, FF)          +5.8, +4.6 ps  +5.6, +4.9 ps
Wire                       538,589 um     538,637 um
========================== ============== ============= ============

The repair saw three nets over its 288 ps slew target on the flow's own
extraction, while sign-off counts 26 pins over 320 ps on the 74-load net,
so the repair left that net as it was, and the new route lengthened it.
The 74-load buffer must be split before detailed routing, for example by a
fanout limit at global route, and the first route kept. That was not tried
in this session.

4. Open
=======

srp_port is not signed off. Its slack (-4.4 ps) and the 26 slew misses of
the one net stand in signoff/pending, with srp_port-mbist's same misses.
The memory-test variant passes power at 28.78 mW and IR at 0.118% on VDD
and 0.130% on VSS against 0.3%, and the functional run 0.119% and 0.139%.
Coverage is 99.8% of lines and 98.5% of branches, and 29 of 30 and 19 of
20 mutants are caught. Mutant 102 of this run is the lane 13 mutant of run
P10b, written with its bit in the flattened array (design review, section
4), and stays listed as a miss.
