R13: shift mode in the ECO stage, and port budgets read after the parasitics
=============================================================================

Trials on the partition's routed database of R11 (RTL of commit 9709d54),
then the flow of commit a703f04 on a clean checkout (CI's command, 8
threads, stopped during the partition's ECO stage), and the top's clock
tree stage on the views of R11.

Why the flow and sign-off disagreed
-----------------------------------

The ECO stage read the constraints before the routed parasitics. The port
budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), which was then picked on estimated wires, so the
flow read -3.1 ps where sign-off read -9.4 ps on the same end. Read again
after the SPEF, the same database reads -10.6 ps. The trial wrote the partition's
views the same way.

Shift-mode hold
---------------

The flow's constraints hold ``test_mode`` at 0, so the shift paths into the
ring station's registers were never timed. The trial's ECO stage defines a
second mode from the shift constraints, with scenes at SS and FF, beside
the functional one, and repairs hold in both. On R11's database, before any
repair:

==============================  ==========  ==========  ===========
reading                          func SS    shift SS    shift FF
==============================  ==========  ==========  ===========
setup, flow (old order)          -3.1 ps    -           -
setup, flow (modes)              -10.6 ps   -9.2 ps     +177.0 ps
setup, sign-off (R10)            -9.4 ps    -9.9 ps     -
hold, flow (modes)               +26.9 ps   -2.2 ps     -12.0 ps
hold, sign-off (R10)             -          -6.5 ps     -15.2 ps
==============================  ==========  ==========  ===========

In this trial flow and sign-off agreed within about 3 ps.

Port buffers, and the clean-checkout run
----------------------------------------

Placement was made to put a buffer on every switching port (the sign-off
command's electrical check had found 363 partition chain ports without
one), and the flow of commit a703f04 ran on a clean checkout with CI's
command. The bench, coverage and goals passed and the mutants stayed at 80%
and 65%. The partition's early stages read as before, but routing fell far
behind::

    2_place: wns 38.3 ps, utilization 66.3%, cells 118396
    3_cts: wns 2.1 ps, utilization 68.4%, cells 125006, hold buffers 6105 (3.03% of cell area)
    4_route: slow setup wns -227.9 ps tns -58996.7 ps, hold wns 25.8 ps
    4_route: fast setup wns -68.7 ps tns -12898.7 ps, hold wns 8.2 ps

against -66.5 ps at SS for R11 at the same stage. The cause was not found
before the run had to stop, and the ECO stage of this flow was not reached,
so the whole change (port buffers, the two modes and the order of reading)
was taken back and kept on the branch ``flow-modes-trial``. The port buffers
are the first suspect, since nothing else changed ahead of routing.

Top
---

The top's placement of R11 leaves about 525 top registers outside the top
region: 255 in the flit packer, 107 in the two chain ends, 79 in the AXI
port, 77 in the ring station and 7 scan head and reset stages. Its clock
tree stage, on the flow before this change, read -7.4 ps setup at SS,
-4.1 ps hold at FF and 9,219 hold buffers (5.44% of cell area) at 68.4%
utilization of the region. The top was not routed in this run.

Gate-level runs from random starts
----------------------------------

The partition's gate-level workload run failed from the third random start
and from all ones (R10). Every failure came at the first rising clock edge,
before reset had acted: the bench holds ``rst_n`` low from time zero, so it
has no falling edge, and the top's asynchronously cleared reset stages keep
their random start value until that edge. The ingress then saw its unit
reset high and checked credit counters that reset had not cleared yet
(``slot_credits[0]`` read 104 against 64 from the third start, 127 from all
ones); from all ones ``count_wrap`` of the ID tables fired at the same edge.
The counters read 48 and 64 from the third edge on, and with the error limit
raised both runs reached BENCH PASS with no later error. The assertions of
``mcp_ingress`` and ``mcp_id_table`` now start once an edge has seen reset
(commit 45c0714; nothing in the netlists changes).

``signoff run signoff/mcp_channel.toml --only gatesim`` on the layout of R11
then passed on the synthesized and final netlists from the three random
starts and from all ones. All twelve bench runs from the same four starts,
with all four partitions as synthesized netlists and the top in RTL, passed
48 of 48; the mbist run reported status 0003 on the top's station and on the
four partitions' stations, 37 macros in all. The assertions of
``mcp_axi_in``, ``mcp_chain_end`` and ``mcp_id_park`` use the same reset
qualification as before and did not fire from these starts; they have the
same exposure at the first edge and are not yet changed.
