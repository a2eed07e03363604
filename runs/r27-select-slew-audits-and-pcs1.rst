R27: the top's select-net slew, its timing audits, and a third look at PCS 1
===========================================================================

R26 left the top failing one sign-off check, electrical, on two pins of the
clock mux's select net, with its timing audits not run. R27 mended the slew,
ran every other check again on the new layout, ran the audits, and took a
third attempt at the throughput at ``PCS_PER_CHANNEL`` = 1.

Select-net slew
---------------

The RTL instantiates each clock mux as an AO22 and an INVx2 on the select.
Setup repair in the routing stage took four of the top's six select
inverters (the top clock's and those of channels 1 to 3) down to INVx1 as
loads off a critical net: the select's source also drives a
BUFx8 on a timed path. The top clock's select wire then ran 122 um, with
20.8 fF of wire, to its first buffer, and sign-off read 328.8 ps at the
inverter and 333.5 ps at that buffer against 320 ps at SS. The ECO stage's
design repair, run with both corners loaded, reported no slew over the
limit there, while a session with the slow corner alone read 330.3 ps and
flagged both pins.

The ECO stage now gives the cells that a level lists their own master back
and keeps them from resizing (commit de30665); the top lists its clock
muxes' select inverters at INVx2. Only the top's ECO stage ran again (3
minutes at 8 threads), from the unchanged R26 routing stage.

=========================  ===============  ===============
top, ECO stage             R26              R27
=========================  ===============  ===============
setup at SS (flow)         +7.1 ps          +7.0 ps
hold at FF (flow)          +4.0 ps          +4.0 ps
select inverter            INVx1, 330.3 ps  INVx2, 171.2 ps
sign-off slew at SS        2 pins over      met
sign-off setup at SS       +7.1 ps          +6.4 ps
sign-off hold at FF        +1.2 ps          +1.2 ps
=========================  ===============  ===============

The top's stages up to routing are R26's, unchanged, so the restored
inverters are kept from resizing from the ECO stage on only.

Sign-off of the top
-------------------

The slack and electrical checks ran first (a run of those two checks on
commit de30665, 3 cores, 20 minutes), and the three slew rows came out of
``signoff/pending``. Then every check but the mutants and the four timing
audits ran (commit 5de73a1, 4 cores, 97 minutes, beside the audit run
below)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed   (drop/VDD 1.2564 %, drop/VSS 1.6423 %, 11.5 mV at u_chan3)
    PASS  drc          3 of 3 items passed
    PASS  lvs, equiv, gatesim (24 of 24), routing, coverage, bench, goals, levels, record
    SIGNOFF PARTIAL mcp_top (not signed off): 25 passed; not run: mutants, clocks, sdc, constrained, exceptions

Setup reads +6.4 ps at SS in func and mbist (+320.2 ps in shift), +84.4 ps
at TT and +116.2 ps at FF; hold +13.1 ps at SS, +4.4 ps at TT, and +2.4 ps
at FF in func and mbist and +1.2 ps in shift. Power is 375.6 mW, the bench
goal 1003 lines per 1,000 cycles with an issue latency of 10 cycles, and
coverage 99.6% of lines and 99.2% of branches, all as at R26. The mutants
were not run again: the RTL and the bench are R26's, whose run read 25 of
30 (control 17 of 20).

The four timing audits ran as a run of their own (``--only
clocks,sdc,constrained,exceptions``, 4 cores) on the R26 layout, from which
the R27 layout differs only in its ECO stage: the four inverters, and the
repairs and routing that followed them.
The command started the func and shift audits at once and held mbist's
back, as at R23 with 3 cores. R23's audits took 4 hours 17 minutes with all
three modes at once on 9 cores, so this run could not end within the
session; it was stopped unjudged when the session's work landed. A whole
run of the top needs the machine to itself with 9 cores or more, started
at the beginning of a session.

The top's mutant survivors
--------------------------

Of the five survivors of the top's draw, two change no output, as the
mutated netlist that the command simulates shows:

* Survivor 19 replaces the hold arm of the start-up's ``if (init_busy)``
  (``init_busy & ~on[19]`` in place of ``init_busy``). That arm is taken
  only while ``init_busy`` is 0, so the register's next value is the same.
* Survivor 9 holds at 0 the value that ``bist_re`` takes at the end of a
  macro that is not the last. That value is ``!next_write``, and the first
  access to the next macro is a write, so it is 0 already.

Survivor 1 is the age flag of window entry 16 in the read stage, where no
run has seen the oldest request beyond entry 1 (review B4). The command
did not try the survivors for differences that no output uses, since the
design is too large, so it counts all five. The two left, the ACT hint's
count of ACTs already in the pipeline (survivor 0) and the idle-precharge
sleep (survivor 12), change which candidate one pseudo-channel's pick takes
in a cycle; every command is still checked against the device timing, and
every bench run passes with them. No run of the bench measures a figure
that they move, so they stay survivors.

A bench run ``link_reopen`` was written for survivor 19: rows left open in
every bank, a link drop and a core reset, and reads of the same rows after
each start-up. It passes on the RTL and fails when the start-up's shadow
rewrite stops after entry 0 (``RD to a closed bank``), but that fault is
already caught by ``linkdrop``, ``core_reset``, ``settings``,
``refresh_resets`` and ``link_short``, and survivor 19 is not that fault.
The run was not added, since the bench's runs already take 75 s against
the 40 s that the command asks for.

Throughput at PCS 1
-------------------

A third attempt counted, on a scratch build with the workload at
``PCS_PER_CHANNEL`` = 1, where each pseudo-channel's ACT slots go (cycles
1,600 to 9,500, mean of the four pseudo-channels):

=================================================  ======  =====
ACT slot                                           before  after
=================================================  ======  =====
ACT issued                                         1,106   1,145
ACT barred by tFAW, tRRD_S or tRRD_L               5,188   5,623
ACT legal, no closed-bank request waiting          77      442
ACT legal, a request waiting, no ACT issued        1,488   497
  of these, the candidate failed tRFCpb            316     73
  the candidate failed tRP                         108     0
  an idle precharge failed its timing              161     37
=================================================  ======  =====

The pick takes the oldest closed-bank request in the cycle that tFAW
allows, and that request was often in a bank just precharged or refreshed:
a REFPB blocks its bank for 188 cycles and the candidate's sleep covers 15,
so the request came back every 19 cycles and lost the ACT slot each time.
The change (``runs/r27-closing-bank-sleep.patch``, written by ``git
format-patch`` from the trial commit) makes a PRE or REFPB put the other
requests of its bank to sleep for tRP, or for 11 ticks of 16 cycles after a
REFPB, with one flag per window entry (48 registers per pseudo-channel).

======================================  ===============  ===============
``make bench-pcs1`` and ``make bench``  before           after
======================================  ===============  ===============
PCS 1 workload                          550              562
PCS 1 throughput, streams 1 and 17      536.5, 547.9     560.0, 564.2
default workload                        1001             1001
default issue latency                   10 cycles        10 cycles
partition synthesis                     102,314 cells    103,888 cells
======================================  ===============  ===============

The remaining gap is not the scheduler's. A pseudo-channel owns the
write-data field of one phase in 8 at either size, so at PCS 1 it carries
at most one write line every 12.9 cycles, which caps the half-write load at
the same 0.62 as tFAW; the writes ran at 97.7% of that cap, and the reads
at 85% of the writes, held back at the top by IDs and by writes at the head
of the in-order channel queue. About 600 needs both the write field and the
ACT rate at about 97% at once (ACTs run at 94% of tFAW). The specification,
Throughput, now names the write-data field's cap beside tFAW.

The change was not laid out: at 562 the target stays missed, and it would
mean a new layout and sign-off of both levels. It is the third attempt
after the ingress port sharing (R25) and the park slots (R25, R26), so the
item stays open with 550 on the laid-out RTL as its figure.

Shift mode and own checks
-------------------------

The top's shift-mode power and IR run on the R27 layout reads 195.0 mW,
0.654% on VDD and 0.855% on VSS, as at R26. The own checks on the R27
layout (``make own-checks`` target by target, 2 to 4 threads) read:

* flat timing: func setup +23.7 ps at SS and hold +5.2 ps at FF, mbist
  +20.5 ps and +5.2 ps, shift +315.0 ps and +4.0 ps, all met; boundary
  skew 77.7 ps top to partition over 7,733 pairs and 77.4 ps between
  partitions over 8,538 pairs, against 15 ps, as at R26;
* port slack: func setup +1.4 ps at SS (+6.8 ps at R26) and hold +4.9 ps
  at FF as timed, shift hold +4.1 ps as timed and +24.4 ps with the
  shared trunk credited, all met;
* cell shares: top 15.54% SLVT and 5.28% hold buffers, partition 15.41%
  and 4.04%;
* IR budget at 1.25 times the drop, both levels summed: func 2.010% and
  2.441%, shift 0.998% and 1.203%, PASS;
* scan shift: 40 of 40 chains, 4,986 shift cycles, in both simulators.

Open
----

* The top's whole sign-off run with its four timing audits, which needs
  the machine to itself with 9 cores or more for about five hours.
* The top's mutant score, 25 of 30 against 85%, with two survivors that
  change no output and one that no run reaches.
* Boundary skew, 77.7 and 77.4 ps against 15 ps.
* Throughput at ``PCS_PER_CHANNEL`` = 1, 550 against about 600, after
  three attempts.
* The workload's refresh count with seeds 12 and 26 (review B2).
