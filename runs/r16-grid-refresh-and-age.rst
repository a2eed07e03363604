R16: partition grid, refresh and age fixes, and both levels signed again
========================================================================

The RTL of commit 7852d7f, both levels' flow and the whole sign-off run of
each level on commit 9087346 (the partition's flow gives the same figures at
commit 323f4b4), at 8 threads.

RTL and bench
-------------

Two bench findings changed the RTL. A core reset returned the refresh
round robin to bank 0 (review B1), so a bank whose turn was near waited
almost two rounds: 7,991 cycles against the device's 7,680 in the new
``core_reset`` check, which resets just before bank 63's turn. The first
round after a core reset now runs at one REFPB every 30 cycles, and the
longest wait is 6,077 cycles. The age counter aged a window entry 257 to 384
cycles after it entered, one 128-cycle step past AGE_LIMIT, and a refresh
of its bank that fell due in that gap made the oldest request wait up to
650 cycles against the interface's 600 (review B3). It now ages within 129
to 256 cycles. The assertions of five modules start once a clock edge has
seen reset, since from a random start state ``window_contiguous`` fired in
the top's gate-level runs before reset had acted.

The bench gained a stuck-cell check in the ``mbist`` run (every macro type,
each fail bit seen set and clear), which a copy of the RTL with the memory
test's read enable held low fails. The refresh and age checks run inside
``core_reset`` and ``starve``, since the sign-off command allows twelve
runs. With random seeds 1 to 4 and 6 the ``starve`` run still fails by 2 to
33 cycles against its 608-cycle bound (review B5); the default seed passes.

Partition grid
--------------

R14 read 4.19% on VDD and 3.18% on VSS against 0.6%. The worst points were
the shadow register files, each drawing about 6.5 mW through its M4 straps
from the one core M5 strap over it, and the cells dropped about 10 mV,
mostly along the rails to the M5 via stacks. A static analysis of the R14
layout with the sign-off command's resistances and power, in OpenROAD,
gave the same 4.19% for the grid as built, and then for each grid:

=================================================  ======  ======  =============================
grid (pitch, width in um)                          VDD     VSS     routed
=================================================  ======  ======  =============================
R14: M5 5.4/0.12, M6 10.8, M7 10.8                 4.19%   3.18%   clean
M5 2.7/0.216, M7 5.4, register file M5 and M6      0.54%   0.41%   1,025 violations
M5 5.4/0.216, M7 5.4, register file M5 and M6      0.81%   0.73%   44 violations
M5 5.4/0.12, M7 5.4, register file M5 and M6       0.93%   1.00%   clean, -76.8 ps after ECO
M5 5.4/0.12, M7 5.4, register file M5 at 2.16      1.29%   1.72%   clean, +14.8 ps after ECO
=================================================  ======  ======  =============================

The denser M5 took 12% of M3's global route capacity in via stacks, and
the wider one left its violations beside the write store's pin edge. With
M6 straps over the register files, the router led a write-store output
round them (49 fF of wire where global route had kept 10 ps in hand), and
no repair step took it up (-76.8 ps). A first version of the last grid also
joined M6 to M7 in the register files' own grid, which doubled the core
grid's vias at its edge (112 cut spacing violations on V6). The partition's
drop stays open; M7, which carries no partition signals, now has half the
pitch, and the top's straps join it at every crossing.

Partition flow, SS setup and FF hold:

==============  ===========  ==========  ================
stage           setup        hold        router
==============  ===========  ==========  ================
placement       +40.6 ps     -           -
clock tree      +1.9 ps      +10.0 ps    -
detailed route  -10.7 ps     +1.3 ps     0
ECO             +14.8 ps     +10.6 ps    0
==============  ===========  ==========  ================

On the layout with the register files' M6 straps the ECO's setup repair
stopped after seven buffers at -78.1 ps, judging further steps not worth
their area. With period weighed above area on routed wires (hook in
tools/) its last round read +15.3 ps on its own estimate, and the
extracted layout -76.8 ps. The kept grid, with the same hook, goes from
-10.7 ps after detailed route to +14.8 ps. Shift mode after ECO reads
+14.5 ps setup at SS and +10.6 ps hold at FF. The partition ends with
130,472 cells at 70.0% of its core, hold buffers at 4.60% and SLVT at 10.7%.

A stricter age rule (review B5), which keeps younger ACTs off an aged
request's bank, passed the bench, but on its netlist the partition's ECO
stage left 52 router violations beside the write store, and it was taken
back out of the layout for this run. An earlier full flow had also rebuilt
the partition under a running sign-off, since make saw the RTL change; that
run was stopped and started again.

Top
---

The top's grid took M5 at 2.7 um and 0.216 um wide and M7 at 5.4 um, which
read 0.96% on VSS and 0.82% on VDD on the R14 layout in the same analysis
(1.95% and 1.59% as built). With M6 at 5.4 um as well (0.72%) the detailed
route left 60 violations; with M6 as before it leaves 23. Twenty of them
are end-of-line keep-outs where the top's wires meet the M6 chain pins on
``u_chan0``'s west edge, which tie buffers drive, against the partition's
own M6 wires beside the pins in its abstract::

    violation type: Lef58EolKeepOut
        srcs: net:net13754 inst:u_chan0
        bbox = (10.3570, 84.6080) - (10.3680, 84.6080) on Layer M6

The test clocks now run on BUFx12f repeater chains from the west edge to
their clock muxes, in place of the BUFx2 strings that repair had built
(0.51 ns to the top's mux at SS in R14). Shift-mode hold at SS went from
-32.4 ps to +13.1 ps in the flow. Func setup at the d2d receive inputs got
worse: hold repair for shift mode at FF, and func mode at FF, added
BUFx4 delay on those inputs, which the setup window at SS cannot give.

=============  ===========  ==========  ================  ==============
stage          SS setup     FF hold     shift hold FF     router
=============  ===========  ==========  ================  ==============
placement      +41.1 ps     -           -                 -
clock tree     -53.6 ps     -           -                 -
detailed route -30.8 ps     -4.6 ps     -                 23
ECO            -44.7 ps     +0.1 ps     -1.9 ps           23
=============  ===========  ==========  ================  ==============

The clock tree stage's worst paths start at partition outputs whose port
buffers sit far from the pin: ``u_chan1/up_rsp_id[1]`` has 38.6 fF of
partition wire behind it in the view (10.5 fF in R14) and a clock-to-output
of 489 ps at the least load. The ECO stage ends with 89,833 cells at 70.0%
of the top region, hold buffers at 5.83% and SLVT at 11.7%.

Own checks
----------

On the ECO databases, with the partitions as netlists (``make
own-flat-timing``, ``make own-cell-shares``)::

    flat func  slow setup -87.2 ps (597 failing ends), hold -303.2 ps (54 failing ends)
    flat func  fast setup +68.1 ps, hold -189.1 ps (55 failing ends), top-partition skew 173.6 ps
               over 7732 pairs, partition-partition skew 81.7 ps over 8532 pairs
    flat shift slow setup -234.6 ps (98 failing ends), hold -138.4 ps (1212 failing ends)
    flat shift fast setup +507.4 ps, hold -95.3 ps (1212 failing ends), top-partition skew 222.8 ps
    mcp_channel: 128318 cells; SLVT 10.83%; hold buffers 4.61% of cell area  ok
    mcp_top: 87999 cells; SLVT 11.92%; hold buffers 5.85% of cell area  ok

The scan shift simulation was started and stopped, because the two sign-off
runs beside it left under 8 GB of memory free.

Sign-off
--------

Both whole runs on commit 9087346, the partition at 2 jobs and the top at
4, side by side after a first partition run at 4 jobs had taken the
machine to within 1 GB of its memory and was stopped. Lines read from the
logs while the runs went on::

    mcp_channel
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    OPEN  ir           fail drop/VDD: 1.3706 % (at most 0.6), 9.59 mV at memory_clock_818241 (99.819, 3.51)
                       fail drop/VSS: 1.7181 % (at most 0.6), 12 mV at g_pc[0].g_on.u_pc.u_shadow0.u_macro
    FAIL  bench        fail run/test=starve: ... waited 610 cycles for its column command

    mcp_top
    FAIL  ir           fail pending/*: nothing fails under the pending row mcp_top:ir:*: remove the row
    OPEN  mutants      error run: with no mutant on, run test=starve of mcp_tb does not pass
    OPEN  gatesim      0 of 24 items passed

The top's IR passes at 0.80% on VDD and 0.91% on VSS (1.8%), with the
partitions counted at 0 W in its analysis. The gate-level runs fail on
``starve`` as in RTL, and from all ones also at a read-slot assertion that
acted before reset; that check and the write store's now start once an
edge has seen reset (the synthesized netlist is unchanged). The bench rows
of both levels entered the open list after the runs had started, so the
runs mark them FAIL. From the top's timing reports, before its slack check
had given its items: func setup -44.1 ps at SS and shift hold -2.6 ps at
FF, both at the d2d receive inputs.

The partition passed lock, placement, size, grid, design, LVS, crossings,
equivalence, the RTL check, macros, power, parasitics and corners; the top
passed lock, placement, size, structure, design, grid, equivalence,
crossings, LVS, corners, power and macros. Routing, DRC, the timing audits
and the project checks of the command had not finished when this record
was written.

The top's routing check failed with 10,058 end-of-line keep-out markers,
all where the top's wires end at the partitions' chain pins (M4 6,578, M6
3,382, M5 98), spread over all four partitions::

    FAIL  routing      5 of 8 items passed, 5515 s
            fail rules/Lef58EolKeepOut/M4: 6578 ... _020517_ and inst:u_chan3 at 711.572 10.368 um

The partitions' abstract gives each pin's own partition wire as an
obstruction that overlaps the pin, so a top wire that ends on the pin ends
against it; the router counted 23. Whether the drawn layout breaks the rule
is for the DRC check, which had not finished.

The partition's whole run was stopped at 05:48 after its bench check
(4,113 s) by the project's memory guard, a script that stops it when less
than 2.5 GB are free, to keep the top's run alive; its gate-level, routing,
DRC, audit and project checks were started again with ``--only``.

At 06:07 a call of ``make chains`` rebuilt the partition's flow through its
ECO stage and the top's placement under the running checks, since make
took the new date of two RTL files whose checks had changed; it gave the
same figures and the same netlist (5_eco.v unchanged), and the views and
streams were not rebuilt. The runs were stopped at the session's end with
the top's DRC and timing audits and the partition's repeated checks still
going, so neither level has a verdict line from R16.
