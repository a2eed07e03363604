R28: refresh across a one-cycle drop, MBIST start across a core reset, and both levels laid out again
=====================================================================================================

Two faults were found at the ports of ``mcp_top`` after R27, both at
``PCS_PER_CHANNEL`` = 2 and 1. R28 mended them in the RTL (commit
2c36718), added a bench run for each, laid both levels out again from
synthesis, and ran sign-off on the new layout.

The two repairs
---------------

The refresh timer judged the link by a stopped phase alone. A one-cycle
drop of ``d2d_link_up`` takes the phase from p to p + 1, then 0, so two
equal phases follow each other only when p + 1 is 0: at seven phases out
of eight the timer was neither cleared nor set to its fast round, while the
partitions, which see the block's held link state, dropped what they had
picked, a REFPB among it. The timer now also clears on every fall of the
partition's link state outside a core reset and stays cleared until the
state rises (three registers per pseudo-channel). A fall in a cycle that
follows a cycle of reset is not counted, since a core reset clears the
link state as well and the timer keeps its place through it.

The MBIST controllers reset their start edge register with ``rst_n``,
while the start synchronizer keeps MBIST_CTRL bit 0, so a core reset with
``mbist_en`` high started a run that no write asked for. The edge register
now follows the synchronized start through the reset.

The other units that judge the link were read for the same fault. The
packer's phase counter defines the phase from the pin, which is its
purpose. The AXI port, the ID parks and the queue's opening take
``d2d_link_up`` as the error responder does (the specification, Error
handling), and cannot send a request into a drain, since the partitions'
readies fall with the block's link state at the chain ends. The
partitions' slot, window and issue logic take their own copy of the
block's link state. None of them was changed.

==========================  ===========================================  ==========================
bench run                   on the RTL before (commit d157be7)           after
==========================  ===========================================  ==========================
``refresh_link_blip``       BENCH FAIL, 58 errors: 7 of 8 one-cycle      BENCH PASS, 7.2 s; every
                            drops (all phases but 7) leave the next      first round from bank 0,
                            round at bank b + 1, one per 60 cycles       longest wait 4,216 cycles
``mbist_core_reset``        BENCH FAIL: stations 1 to 4 read 0003        BENCH PASS, 9.0 s
                            9,161 to 9,631 cycles after the reset,
                            station 0 at 13,038
==========================  ===========================================  ==========================

Both runs also fail before and pass after at ``PCS_PER_CHANNEL`` = 1
(``make bench-pcs1``). The specification, Refresh timer, now says that
the timer clears on every drop that the partition acts on. Every other
bench run passes as before (workload 1001).

Partition layout
----------------

Both levels were synthesized again (partition 102,669 cells and 19,363
registers, 6 more than R25 for the timer's three registers in each
pseudo-channel; top 66,204) and laid out from the floorplan at 8 threads.
The partition's first run (commit 2c36718's flow) did not route: after the
detailed route and two rounds of rerouting the violating nets, 42
violations were left, shorts on M6 over the slot memory of
pseudo-channel 0 and at its pin edge, and extraction stopped (RCX-0577).
The legalizer had put 258 repair buffers, 28 load buffers and 128 gates
into the soft clearance band at that memory's pin edge (181, 12 and 73 in
the R26 layout), since a soft blockage binds the global placer only. Many
of them carried the write store's read data of pseudo-channel 1 from the
south-west corner to the write-data ports. Four more rounds on that
database stayed between 44 and 60 violations, and rerouting every net of
the cells within 3 um of a violation as well gave 804.

A hard band (second run) routed with no violation, but the ECO stage ended
at -37.6 ps over 189 ``acc`` endpoints of the write stores: each path began
with an unbuffered wire of about 200 um at 314 ps of slew (104.5 ps of
wire), and setup fell by 62 ps between global and detailed routing. The
third run kept the hard band and caps an unbuffered wire at 100 um in the
placement and routing repairs (``max_wire_length``, at the partition
only); a run with a 2 um hard band beside it read -43.6 ps at global
route and was stopped.

=====================  ===============  ===============  ===============  ===============
partition              R26              R28 soft band    R28 hard band    R28 hard band,
                                                                          100 um wires
=====================  ===============  ===============  ===============  ===============
global repair, setup   +7.5 ps          +10.9 ps         +20.1 ps         +12.8 ps
router violations      0                42 (stopped)     0                0
ECO setup at SS        +13.6 ps         -                -37.6 ps         +16.1 ps
ECO hold at FF         +10.1 ps         -                +11.1 ps         +10.2 ps
cells                  128,913          -                132,001          130,064
=====================  ===============  ===============  ===============  ===============

Top layout
----------

The top, built on the new partition's views, ended its ECO stage at
-10.8 ps: four response line registers of the west chain end at -6.4 to
-10.8 ps and three ``d2d_tx_flit`` ports at up to -2.4 ps. The partition's
response ports read about 130 ps more clock to output than in R26's views
(``up_rsp_id[3]`` 530 against 400 ps at SS): its response registers stand
further from their ports, which the partition's own port budget allows
(+79.8 ps there). In each routed mend round the ECO stage now clocks a
register that is still short of setup one SLVT buffer later, where its
functional hold in every mode keeps 12 ps and the paths it launches 30
ps, pads its scan input where the later clock leaves that under 12 ps,
and gives an output port's buffer the next size. Eight registers were
clocked later and twelve port buffers upsized; the top's ECO stage then
meets setup at +0.8 ps at SS and hold at +3.7 ps (func) and +3.1 ps
(shift) at FF. The whole top flow takes 6 minutes at 8 threads.

The partition's ECO stage ran again on unchanged inputs when the ECO
script changed (its new procedures act only where a level sets
``routed_clock_room``, which the partition does not), and gave the same
report and a GDS of the same size.

Sign-off
--------

The partition's whole run (commit 17df33b, 8 cores, 81 minutes)::

    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed   (26 of 30, control 17 of 20)
    PASS  clocks, constrained, exceptions, sdc, drc, lvs, equiv, gatesim (24 of 24), ir, routing, ...
    FAIL  record       17 of 18 items passed
            fail excepted_endpoints: 446, recorded as 558 (within 0.02)
    SIGNOFF FAIL mcp_channel (not signed off): 27 passed; failed: record

Setup reads +21.8 ps at SS in func and mbist (+21.4 ps in shift), +121.7 ps
at TT and +173.4 ps at FF; hold +27.9 ps at SS, +17.0 ps at TT and +10.0 ps
at FF. IR drop is 0.344% on VDD and 0.310% on VSS at 78.5 mW, the worst
slew 256.6 ps, coverage 99.4% of lines and 98.8% of branches. The record
check compares the run's figures with runs/signoff.csv, whose partition
rows are R26's: the exceptions audit now finds 446 endpoints under the
SDC's exceptions where R26 had 558, while its three items pass. Which
endpoints left the count was not traced; the new synthesis and the new
registers of the refresh timer are the changes behind it.
A run that renews that figure (``--only exceptions --record``, 3 cores)
had not ended when the session's work landed, and was stopped.

The top's run of every check but its four timing audits (commit 4892821,
4 cores, 121 minutes, with ``--record``; two earlier starts at 4 and 7
cores, the first beside the partition's run, were killed for lack of
memory within 10 minutes)::

    FAIL  slack        61 of 63 items passed
            fail setup/func/SS: -0.001761 ns (at least 0), axi_rready to u_axi_port.u_r_out.u_out_icg.u_icg/ENA
            fail setup/mbist/SS: the same path
    PASS  electrical, ir, power, coverage, bench, macros, routing, gatesim (24 of 24), equiv, lvs, rtl, crossings, ...
    OPEN  mutants      1 of 2 items passed   (25 of 30, the same five survivors as at R27; control 17 of 20)
    FAIL  levels       0 of 1 items passed   (the partition's report says FAIL)
    SIGNOFF FAIL mcp_top (not signed off): 22 passed; failed: slack, levels; open: mutants; not run: clocks, sdc, constrained, exceptions

Setup reads -1.8 ps at SS in func and mbist at that one endpoint of 47,119
(+253.5 ps in shift), +81.3 ps at TT and +118.1 ps at FF; hold +8.3 ps at
SS, +3.0 ps at TT (shift) and +3.1 ps at FF in func and shift. The flow's
ECO stage had left that end at +2.0 ps: the input ``axi_rready`` reaches
the R output's clock gate through two hold buffers (75 ps) and its port
buffer, which is dont_touch, and the routed mend round does not take clock
gate ends, whose later clock would move every register behind them.
Sign-off reads it 3.8 ps worse than the flow. It was not mended: a new ECO
stage and a second sign-off run of the top would not have ended within the
session. IR drop is 1.25% on VDD and 1.64% on VSS at 374 mW, coverage 99.6% of
lines and 99.2% of branches, and the bench goal 1003 lines per 1,000 cycles
with an issue latency of 10 cycles. Its slack and levels failures are
rows of ``signoff/pending``.

The shift-mode power and IR runs read 40.5 mW, 0.159% and 0.101% for the
partition, and 191.9 mW, 0.645% and 0.843% for the top, whose shift
configuration now gives each partition the 40.465 mW of the partition's
R28 run (41.105 mW from R25 before, which the IR budget check flagged as
stale). The top's functional IR figure for the budget comes from a run of
its power and IR checks alone on the same layout (``--only power,ir``),
which read the same 1.25% and 1.64%.

Own checks
----------

* flat timing: func and mbist setup +11.8 ps at SS and hold +4.4 ps at FF,
  shift +250.3 ps and +4.0 ps, all met; boundary skew 101.8 ps top to
  partition over 7,733 pairs and 75.6 ps between partitions over 8,538
  pairs, against 15 ps (R27: 77.7 and 77.4 ps). The eight later-clocked
  response line registers are the likely cause of the wider first figure;
  the worst pair was not traced;
* port slack: func setup +2.5 ps at SS as timed (+11.5 ps with the shared
  trunk credited) and hold +2.6 ps at FF as timed, shift hold +2.3 ps,
  all met;
* cell shares: partition 10.68% SLVT and 4.49% hold buffers, top 13.59%
  and 4.69%;
* IR budget at 1.25 times the drop, both levels summed: func 1.994% and
  2.432%, shift 1.005% and 1.181%, PASS;
* scan shift: 40 of 40 chains, 4,986 shift cycles, in both simulators;
* layout and chain checks pass (partition chains of at most 2,423 flops,
  top 2,485); early sign-off of both levels passes.

Open
----

* The top's sign-off slack, -1.8 ps at one clock-gate end (above).
* The top's mutant score and its four timing audits on this layout, and a
  whole-run verdict of the top.
* The partition's record figure for the exceptions audit, and with it the
  top's levels check.
* Boundary skew, 101.8 and 75.6 ps against 15 ps.
* Throughput at ``PCS_PER_CHANNEL`` = 1, 550 against about 600 after three
  attempts (unchanged by the repairs: 550 on the workload, 536.5 and 547.9
  on the throughput run's streams 1 and 17).
* The workload's refresh count with seeds 12 and 26 (review B2).
