R26: partition IR drop, a write park of 16 slots, and the top's receive ends
============================================================================

Three items that R25 left open were taken up: the partition's IR drop on
VDD, the bench goal of 995 lines per 1,000 cycles at the top, and the top's
slack at its d2d receive inputs.

Partition IR drop
-----------------

A register file has two clock pins a row apart, and the clock-tree stage
gives each its own buffer beside the pin. The two buffers of pseudo-channel
1's shadow files stood side by side at one rail node, 4.21 mV or 0.60186%
of VDD, the partition's only miss at R25.

A first version moved the second buffer inside the clock-tree stage. The
legalizer pulled it back beside the first; fixed on a free site, it changed
the tree's repair, and the ECO stage ended at -65.2 ps at SS on the write
store's field accumulators (against +13.6 ps at R25). The kept version
(commit 294dc07) moves each further buffer of a memory in the ECO stage,
after the repairs, to the free site nearest to 3.24 um further out and two
rows further in. The partition rebuilt from its clock-tree stage at 8
threads repeats R25 to the picosecond (-150.9 ps at global route, +7.5 ps
after repair, +13.6 ps and +10.1 ps after ECO), with four buffers moved
and no other cell displaced.

Throughput at the top
---------------------

On the default workload stream of the sign-off bench (Verilator, seed 1)
7,953 lines were completed in the 8,000 measured cycles. A line takes about
205 cycles from handshake to response, against 256 requests before an AXI
ID comes round again, so 30% of writes are still open when the next write
of their ID arrives, and that write parks. All 8 write park slots were
taken in 2,040 cycles, the AW head waited 1,318 cycles for a slot, AWREADY
was low for 2,418 cycles, and the master's queue reached its cap, so 22
requests were never offered. The 994 read by the sign-off bench is that
stream's figure: starting the registers from zeros, ones or random values
gives 994 each time, and ``make bench`` reads 1000 because its simulator
draws another stream from the same seed.

The write park now has 16 slots (commit ea27701). A slot keeps the ID,
destination and flags, and the header comes back from the header queue
macro with the data at reload, so the park grows by about 100 flops.

=====================  ======================  ======================
sign-off bench build   before                  after
=====================  ======================  ======================
seeds 1 to 20          992 to 1010             996 to 1013
seed 1 (sign-off)      994                     1003
below 995              seeds 1 and 13          none
seeds 21 to 40         not run                 998 to 1006
=====================  ======================  ======================

``make bench`` passes every run, the throughput run included (streams 1, 17
and 22: 1004.4, 1000.5 and 995.2, where stream 22 gave 992.4), and ``make
bench-regress`` passes at both sizes. At ``PCS_PER_CHANNEL`` = 1 the
workload gives 550 (547 before).

Seeds 12 and 26 give 1005 but fail the workload's refresh count:
pseudo-channel 0 (3 with seed 26) sends 147 REFPB against 145 owed (seed 12
sends 146 on the old RTL, which passes). After
the fast first round the partition's refresh timer ticks 30 cycles ahead of
the bench's schedule, so a REFPB due 4 cycles before the window ends falls
inside it or not with the traffic. This weakness of the check is on the old
RTL too; neither seed is among the bench's runs.

Top receive ends
----------------

The top was synthesized and laid out again from the new RTL at 8 threads
(66,032 cells and 19,874 registers synthesized, against 64,415 and 19,721).
Its ECO stage mends the d2d receive ends on the routed layout, and now also
tunes them (commit cc487fd): it walks every window input's buffer tree,
d2d_link_up included, and at an end short of its margins tries every other
size and threshold voltage of the end's own buffers and of its scan flop,
timing each trial, and keeps the swap that best evens setup and hold. On
R25's routed top this took d2d_rx_flit[299] from +1.5 / +9.2 ps to +8.4 /
+10.3 ps and the d2d_link_up register from -2.09 ps of hold to +0.21 ps.

The first layout ended at +7.0 ps of setup and +0.4 ps of hold at FF, and
sign-off read -1.7 ps of hold at FF at d2d_rx_flit[138], whose flop the
tuning had made SLVT for setup. With two routed rounds to 4 ps of hold
(commit 7061b8c) the ECO stage ends at +7.1 ps of setup at SS and +4.0 ps
of hold at FF in every mode, the same DEF at 6 and 8 threads.

Sign-off
--------

The partition's whole run (commit 7061b8c, 10 cores, 86 minutes) is SIGNOFF
PASS with 27 checks passed::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed   (drop/VDD 0.35171 %, 2.46 mV at memory_clock_621160)
    PASS  mutants      2 of 2 items passed   (26 of 30, control 17 of 20)
    PASS  exceptions, clocks, constrained, sdc
    SIGNOFF PASS mcp_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst VDD node is still beside the first buffer of the same register
file, at 2.46 mV against 4.21 mV, so the moved buffer took the larger part
of that node's current away. VSS reads 0.310%, power 78.9 mW. Setup is
+15.2 ps at SS in func and mbist (+14.0 ps in shift), +116.9 ps at TT and
+175.7 ps at FF; hold +22.8, +15.8 and +9.5 ps. The bench figure reads 1003
there as well. A first run was stopped at its IR check, which passed and
failed the pending row that nothing then failed under; a second was killed
for lack of memory while the top's slack and mutant check ran beside it.

The top's sign-off slack and mutant checks (a run of those two checks on
commit 7061b8c, 5 cores) meet setup and hold in every mode and corner:
setup +7.1 ps at SS (d2d_rx_flit[134]), +83.8 ps at TT and +123.1 ps at
FF; hold +13.5 ps at SS, +4.0 ps at TT, and +2.7 ps at FF in func and
+1.2 ps in shift. The mutant score stays at 25 of 30 (control 17 of 20):
the ACT hint of a bank with no request, which R25 caught, survives again,
and the read park's slot choice, an R25 survivor, is caught. The first such
check, on the layout with one routed round, read -2.5 ps of shift hold at
FF at d2d_rx_flit[138] and +6.4 ps of setup.

The top's run of every check but the four timing audits (commit 0554fe2,
6 cores, 98 minutes) started once the partition's run had ended; a first
start at 12 cores was killed for lack of memory within ten minutes::

    PASS  slack        63 of 63 items passed
    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 2 pins over; worst load_slew30420/A 0.3335 ns (at most 0.32), u_top_clkmux.u_sel_inv/Y 0.3288 ns
    PASS  ir           2 of 2 items passed   (1.2564% VDD, 1.6423% VSS)
    OPEN  mutants      1 of 2 items passed   (25 of 30, control 17 of 20)
    PASS  levels, goals (1003 lines per 1,000 cycles, issue latency 10)
    PASS  drc, lvs, equiv, gatesim, routing, coverage, power, bench
    SIGNOFF FAIL mcp_top (not signed off): 23 passed; failed: electrical; open: mutants

The two pins lie on the clock mux's select net, which the ECO stage's
design repair took to the bare limit (shift and mbist read the same). Power
is 375.6 mW, coverage 99.6% of lines and 99.2% of branches. The IR budget
at 1.25 times the drop, both levels summed, reads 2.010% and 2.441% in func
and 0.998% and 1.203% in shift.

Shift-mode power and IR: partition 41.1 mW, 0.144% on VDD and 0.107% on
VSS; top 195.0 mW, 0.654% and 0.855%.

Own checks on the R26 layout: flat timing meets in every mode (func setup
+23.7 ps at SS, mbist +20.5 ps, hold +5.2 ps at FF; shift +315.0 and
+4.0 ps). Boundary skew reads 77.7 ps top to partition and 77.4 ps between
partitions, against 15 ps. The port check reads shift hold +4.1 ps as timed
(+24.5 ps with the shared trunk credited). Cell shares: partition 15.41%
SLVT and 4.04% hold buffers, top 15.54% and 5.28%. Scan shift: 40 of 40
chains, 4,986 shift cycles, in both simulators; the longest chains hold
2,422 and 2,485 flops.

Open
----

* The top's slew at two pins of the clock mux's select net (333.5 and
  328.8 ps at SS against 320 ps); a slew margin for the ECO stage's design
  repair is the next layout change.
* The top's four timing audits were not run.
* The top's mutant score, 25 of 30 against 85%.
* Boundary skew, 77.7 and 77.4 ps against 15 ps.
* Throughput at ``PCS_PER_CHANNEL`` = 1, 550 against about 600.
* The workload's refresh count with seeds 12 and 26 (review B2).
