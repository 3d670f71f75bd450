..
   ===========================================================================
   08_port_clock_gates.rst : srp_port clock tree without clock gates
   ===========================================================================

#############################################
P5: srp_port clock tree without clock gates
#############################################

Run P4 lost 384 ps of setup at the clock tree, mostly on clock-gate enables.
This record covers the three steps that removed the clock gates from the
partition. Each step started from the scripts of commit bccbb25 with the
changes named, 4 threads to detailed placement and 6 for the clock tree.

1. Synthesis without inferred gates
===================================

Yosys's ``clockgate`` gave each enable one ICG, the widest driving 622
flip-flops. Synthesis now infers none, so a register with an enable takes a
multiplexer. The partition grew from 59,349 to 67,403 cells at synthesis, and
placement still closed within a few picoseconds::

   ss  setup WNS    -13.6 ps  TNS     -396.6 ps
   ss  hold  WNS     11.1 ps  TNS        0.0 ps

The RTL's own 20 gates remained (payload FIFO entries, egress registers).

2. RTL gates on the register tree
=================================

The 20 gates were cloned into 472 copies of at most 16 flip-flops and taken
off the tree before clock_tree_synthesis, which would otherwise put them on
its macro tree. Two ways of hanging them back were tried.

================================ ============== ============================
Figure (SS, before repair)       On branches    On leaves, two per leaf
================================ ============== ============================
Register latency                 266 to 937 ps  269 to 483 ps
Setup WNS                        -418 ps        -308 ps
Hold WNS                         -552 ps        -79 ps
================================ ============== ============================

On the branches above the leaf buffers, the FIFO's copies all found the same
few branches and slowed them past 900 ps. On the leaves, each gated group
lies one gate delay behind its leaf, so the FIFO entries were clocked
110 ps after the read logic they feed. Setup repair then ended at -113 ps
with 1,117 failing endpoints and hold at -108 ps, and the run was stopped::

   final |  0 | 1857 | 12 | 1 | 35 | +0.1% | -113.002 | -2887.4 | -15287.7 | 1117 | u_egress.u_desc_main_gate.u_icg/ENA

3. RTL change
=============

The FIFO entries and the egress descriptor and data registers now load
through enables, and the clock_gate wrapper is gone (no module uses it).
The partition synthesizes to 72,952 cells, and its tree is one register tree
with the three SRAMs fed from the branch above their nearest registers. The
testbench's 12 runs, coverage and mutants pass on the changed RTL (28 of 30
and 17 of 20 mutants caught, as before).

The clock and power cost of the change was not measured. The FIFO entries
(2,272 flip-flops) are now clocked every cycle.
