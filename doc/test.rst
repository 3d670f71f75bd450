..
   ===========================================================================
   test.rst : production test procedures and their simulation results
   ===========================================================================

##################################
Embayment-SRP test procedures
##################################

``srp_top`` is tested in production through 16 scan chains, shifted at
100 MHz and captured at 1.0 GHz, and through a March C- test of its 16 SRAMs
that is started and read through the IEEE 1149.1 TAP. Both procedures are
given at the pins of ``srp_top``. Each is shown by simulation on final
netlists of runs T24 (``srp_top``) and P23 (``srp_port``), with Icarus
Verilog and four-state models of the ASAP7 cells.

The procedures are driven from the netlist and the specifications. The chain
lengths, the inversions along each chain and the partition segment that each
chain passes are traced from the netlist at every simulation, and the TAP
codes and register lengths are taken from the RTL of the TAP. Every figure in
this document that depends on the netlist names the run it comes from.

1. Scan
=======

1.1 Chains
----------

Chain *i* runs from ``scan_in[i]`` through a segment of the top's own
flip-flops, then a DLLx1 lockup latch on the top's clock, then segment *i*
mod 4 of u_port(*i* div 4), to ``scan_out[i]``. The latch is needed because
the top's clock tree and each partition's tree are built apart, and it holds
the top's last bit through the low phase of clk so that the partition's first
flip-flop takes it at the next rising edge. The latch adds no shift cycle.
Every flip-flop on clk is on a chain except those with an asynchronous reset:
the two of the reset synchroniser in reset_ctrl and the two-stage copy of it
in each of the 14 interface enables (ing0 to ing3, tid, egr0 to egr3,
egr0_dsc to egr3_dsc and the status merge's), 30 flip-flops in all. With
test_mode high their outputs are bypassed by rst_n, so the enables'
synchroniser stages are not tested by scan. The TAP's registers on tck are
not scanned either.

The chains of the final netlists are listed below, as traced by
``make sim-scan-top`` on runs T24 and P23, with the result of the shift of
section 1.6. The top segment is the chain length less the partition segment.
Every scan flip-flop of the kit passes its data on from QN, and the chains
hold no other inverter, so ``scan_out`` carries the load inverted on chains
of odd length.

===== ================== ========== ========== ======= ========= ======
Chain Partition segment  Top        Partition  Length  scan_out  Shift
                         flip-flops flip-flops         polarity
===== ================== ========== ========== ======= ========= ======
0     u_port0 segment 0  228        2,482      2,710   true      PASS
1     u_port0 segment 1  229        2,483      2,712   true      PASS
2     u_port0 segment 2  228        2,483      2,711   inverted  PASS
3     u_port0 segment 3  229        2,483      2,712   true      PASS
4     u_port1 segment 0  229        2,482      2,711   inverted  PASS
5     u_port1 segment 1  228        2,483      2,711   inverted  PASS
6     u_port1 segment 2  229        2,483      2,712   true      PASS
7     u_port1 segment 3  229        2,483      2,712   true      PASS
8     u_port2 segment 0  228        2,482      2,710   true      PASS
9     u_port2 segment 1  229        2,483      2,712   true      PASS
10    u_port2 segment 2  228        2,483      2,711   inverted  PASS
11    u_port2 segment 3  229        2,483      2,712   true      PASS
12    u_port3 segment 0  229        2,482      2,711   inverted  PASS
13    u_port3 segment 1  228        2,483      2,711   inverted  PASS
14    u_port3 segment 2  229        2,483      2,712   true      PASS
15    u_port3 segment 3  229        2,483      2,712   true      PASS
===== ================== ========== ========== ======= ========= ======

The top holds 3,658 scan flip-flops and each partition 9,931. The longest
chain has 2,712 flip-flops and the shortest 2,710, which is 0.07% apart
against the 3% allowed. One load or unload of every chain therefore takes
2,712 shift cycles, 27.1 us at 100 MHz. A new netlist can change every
number in the table, and the simulation reads them again from it.

1.2 Pin settings
----------------

The pins are held as listed below in the two scan modes. Each mode is one of
the four timing modes of the Embayment-SRP specification (section 4.2), which
close at the SS and FF corners.

============== =================== =================== ==========================
Pin            Shift               Capture             Note
============== =================== =================== ==========================
clk            100 MHz             1.0 GHz pulses      Section 1.3
scan_en        1                   0                   Changed with clk stopped
test_mode      1                   1                   Held for the whole test
rst_n          1                   1, or as a pattern  Section 1.4
                                   sets it
scan_in[15:0]  Shift data          Held                
scan_out[15:0] Strobed             Not strobed         
trst_n         0                   0                   TAP held in reset
tck            0                   0                   
tms, tdi       1, 0                1, 0                
ing*, tid_*    Held at 0           From the pattern    Functional inputs
egr*_ready     Held at 0           From the pattern    Functional inputs
============== =================== =================== ==========================

trst_n is held low so that the TAP cannot start a memory test while the
scanned logic takes arbitrary states. The functional outputs are not
strobed during shift.

1.3 Shift and capture waveforms
-------------------------------

Every shift cycle starts at a rising edge of clk. The times within a cycle
are listed below. They follow from the pin budgets of the scan pins (40% of
the shift period): an input may change from 0 to 4 ns after the rising edge,
and an output is valid from 6 ns after it until the next edge.

==================== ========= =================================================
Event                Time      Reason
==================== ========= =================================================
clk rises            0 ns      Shift edge
scan_in changes      2 ns      Inside the 0 to 4 ns input window
clk falls            5 ns      50% duty cycle, the lockup latches open
scan_out strobed     8 ns      Inside the 6 to 10 ns output window
Next rising edge     10 ns     100 MHz
==================== ========= =================================================

Bit *b* of a chain's load, applied in shift cycle *b*, is taken by the first
flip-flop at the next rising edge and appears at the strobe of cycle *b* +
*L* on a chain of *L* flip-flops.

A capture follows the last shift cycle. scan_en falls with clk low, and at
least one shift period passes before the first capture pulse, because
scan_en is timed in shift mode only. Capture pulses are 1.0 ns apart with a
50% duty cycle, which the capture mode closes at speed, so a launch pulse and
a capture pulse test the functional paths at 1.0 GHz. scan_en then rises with
clk low, one shift period before the next shift edge. The partitions' scan
inputs are timed in shift mode only, since they are ignored while scan_en is
low.

No ATPG pattern set is part of this release. The capture procedure above is
the one that the capture mode's constraints close, and only the shift is
simulated (section 1.6).

1.4 Reset in test mode
----------------------

With test_mode high, reset_ctrl passes rst_n around its two-stage
synchroniser, so the tester controls the reset directly. rst_n then gates
every ready and valid at the pins without a clock edge, and it is the D input
of the registered resets, one for each partition, one for each egress slice
and one for the top's own logic. In shift and capture modes rst_n is timed
against clk like a scan or functional input, setup and hold, and it may
change up to 40% of the clock period after the clock edge.

The registered resets are scan flip-flops on the top's chains, so in capture
the logic behind them sees the reset that the pattern loaded, and a low rst_n
takes effect one rising edge after it is captured there. rst_n is held high
through every shift cycle, as in the simulation, and a pattern sets it for
the capture pulses like any other input. The synchroniser flip-flops of
reset_ctrl and of the interface enables are cleared whenever rst_n is low,
and test_mode keeps them out of every path that the tester observes.

1.5 Pattern and vector files
----------------------------

The scan test uses the two files below. The load pattern file does not
depend on the netlist. The vector file is written from it and from the
traced chains at every run, and is the file that the tester runs for that
netlist.

=================================================== ==============================================
File                                                Contents
=================================================== ==============================================
``tests/cases/test_procedures/scan_patterns.hex``   One 64-bit load pattern a chain, chain 0 first,
                                                    bit 0 shifted in first. Written by
                                                    ``gen_test_procedures.py`` in the same folder.
``scan_top.vec`` in the output folder of            One line a shift cycle, in hexadecimal, with
``make sim-scan-top`` (``scan_port.vec`` for        the netlists, the pattern file and each
``sim-scan-port``)                                  chain's length and polarity in its header
=================================================== ==============================================

Each pattern contains alternating bits, the chain number and its complement
(8 bits each), a walking one and a walking zero placed by the chain number.
A chain that is cut, shortened, lengthened, bridged to another chain or
stuck at either value fails on at least one bit. The fields of a vector line
are listed below.

=========== ================================================================
Bits        Field
=========== ================================================================
15:0        scan_in, bit *i* to chain *i*
31:16       Expected scan_out
47:32       Compare mask, 1 where scan_out is strobed
=========== ================================================================

The run for the final netlists of T24 and P23 writes 2,777 vectors: the longest
chain, the 64 pattern bits and one more cycle. Outputs are compared only
while the pattern passes ``scan_out``.

1.6 Simulation results
----------------------

The shift results on the final netlists are listed below.

========================= =============================== ==================================================
Command                   Netlists                        Result line
========================= =============================== ==================================================
``make sim-scan-top``     ``build/srp_top/final.v``       ``SCAN_SHIFT PASS: 16 chains, 2710 to 2712 flops``
                          (T24) and
                          ``build/srp_port/final.v``
                          (P23)
``make sim-scan-port``    ``build/srp_port/final.v``      ``SCAN_SHIFT PASS: 4 chains, 2482 to 2483 flops``
                          (P23)
========================= =============================== ==================================================

Every chain of the top passed its 64 pattern bits, as listed in section 1.1,
and so did the partition's four segments at the partition's own pins. Each
chain was traced through exactly one lockup latch into the partition segment
that section 1.1 gives for it, and the trace fails a chain that enters another
segment, forks or ends elsewhere. The partition's simulation took 29 s.

The self-test of each level ties the SE pin of one flip-flop of chain 1 low
in a copy of the netlist, and passes only when chain 1 alone fails. Its
results are listed below.

================================= ==========================================================
Command                           Result line
================================= ==========================================================
``make selftest-sim-scan-top``    ``SCAN_SHIFT SELFTEST PASS: SE tied low on
                                  u_config.queue_entry[230]$_DFF_P_ failed chain 1 alone``
``make selftest-sim-scan-port``   ``SCAN_SHIFT SELFTEST PASS: SE tied low on
                                  u_conn_state.s2_row[106]$_DFFE_PP_ failed chain 1 alone``
================================= ==========================================================

In both, chain 1 failed from its first pattern bit with all 64 bits wrong.

2. Memory test
==============

2.1 TAP instructions
--------------------

The TAP has a 4-bit instruction register that captures ``0101``.
Test-Logic-Reset and ``trst_n`` select IDCODE. Data registers shift LSB
first, and ``tdo`` changes on the falling edge of tck. The instructions are
listed below, following the Interface specification, section 7.

============= ====== ====== ====================================================
Instruction   Code   Length Data register
============= ====== ====== ====================================================
IDCODE        0001   32     ``0x10530001``, captured
BYPASS        1111   1      Captures 0. Every code not listed here is BYPASS
MBIST_CTRL    1000   1      Captures 0. An Update-DR with 1 starts the test
MBIST_STATUS  1001   17     Captured result, section 2.2
============= ====== ====== ====================================================

2.2 MBIST_STATUS
----------------

MBIST_STATUS reads zero until the test ends. It is loaded once, on the
synchronised rising edge of done, and only ``trst_n`` clears it. Its bits are
listed below.

========= ====================================================================
Bit       Meaning when 1
========= ====================================================================
16        Done, every memory has finished
3p + 0    u_port\ *p*.u_state failed (fakeram_256x64), p = 0 to 3
3p + 1    u_port\ *p*.u_hdr_a failed (fakeram_256x128)
3p + 2    u_port\ *p*.u_hdr_b failed (fakeram_256x128)
12 + b    Tag bank *b* failed (fakeram_256x64), b = 0 to 3
========= ====================================================================

A passing part reads ``0x10000``. A part that reads done low after the wait
of section 2.3 fails as well.

2.3 Sequence
------------

The test group runs the sequence below with clk running at 1.0 GHz, tck at
50 MHz, scan_en and test_mode low and every functional input idle. Each TAP
step starts and ends in Run-Test/Idle.

==== ====================================== ======================================
Step Action                                 Check
==== ====================================== ======================================
1    rst_n and trst_n low for 20 clk        
     cycles, trst_n high, 4 cycles later
     rst_n high
2    Wait 400 clk cycles                    The state and table clear (at most
                                            300 cycles) has ended
3    Six tck cycles with tms high, then one
     to Run-Test/Idle
4    Instruction IDCODE, read 32 bits       Instruction capture ``0101``, IDCODE
                                            ``0x10530001``
5    Instruction BYPASS, shift ``0xA5``     Out ``0x4A`` (the captured 0, then
     through 8 bits                         the input one bit late)
6    Instruction MBIST_STATUS, read 17 bits ``0x00000``
7    Instruction MBIST_CTRL, shift 1        The test starts
8    Instruction MBIST_STATUS, then 260 tck Memories under test
     cycles in Run-Test/Idle
9    Read 17 bits                           ``0x10000``: done, no fail bit
==== ====================================== ======================================

Every instruction step also checks the captured ``0101``. The test runs for
the drain window and March C-. March C- makes ten operations a row, so the
256 rows take 2,560 clk cycles, and the banks are taken after 32 cycles
without a lookup, 2,592 cycles or 2.6 us in all. The wait of step 8 is twice
that, rounded up to whole tck cycles (260 x 20 ns = 5.2 us), so one read finds
done on every good part. The whole sequence takes 417 tck cycles and 424 clk
cycles, about 8.8 us.

In the simulation of T24 and P23, the partitions' ``bist_req`` rose 4 clk
cycles after the Update-DR edge that started the test, and ``bist_done``
2,566 cycles after ``bist_req``. The partition's own simulation at its pins
gave the same 2,566 cycles. The tag banks finish after their drain window of
at least 32 cycles and their own 2,560 cycles, and the status read after the
wait of step 8 found done in every run.

After the test the memories' contents are undefined and every ready stays
low, so the part must take rst_n before any functional test.

2.4 Sequence file
-----------------

The sequence of section 2.3 is kept in
``tests/cases/test_procedures/mbist_top.seq``, which
``gen_test_procedures.py`` writes from the TAP's and the memory test's RTL
(instruction codes, IDCODE value, capture value, status length, rows and
drain window). The simulation reads this file and nothing else for its
stimulus and its checks. Each line is one step, as listed below, and lines
starting with ``//`` are comments.

================================== ===========================================
Line                               Step
================================== ===========================================
``pin NAME VALUE``                 Set rst_n or trst_n
``clk N``                          Wait N clk cycles
``reset``                          Six tck cycles with tms high, then one to
                                   Run-Test/Idle
``ir CODE CAPTURE MASK NAME``      Shift an instruction and compare the bits
                                   shifted out with CAPTURE under MASK (hex)
``dr LENGTH IN EXPECT MASK LABEL`` Shift LENGTH bits of IN through the data
                                   register and compare the bits shifted out
                                   with EXPECT under MASK (hex)
``idle N``                         N tck cycles in Run-Test/Idle
================================== ===========================================

The simulation replaces the expected value of the step labelled ``result``
only for its injected faults (section 2.5).

2.5 Simulation results
----------------------

Each run injects at most one fault through the SRAM models' fault hook: bit
*n* of row *r* of one memory reads stuck at a value. The runs cover both
memory kinds, in a partition and in the tag banks, and each must show exactly
the faulty memory's bit. The results are listed below.

============== ============================= ============= ======================================
Run            Fault                         MBIST_STATUS  Result line
============== ============================= ============= ======================================
clean          none                          ``0x10000``   ``MBIST_GATE PASS: fail bits 0000``
state_port0    u_port0.u_state (256x64),     ``0x10001``   ``MBIST_GATE PASS: fail bits 0001``
               row 255 bit 63 stuck at 1
hdr_b_port2    u_port2.u_hdr_b (256x128),    ``0x10100``   ``MBIST_GATE PASS: fail bits 0100``
               row 37 bit 100 stuck at 1
tag_bank1      tag bank 1 (256x64),          ``0x12000``   ``MBIST_GATE PASS: fail bits 2000``
               row 200 bit 5 stuck at 0
============== ============================= ============= ======================================

These are the four runs of ``make sim-mbist-top`` on ``build/srp_top/final.v``
(T24) and ``build/srp_port/final.v`` (P23), whose last line was ``MBIST_GATE
PASS: clean run and 3 injected faults as expected``. Every run also read
IDCODE ``0x10530001``, the BYPASS bits and the status before the test as
expected. A run passes only if every step of the sequence file compares
equal, so a fail bit on any other memory, or none on the faulty one, fails
it. The four runs took 882 s, two at a time, and each run may take 3,600 s.
T24's detailed route was stopped with violations left (``runs/46_top_t24.rst``),
so its netlist is final but its layout is not finished.

The partition's memory test at its own pins (``make sim-mbist-port`` on
``build/srp_port/final.v``, P23) gave the results below.

============== ============================= ============= ======================================
Run            Fault                         bist_fail     Result line
============== ============================= ============= ======================================
clean          none                          ``000``       ``MBIST_GATE PASS: fail bits 000``
state          u_state (256x64),             ``001``       ``MBIST_GATE PASS: fail bits 001``
               row 0 bit 0 stuck at 1
hdr_a          u_hdr_a (256x128),            ``010``       ``MBIST_GATE PASS: fail bits 010``
               row 128 bit 127 stuck at 0
============== ============================= ============= ======================================

Each run reported ``bist_done`` 2,566 cycles after the request, and the
last line was ``MBIST_GATE PASS: clean run and 2 injected faults as
expected``.

The self-test of each level injects one of the faults above but expects a
clean result, and passes only when the simulation reports that memory's bit
as unexpected. Its results are listed below.

================================= ==========================================================
Command                           Result line
================================= ==========================================================
``make selftest-sim-mbist-top``   ``MBIST_GATE SELFTEST PASS: the unexpected fail bit of
                                  u_port2.u_hdr_b was reported``
``make selftest-sim-mbist-port``  ``MBIST_GATE SELFTEST PASS: the unexpected fail bit of
                                  u_hdr_a was reported``
================================= ==========================================================

In the top's self-test the result step read ``0x10100`` against the expected
``0x10000``, so the fault failed the sequence at its last step.

3. Commands
===========

The simulations are run from the project root as listed below. Each takes
the final netlists from ``build/srp_top/final.v`` and ``build/srp_port/final.v``
unless ``SIM_TOP_NETLIST`` or ``SIM_PORT_NETLIST`` names others, and writes
its log and vector files under ``build/checks``.

======================== ======================================================
Command                  Result
======================== ======================================================
``make sim-scan-top``    Chain trace, vector file and shift of the 16 chains
``make sim-scan-port``   The same for the partition's four segments at its pins
``make sim-mbist-top``   The TAP sequence, clean and with three faults
``make sim-mbist-port``  The partition's test at its pins, clean and with two
                         faults
``make test-procedures`` Rewrites the pattern and sequence files
======================== ======================================================

The partition's memory test is driven at the partition's own pins
(``bist_req``, ``bist_done`` and ``bist_fail``), which the tester cannot
reach, so its stimulus stays in its testbench and is not a production file.
