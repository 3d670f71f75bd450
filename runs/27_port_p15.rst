..
   ===========================================================================
   27_port_p15.rst : srp_port rebuilt at a later commit, run P15
   ===========================================================================

###############################################
P15: srp_port rebuilt at commit 0db2e14 and up
###############################################

Run P14 was built at commit 4f0a7fa. Since then the partition's flow
inputs changed once: the scan shift path through a segment became one proc
(``connect_segment`` in ``flow/common/scan.tcl``, commit 0db2e14), which
the partition's stages read. Run P15 rebuilt the partition from synthesis
in the main build folder at commit a940821 (no partition input changed
after 0db2e14), with the same thread counts as P14 (``make NUM_CORES=10
PORT_ROUTE_CORES=10 port-gds``), and ran both sign-off configurations on
it.

1. Build
========

The build took 1 hour 56 minutes from synthesis to GDS. Detailed routing
took 34 minutes at a peak of 27.3 GB. The results were compared with P14's
by checksum:

========================== =====================================
File                       P15 against P14
========================== =====================================
1_synth.v                  identical
3_3_detail_place.odb       identical
4_1_cts.odb                identical
5_1_global_route.odb       differs
5_2_detail_route.odb       differs
final.def                  identical
final.v                    identical
final.spef                 differs only in its ``*DATE`` line
========================== =====================================

The two routed databases differ in bytes while the final DEF, netlist and
parasitics that are written from them do not; the byte difference was not
looked into further. The flow's final report is the same as P14's (SS setup
+5.2 ps, FF hold +7.8 ps).

2. Sign-off
===========

``signoff run signoff/srp_port.toml -j 4`` and the same for
srp_port-mbist ran on P15 in the main checkout, with the locked limits
copied in unchanged, under sign-off version 1.6d::

  PASS  slack        72 of 72 items passed, 1457 s
  figures: ... setup_slack_ns=0.000967 hold_slack_ns=0.00377 ...
  SIGNOFF PASS srp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  SIGNOFF PASS srp_port-mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed here, where P14's checkout had no locked limits
beside it. The figures equal P14's (setup +1.0 ps, hold +3.8 ps, 74,261
cells at synthesis, 36.91 mW in the functional case and 28.66 mW in the
memory-test case). The runs took 41 and 34 minutes at four jobs, side by
side with the top's trials. They were not made with ``--record``.

.. image:: img/24_port_p14.png

The picture is P14's, since P15's final DEF is the same file byte for
byte; no picture was made from P15's database.

3. Use
======

P15 is the partition that the top's trials of run T12 were built on (by
way of P14's identical DEF and netlist), and the partition that the next
``make signoff`` in the same build folder starts from, as long as no
partition input changes.
