R25: nine RTL repairs, new bench runs, and both levels laid out again
=====================================================================

Nine faults were found at the ports of ``mcp_top``. Each got a bench run
that fails on the RTL of commit 28b3110 and passes after its repair, and
the repaired RTL was laid out again at both levels from synthesis. The
routed stages now also time mbist mode at SS (commit 73486a4).

RTL repairs
-----------

* Commands left after ``d2d_link_up`` fell, and short drops broke the device
  protocol. The top keeps one link state that falls with ``d2d_link_up`` and
  rises only after 8 cycles low; the chain carries it, the flit registers
  clear, the chain end holds ``pc_ready`` low and the inbound slot marks
  follow it. ``link_cut``: 21 late flits, then 0. ``link_short``: 27 late
  flits and 117 device errors, then 0. ``link_ready``: readies 3 cycles
  after the rise, then after start-up. ``link_late_request``: 2 of 72 reads
  answered SLVERR, then 0.
* A ring frame in the first ring cycle after ``ring_rst_n`` rose was cut to
  three bytes. A station leaving reset takes nothing until it has seen an
  idle cycle. ``ring_release``: 3-byte frames and a lost write, then whole
  frames dropped.
* Repeated core resets starved later banks of refresh. The refresh timer
  keeps its place through a core reset, owes the refreshes of the reset and
  start-up, and is cleared while the link is down. ``refresh_resets``: 336
  banks over 7,680 cycles (12,287), then every bank within the limit;
  ``core_reset`` was reworked to check the order and the count across a
  reset.
* A core reset left the partitions' MBIST_STATUS at done and pass. The ring
  copy of the status word resets to a word the controller never holds, so
  the cleared word is sent after every core reset. ``mbist_reset``:
  stations 1 to 4 read 0003 after the reset, then 0000.
* MBIST_STATUS right after a start showed a mixed word at the top. The top's
  status crosses as one word through a handshake synchronizer, as in the
  partitions. ``mbist_restart``: station 0 read 0001, then whole words only.
* At ``PCS_PER_CHANNEL`` = 1 two lines shared one DRAM location. The decoded
  range is 8 GiB there and every line bit below it is decoded.
  ``line_map``: the read returned the other line's data, then its own.
* At ``PCS_PER_CHANNEL`` = 1 the block gave 360 to 450 lines per 1,000
  cycles. A queued read keeps its header in the header queue or the first
  ingress macro, whichever the dispatch leaves free, so one enqueue and one
  dispatch share a cycle. ``throughput`` (PCS 1): 352.9 and 389.4, then
  538.0 and 543.8, still under its 560 (open).
* An aged oldest write waited behind a stream of reads. The aged oldest
  entry takes the column class in either turn and switches the batch to its
  direction. ``aged_write``: WR 1,279 to 1,524 cycles after the handshake,
  then 346 at most. ``throughput``: streams 1, 17 and 22 gave 804.5, 996.8
  and 991.9, then 1005.4, 1002.6 and 992.4 (stream 22 open).
* ``mbist_en`` released the pseudo-channels' reset unsynchronized. Each
  partition and the top take it through a two-flop synchronizer; the SDC
  keeps its 2.5 ns bound. ``mbist_enable``: a REFPB was lost when
  ``mbist_en`` rose one cycle before its load edge, then it is sent; the
  RTL probe saw the reset follow the pin mid-cycle, then two edges later.

The sign-off command takes at most twelve bench runs, so the new runs follow
an existing run in one sign-off entry (``+test=`` takes a comma-separated
list). The ``mbist_enable`` run reads two signals inside the RTL under a
define that only ``make bench`` sets, so the sign-off command's RTL and
gate-level runs check its port-level part alone.

A further change released the write store's B in order per ID instead of
in arrival order (commit 93c91e8). Released in arrival order, a write that
reached the device early waits for the oldest write of its pseudo-channel and
holds its AXI ID meanwhile; with 256 IDs in rotation the next write of that
ID parks, and the 8 write park slots were full in 7 to 9% of cycles. With
the change the time from WR to B fell from 80 to 34 cycles and stream 22
gave 995.1. It was taken out again (commit 88c43b0) before layout, because
its 3,900 cells beside the write-store macros crowded the routes from the
macros and the field accumulators to the pass band:

=============================================  ===================  ====================
partition, global route, setup at SS            without the change   with it
=============================================  ===================  ====================
starting utilization                            63%                  61%
after global route                              -150.9 ps            -376.0 ps
after repair at global route                    +7.5 ps              -312.9 ps
GRT-9012, share of the die over capacity        22%                  23 to 25%
=============================================  ===================  ====================

Layout
------

Both levels were synthesized and laid out at 8 threads from the committed
files of commit 262dbce, whose RTL equals the head's. The routed stages
time mbist mode at SS as well (commit 73486a4).

=================================  ====================  ====================
figure                             ``mcp_channel``       ``mcp_top``
=================================  ====================  ====================
synthesized cells                  102,314               64,415
die                                176.904 x 204.000 um  901.008 x 218.208 um
cells after ECO                    128,913               88,686
utilization after ECO              69.3%                 67.8%
flow setup at SS after ECO         +13.6 ps              +1.5 ps
flow hold at FF after ECO          +10.1 ps              -2.1 ps (shift)
router violations                  0                     0
longest scan chain                 2,422                 2,466
=================================  ====================  ====================

The top's first ECO stage ended at -1.0 ps of setup on three d2d receive
ends and -2.1 ps of shift hold at FF on the d2d_link_up register, and
sign-off's slack check read -6.2 ps of setup on four receive ends. The
receive registers are clocked about 90 ps ahead of the mean arrival that
the port budgets count from, and the worst of them stands about 300 um from
its pin behind three BUFx12f, so its data path has nothing left to change.
The ECO stage got a mend round on the routed layout (commit 915cba1): it
extracts again, mends the window ends to 7 ps of setup and 2 ps of hold, and
gives an end with hold to spare a later clock through one SLVT buffer. A
first version also padded the d2d_link_up register with a hold buffer where
14 ps of setup was left; that cost 19 ps at SS and was taken out.

=====================================  ==================  ==================
top, sign-off slack check               first ECO stage     with the mend round
=====================================  ==================  ==================
setup at SS (func and mbist)            -6.2 ps, 4 ends     -0.34 ps, 1 end
hold at FF, shift                       -2.08 ps, 1 end     -2.08 ps, 1 end
=====================================  ==================  ==================

The d2d_link_up register misses because the repaired RTL gives d2d_link_up
a second load (the link state), so its path is no receive window that the
mend takes, and its buffers stay RVT.

Sign-off
--------

The partition's whole run (commit 947d050, 12 cores, 88 minutes) passed 26
checks and failed IR drop::

    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed     (26 of 30, control 17 of 20)
    PASS  coverage     3 of 3 items passed     (99.4% lines, 98.8% branches)
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.60186 % (at most 0.6), 4.21 mV at memory_clock_621160 (76.869, 8.91)
    PASS  clocks, constrained, exceptions, sdc
    SIGNOFF FAIL mcp_channel (not signed off): 26 passed; failed: ir

Setup is +14.6 ps at SS, +117.0 ps at TT and +176.7 ps at FF; hold +22.8,
+15.8 and +9.5 ps. Power is 78.5 mW against 78.6 mW at R22, whose layout
read 0.584%: only two instances, the memory clock buffers of pseudo-channel
1's two shadow register files, which stand side by side at one rail node
beside the files' clock pins, exceed 0.6%, and the next node reads 0.568%.
The clock-tree stage places each memory clock buffer at its macro's clock
pin; spreading such pairs is the next layout change.

The first partition run was stopped after its function checks: the
throughput run's stream 22 passed in the sign-off bench and gave 982.9 in
the coverage build, and the crossing check failed the ``mbist_en`` entries,
which match nothing since the SDC bounds ``mbist_en`` by set_max_delay.
Both were changed in commit 947d050 before the run above.

The top's run of every check but the four timing audits (commit 915cba1,
10 cores, 51 minutes) started once the partition's run had ended, so that
its power, IR and levels checks read the partition's report::

    FAIL  slack        60 of 63 items passed
            fail setup/func/SS: -0.000342 ns, d2d_rx_flit[299] to u_flit_unpack.rx_data[299]
            fail hold/shift/FF: -0.002079 ns, d2d_link_up to u_flit_unpack.link_up
            fail setup/mbist/SS: -0.000342 ns, d2d_rx_flit[299] to u_flit_unpack.rx_data[299]
    PASS  ir           2 of 2 items passed     (1.253% VDD, 1.615% VSS)
    PASS  gatesim      24 of 24 items passed
    OPEN  mutants      1 of 2 items passed     (25 of 30, control 17 of 20)
    PASS  drc, lvs, equiv, routing, electrical, coverage
    FAIL  levels       build/signoff/mcp_channel/report.json says FAIL
    FAIL  goals        bench_lines_per_kcycle: 994 (at least 995)
    SIGNOFF FAIL mcp_top (not signed off): 21 passed; failed: slack, levels, goals; open: mutants

The slack items were read against the pending list as it stood when the run
began, so they show as failures, not open items. The bench goal reads 994
on the default stream at both levels, where ``make bench`` reads 1000: the
sign-off bench starts the registers that no reset clears from random
values. Mutant survivor 0 of earlier runs (the ACT hint of a bank with no
request) is now caught; a control survivor in the refresh timer's cap of 32
owed refreshes shows that no run reaches the cap.

Shift-mode power and IR: partition 41.1 mW, 0.187% on VDD and 0.107% on
VSS; top 194.1 mW, 0.656% and 0.846%. The IR budget at 1.25 times the drop, both
levels summed, reads 2.319% and 2.407% in func and 1.054% and 1.191% in shift. The top's shift configuration carried the partition's
R21 shift power (42.13 mW) until the IR budget check failed it as stale; it
now carries 41.105 mW.

Own checks on the R25 layout: flat timing meets in every mode (func and
mbist setup +5.8 ps at SS, hold +3.2 ps at FF; shift +316.4 and +3.2 ps),
so timing mbist mode in the routed stages closed the R24 miss of -45.2 ps.
Boundary skew reads 99.1 ps top to partition and 83.1 ps between
partitions. The port check reads shift hold -1.6 ps at d2d_link_up as
timed (+23.1 ps with the shared trunk credited). Cell shares: partition
15.41% SLVT and 4.04% hold buffers, top 14.07% and 5.07%. Scan shift: 40
of 40 chains, 4,948 shift cycles, in both simulators.

Open
----

* ``PCS_PER_CHANNEL`` = 1 gives 533 to 555 lines per 1,000 cycles against
  about 600. Two attempts were made: the ingress port sharing (from 360 to
  450) and the park slots, which a scratch build with 32 slots per
  direction showed not to be the limit (550 and 553, as with 8). Every
  pseudo-channel is overloaded and serves one line every 7.3 cycles, against
  6.5 for both the tFAW limit and the read/write bus turnarounds. The
  ``throughput`` run of ``make bench-pcs1`` fails (538.0 and 543.8 against
  560) and stays in as a listed miss; it is not in CI.
* Stream 22 of the ``throughput`` run gives 992.4 lines per 1,000 cycles
  against 995, so the sign-off command's bench check fails at both levels on
  the entry that holds it. The per-ID release of B mends it in the bench and
  needs a layout that gives its logic room.
