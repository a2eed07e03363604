R14: port buffers with the logic, shift-mode hold, and the top routed clean
===========================================================================

The partition's flow of commit 0d50b40 at 4 threads (a scratch checkout,
then copied into the build; its ECO stage ran before the constraints were
read again after the last extraction), with views from commit 43f8a4a, its
whole sign-off run, the top's flow of
commit f7c1b65 at 8 threads on those partition views, and the top's whole
sign-off run on commit ba539d1. The RTL is that of commit 45c0714.

Partition: port buffers placed with the logic
---------------------------------------------

R13 had put a buffer on every port after placement, and the routed
partition fell to -227.9 ps. The buffers went in beside their ports after
the placer had finished, and detailed placement packed them along the chain
pin edges. Inserted ahead of the first placement instead, the placer puts
each buffer with the logic it serves, and the partition is faster than
without them (SS setup, 4 threads):

==============  ==============  ==============
stage           R11 (no port    R14 (port
                buffers)        buffers first)
==============  ==============  ==============
placement       +41.9 ps        +39.0 ps
clock tree      +0.2 ps         +2.2 ps
detailed route  -66.5 ps        -16.1 ps
ECO             -3.1 ps         +17.0 ps
==============  ==============  ==============

CI's command on a clean checkout of commit ba539d1, at 8 threads, gave the
same figures at every stage; with the constraints read again after the last
extraction its ECO report reads +18.5 ps in func mode and +17.0 ps in shift
mode at SS.

The ECO stage now also times the shift mode at SS and FF. Its first version
gave the functional scenes no parasitics, so hold repair saw bare wires at
the memory data pins, added 4,791 buffers and left -102.8 ps setup; with
the parasitics read for every scene it adds 1,785, hold in shift mode ends
at +10.6 ps at FF, and the hold buffers take 4.54% of the cell area (SLVT
16.4%, utilization 69.8%).

Partition sign-off
------------------

Every timing item passed in all three modes and three corners, and the
sign-off command asked for the pending slack row to be removed::

    FAIL  slack        54 of 55 items passed
            fail pending/*: nothing fails under the pending row mcp_channel:slack:*: remove the row

What failed::

    OPEN  structure    fail unread_input: 56 unread inputs ... dn_cmd[48] ... and 51 more
    OPEN  electrical   fail port_buffers: 12 ports meet logic with no buffer or pad between:
                       dn_rsp_data[272], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 7 more
    FAIL  coverage     fail branches: 86.938 % (at least 90), 406 of 467 covered
    OPEN  ir           fail drop/VDD: 4.1901 % (at most 0.6); drop/VSS: 3.1797 %

The scan ports are stitched after the port buffers go in, so they meet
their first and last flops directly; one data port lost its buffer to a
repair. The coverage run counted the workload test alone, which never
writes the channel's ring registers or runs its memory test; the partition
now runs all twelve bench tests (commit 8877b6a), and the coverage check
run again on them is reported below. LVS, DRC, equivalence, gate-level
simulation, crossings, routing and the grid passed.

Top: pins that the router could reach
-------------------------------------

On these views the top's detailed route stopped after five rounds with 213
violations, and extraction refused the layout. 151 of them lay against the
partitions, at their edges, on M4 and M6, where the chain pins are::

    Metal Spacing net:_025340_ inst:u_chan1 371.668 186.6 M4
    Short net:_024939_ inst:u_chan1 371.893 106.368 M4
    [WARNING DRT-9910] 213 violations are left after 5 rounds; this layout does not close.

The abstract grew each of the partition's shapes by ten spacings and merged
them, so one obstruction ran along each edge right up to the pins, and a
top wire could not reach a pin without breaking a spacing rule. The
abstract now keeps the partition's own shapes exactly within 2 um of its
edge and closes the interior. The next route ended with no violation, and
the d2d receive hot spot of R09 (466 violations) is gone too, since the
port buffers now spread the receive logic.

Top: the ring station in shift mode
-----------------------------------

The first routed top read -369.3 ps shift hold at SS. In shift mode the
ring station and the core registers both run on ``scan_clk0``, and the
chain and the start synchronizer pass from one to the other, but the ring
tree ended at about 110 ps at FF against 591 ps for the core registers:

==========================  =========  =========
scan_clk0 at FF             ring mux   core mux
==========================  =========  =========
at the mux input            90.0 ps    279.0 ps
at the mux output           108.6 ps   296.6 ps
==========================  =========  =========

The hold repair could not close it, since the same paths carry the
func-mode crossing budget of 851 ps. The ring mux now stands beside the
core mux, and the clock tree stage delays it until its registers end where
the core registers do (515.0 ps against 522.7 ps at FF in func mode). The
tree builder had copied the mux 15 times, so the first delay column reached
only one copy and grew to 1,801 buffers; it is now told not to copy gates,
and the column holds 15. The repeater nets of the partition branches took
the mux's escaped name, which the sign-off command's own SPEF could not
read back; they now keep whole words only.

Top flow, 8 threads:

=============  ===========  ==========  ===============  ==============
stage          SS setup     FF hold     shift hold SS    router
=============  ===========  ==========  ===============  ==============
placement      +56.3 ps     -           -                -
clock tree     -0.5 ps      -8.1 ps     -                -
detailed route -1.4 ps      -8.1 ps     -                0
ECO            -5.0 ps      -7.4 ps     -32.4 ps         0
=============  ===========  ==========  ===============  ==============

The ECO stage ends with 88,987 cells at 69.2% of the top region, hold
buffers at 4.76% and SLVT at 14.4%. All remaining hold misses are at input
ports: the d2d receive registers in func mode at FF (124 ends, -7.4 ps),
where setup at SS leaves no room for more delay, and the d2d and AXI
inputs in shift mode, whose budgets count from the mean arrival of
``scan_clk0``, which the early partition-0 registers pull ahead of the top's
own.

Flat timing
-----------

The project's flat check (``make own-flat-timing``) on the ECO databases,
with the partitions as netlists and their SPEF::

    flat func  slow setup -63.6 ps (302 failing ends), hold -303.5 ps (346 failing ends)
    flat func  fast setup +68.5 ps, hold -187.8 ps (532 failing ends),
               top-partition skew 173.1 ps over 7732 pairs, partition-partition skew 80.8 ps over 8532 pairs
    flat shift slow setup -461.4 ps (116 failing ends), hold -309.0 ps (1212 failing ends)

Flat, the port budgets count from the mean over all registers of a clock,
partitions included, so they move against the top-only timing: the
``d2d_tx_flit`` outputs miss setup by up to 63.6 ps at SS, and the ring
inputs miss hold at the ring station, whose tree is now late against the
partitions' ring registers (the 173.1 ps top-partition pair is a ring reset
stage against a partition ring register). This is open.

Coverage run again
------------------

``signoff run signoff/mcp_channel.toml --only coverage`` on commit ba539d1,
with all twelve bench tests on the partition::

    PASS  coverage     3 of 3 items passed, 102 s

Top sign-off
------------

The first whole run of the top ended every timing check in a syntax error
of the sign-off command's own SPEF, at a repeater net that had taken the
mux's escaped name; the flow now names those nets from whole words. The
second whole run was killed by the machine's memory limit while a CI run
shared the machine, and the partition's run went with it during its last
timing audit, so neither has a verdict line. The top's run on commit
ba539d1 was then started again without the function checks, which CI's
command runs on the same commit (lock, design, bench, goals and coverage
passed; mutants 80% and 65%, open). Its timing reports, read when this
record was written, give::

    func  SS  setup -7.7 ps   d2d_rx_flit[438] to u_flit_unpack.rx_data[438]
    func  FF  hold  -7.3 ps   d2d_rx_flit[502] to u_flit_unpack.rx_data[502]
    shift SS  hold  -30.8 ps  d2d_rx_flit[266] to u_flit_unpack.rx_data[266]

Placement, size, structure, grid, equivalence, crossings, LVS, the RTL
check, macros, parasitics and corners passed. The slack check failed on
these ends alone (7 of 63 items)::

    fail setup/func/SS: -0.007688 ns, d2d_rx_flit[438] to u_flit_unpack.rx_data[438]$_DFF_P_/D; 60 of 46253 endpoints miss
    fail hold/func/FF: -0.007322 ns, d2d_rx_flit[502] to u_flit_unpack.rx_data[502]$_DFF_P_/D; 139 of 46201 endpoints miss
    fail hold/shift/SS: -0.030836 ns, d2d_rx_flit[266] to u_flit_unpack.rx_data[266]$_DFF_P_/D; 487 of 46176 endpoints miss

The electrical check failed on slew at the partitions' chain inputs::

    fail slew/func/SS: 349 pins over; worst u_chan2/dn_rsp_data[9] 0.3508 ns (at most 0.247)
    fail slew/func/FF: 10 pins over; worst u_chan0/dn_rsp_data[333] 0.2875 ns (at most 0.2402)

The chain nets cross the channels without buffers, from a partition's
output port buffer to the next partition's input pin. Those buffers now sit
with the logic, away from the edge, and the repairs had sized them down to
BUFx2, so the wire to the edge and across the channel arrives slow. The
flow of commit 8f069b3 keeps every port buffer at its inserted size; that
the slew then meets the limit has not been checked.
The receive registers take the d2d inputs through the port buffer and hold
buffers alone. With 5% derates on a tree of about 615 ps at SS and 363 ps
at FF, the 553 ps input budget leaves no window that meets both corners.

Port buffers kept through the repairs
-------------------------------------

Commit 8f069b3 buffers the scan ports after stitching and keeps every port
buffer at its inserted size. CI's command on a clean checkout of commit
c6852f8 (8 threads, 28 min 19 s, exit status 0) then reads::

    mcp_channel: 5_eco: wns 11.0 ps, tns 0.0 ps, utilization 69.4%, cells 127750, slvt 9.0%, hold buffers 9026 (4.32% of cell area)
    mcp_top: 2_place: wns 22.3 ps, tns 0.0 ps, utilization 65.1%, cells 77808, slvt 5.6%, hold buffers 0 (0.00% of cell area)

against +17.0 ps and +56.3 ps before. A scan of the partition's final
netlist found no port that meets logic other than a buffer or an inverter,
except ``test_mode`` at its clock mux. Neither level has been through
sign-off with this flow, and the top has not been routed with it.

IR drop and gate-level runs of the top
--------------------------------------

The whole run was still in its timing audit, routing and DRC checks when
this record was closed; IR and the gate-level runs were taken in a run of
their own on the same commit (``--only ir,gatesim``)::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.9497 % (at most 1.8), 13.6 mV at clkbuf_0_clk (447.93, 1.62)
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed2, seed3, ones: Assertion failed in
            mcp_tb.dut.u_u_chan1.g_pc[0].g_on.u_pc.u_sched.u_window.window_contiguous

VDD passed. The worst VSS drop is at the clock root buffer on the south
edge, 23 um below the first bump row. Every gate-level run fails from the
same random starts at an assertion of the partition's RTL, which runs
behind the top's netlist before the top's reset stages have acted: the
same kind of early assertion that was qualified in the top's own modules in
R13. The routing and DRC checks of the top and its timing audit did not
finish before the session ended.
