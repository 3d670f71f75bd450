..
   ===========================================================================
   04_sizing.rst : cell counts and the FIELD_SLOTS choice
   ===========================================================================

######################################
Cell counts and the FIELD_SLOTS choice
######################################

The cells were counted at synthesis and at placement for each level, and
FIELD_SLOTS was set by the specification's rule: only among the values that
hold 1000 ingress beats per 1000 cycles in the workload run.

1. Cell counts
==============

The counts below come from runs P1, P2, P3 and T1. Taps and macros are excluded.

============ ========== ========== ============ =======================
Level        Planned    Synthesis  Placement    Run
============ ========== ========== ============ =======================
srp_port     24,000     44,418     55,306       P1
srp_port     24,000     56,604     61,206       P2
srp_port     24,000     59,349     62,295       P3
srp_top own  15,000     10,127     13,008       T1
============ ========== ========== ============ =======================

The partition is about 2.5 times its planned size, and the top's own logic
about 0.9 times. The planned size is therefore corrected, and the design is
neither padded nor cut. The floorplan was derived again from the measured
area (partition 106.7 x 231.1 um at the placement of run P3). Registers
explain only a small part of the excess, as the breakdown in section 3 shows.

2. FIELD_SLOTS
==============

The workload and latency runs were repeated with each accepted value of
FIELD_SLOTS, set as the parameter's default in a scratch copy of the RTL.

=========== ================================ ================
FIELD_SLOTS Workload (beats per 1000 cycles) Latency (cycles)
=========== ================================ ================
4           1000                             12
3           694                              not run
2           694                              17
=========== ================================ ================

Only 4 holds the rate, so FIELD_SLOTS stays 4. ``make bench-slots`` builds
the bench at 2 and 3 and lists their rate and latency misses; section 2.2
gives the bounds on the rate that it checks at those values. The latency run gives 17 cycles at 3 slots as well.

2.1 Bubbles lost in stalls
--------------------------

With 2 or 3 slots the short-segment and error runs gave wrong descriptors and
data (130 and 134 errors). Below four slots a header beat takes two passes in
the extractor, and the read and delineator stages stall during the first. The
bubble after a one-beat segment is issued at entry for one cycle, but a
stalled read stage keeps its beat and never takes it. The next segment then
closed up behind the segment end, and three segment ends could lie between a
row read and the write of that connection's row. The error run failed first
at::

    ERROR: [cycle 1152] egress 0 data beat 84 from ingress beat 468 differs
    ERROR: [cycle 1152] egress 0 data beat 84 left before its descriptor 8

A monitor added to a scratch copy of the RTL printed the stage contents of
partition 0 before it, with the connection in parentheses::

    798000 in=1/0(c15 sos1 eos1) bubble=1 stall=1 hold=1 s1=1(c10) s2=1(c8 f1) s3=1(c8 p0) s4=1(c8) wr=0(c8)
    800000 in=1/0(c8 sos1 eos1) bubble=1 stall=1 hold=1 s1=1(c15) s2=1(c10 f1) s3=1(c8 p0) s4=1(c8) wr=0(c8)
    802000 in=1/0(c12 sos1 eos1) bubble=1 stall=1 hold=1 s1=1(c8) s2=1(c15 f1) s3=1(c10 p0) s4=1(c8) wr=1(c8)
    804000 in=1/1(c12 sos0 eos0) bubble=0 stall=0 hold=0 s1=1(c12) s2=1(c8 f1) s3=1(c15 p0) s4=1(c10) wr=1(c10)

The one-beat segments of connections 10, 15 and 8 each met a stall in their
bubble cycle. Connection 8 read its row at 802 ns, in the cycle in which its
previous segment wrote it, and reached the delineator at 804 ns behind
connections 15 and 10. Neither forwarding context then held connection 8,
so the stale row was used.

conn_state now takes the parameter EXTRA_PASSES, which srp_port sets from
FIELD_SLOTS (0 at four slots), and where it is not zero the bubble is held
until the stall ends. At four slots the logic is unchanged, and ``make
equiv-slots`` proves field_extractor and srp_port equivalent to the previous
revision. The runs gave the same results at 2 and 3 slots, before the fix
and after it, as listed below.

============== ================================ ================================
Run            Before                           After
============== ================================ ================================
short_segments FAIL, 130 errors (4 rate misses) PASS, 4 errors (all rate misses)
errors         FAIL, 134 errors                 PASS
resets         FAIL, 1 error                    FAIL, 1 error
other 9 runs   PASS, 4 with rate misses listed  PASS, 4 with rate misses listed
============== ================================ ================================

The resets run still fails at 2 and 3 slots with::

    ERROR: [cycle 4753] reset between edges: no edge with every ingress port and the install port open

Its search needs an edge at which all four ingress ports and the install port
have valid and ready high. At the lower rate that edge came 110 times in the
1,600 edges searched, against 94 times in 661 edges at four slots, and never
with enough egress channels offering. The phase's installs run out after
about 1,500 edges, so a longer search does not find it either. The reset
between two edges is therefore not tested below four slots.

The search was then extended by 400 cycles, in which the egress target also
falls by one channel every 50 cycles, and the phase got 300 more installs
after its first 700. At four slots the search ends at the same edge as
before, and the resets run prints the same lines. At 2 and 3 slots it finds
an edge with all four data channels offering, and every bench run passes.

2.2 Rate bounds below four slots
--------------------------------

The bench takes the slot count from ``+field_slots``, which ``make
ci-slots`` passes from the same value that it writes into the copy of
srp_port.sv. A beat then takes at most ceil(4/S) cycles, so in a full-rate
phase ready may fall for at most ceil(4/S) - 1 cycles in a row, and the
workload's slowest port must accept at least 1000 / ceil(4/S) beats per
1000 cycles (Specification, section 9.1). At 2 and 3 slots both bounds are
one cycle and 500 beats. CI runs ``make ci-slots`` beside its other lines.

The bounds were run on the RTL of commit 8fd5b1f, and then on a scratch copy
of it in which field_extractor's pass counter counts down instead of up
(``walk_pass - 2'd1``), so that a header beat takes four passes instead of
two. At four slots the change makes no difference, since there is one pass.

=========== ================================== ==================================
FIELD_SLOTS RTL of 8fd5b1f                     Pass counter counting down
=========== ================================== ==================================
2           12 of 12 runs pass; workload 694   7 of 12 runs pass; workload 351
            beats, latency 18 cycles, ready    beats, latency 28 cycles, ready
            low at most 1 cycle in a row       low 3 cycles in a row in each
                                               full-rate phase
3           12 of 12 runs pass; workload 694   7 of 12 runs pass; workload 353
            beats, latency 18 cycles, ready    beats, latency 28 cycles, ready
            low at most 1 cycle in a row       low 3 cycles in a row
=========== ================================== ==================================

The five failing runs with the counting-down counter are workload (rate
under 500 beats), latency, short_segments, misaligned and install (ready low
3 cycles in a row). The check of the run count was also seen to fail: with
one verdict line removed, ``make ci-slots`` stopped with "FIELD_SLOTS 3
passed 11 of 12 runs", and a bench given ``+field_slots=5`` fails at once.

Not covered: the latency run's latency stays a listed miss below four slots
with no bound of its own, so a change that only delays descriptors there
shows only in its figure; and the bench cannot compare ``+field_slots`` with
the parameter that the partitions were built with, which only the make rule
keeps equal.

3. Breakdown by unit and cell kind
==================================

The partition now synthesizes to 72,949 cells, about 9,860 of them
flip-flops, so the other 63,000 cells had to be placed by unit. The flat
synthesis cannot show this, so a second synthesis of the same RTL (commit
4a37db8) keeps every unit as a module. It reads the same canonicalized RTL and
runs the steps of ``flow/common/synth.tcl`` with the same libraries, threshold
voltages, don't-use list and ABC area script, but without ``-flatten``. It was
run with::

    make NUM_CORES=2 port-size

The target runs ``port-synth`` if its stamp is stale, then
``scripts/size_synth.tcl`` through the ORFS synthesis step, then
``scripts/size_breakdown.py``, which classifies the cells of both reports and
writes ``build/size/size_breakdown.rst``. Its opening lines were these::

    RTL commit 4a37db8, srp_port at its default parameters.
    Flat synthesis 72,949 cells, synthesis by unit 79,935 cells (+9.6%), 3 macros not counted.
    Flat inverters driven by a flip-flop output 4,383 of 7,605.

The first run kept the units apart with no optimization across their ports
and gave 81,697 cells, 12.0% over the flat count, with 251 flip-flops too
many, 240 of them in conn_state. Tagging the cells by unit in a flattened
run and splitting them with ``submod`` left about 10,500 cells untagged and
was dropped. ``synth -hieropt`` then made ABC's ``map`` crash with signal 11
on field_extractor, with the option on both synthesis steps and on the
coarse one alone. The final script runs ``opt_hier`` after the coarse steps
on every unit except field_extractor, which brings the flip-flops within 11
of the flat count.

The two runs compare by kind as listed below.

================== ====== ======= ==========
Kind               Flat   By unit Difference
================== ====== ======= ==========
Flip-flops         9,857  9,868   +11
Buffers            5,918  7,092   +1,174
Inverters          7,605  8,811   +1,206
AOI, OAI, AO, OA   24,466 23,646  -820
NAND, NOR, AND, OR 22,531 27,968  +5,437
XOR, XNOR          2,263  2,225   -38
Full adders, MAJ   308    315     +7
Tie cells          1      10      +9
Total              72,949 79,935  +6,986
================== ====== ======= ==========

The units add to 9.6% more than the flat count, against the few percent
aimed for. The remaining excess is combinational, mostly NAND and NOR with
inverters, and is taken to come from ABC mapping each unit alone, with its
inputs assumed to be driven by a BUFx2 and without merging logic across the
units' ports. That cause was not proven. The per-unit figures are therefore
used as shares, and the specification gives them with the flat totals. The
largest units are rec_delineator (24.6%), field_extractor (17.5%),
conn_state (16.9%) and payload_fifo (16.7%), together three quarters of the
partition.

On the RTL of 113cfc7 the script stopped instead, with ``ERROR: ABC failed
with status B`` (signal 11) on the untrimmed field_extractor. ABC alone on
that netlist crashed in the area script's ``map`` right after ``dch``, and
the same script mapped the netlist trimmed like every other unit's. The
script now trims every unit (commit d0f79f9), and the run gave 80,850 cells
by unit against 74,416 flat (+8.6%), with the flip-flops within one (9,932
against 9,931). The crash depends on the exact netlist, so a later RTL
change can bring it back.

Not checked: the per-unit figures after placement, the scanned cell area by
unit, and FIELD_SLOTS 2 and 3, which are not used. The RTL register copies on
the remainder loop that are being added will move the figures by a few
hundred cells, and ``make port-size`` gives them again.
