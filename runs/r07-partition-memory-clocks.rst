R07: memory clock pins on the register leaf nets
================================================

Partition netlist of 03:54 UTC (RTL of commit 8ad91dc, 101,069 cells,
19,192 flops), tree with a 30 ps skew bound and LVT buffers.

The first tree put each memory clock pin on the leaf net of its nearest
register. After repair at the tree setup was +0.9 ps with hold met by 10,198
buffers (5.18% of cell area), but at global route the worst path was a
memory input::

    u_mbist.bist_we -> u_slots.u_macro/ce_in   launch 340.8 ps, memory clock 423.6 ps
    g_pc[0].g_on.u_pc.u_slots.u_macro.u_macro/ce_in   1211.69  1327.32  -115.63 (VIOLATED)

A memory clock pin is 25 fF, about fifty flop clock pins, so the leaf buffer
that it joined lagged by 80 ps at SS. With the memories' 50 ps hold
requirement the repair then padded every memory input at FF (eight BUFx2 on
this path), and the pads cost setup at SS.

Fix: each memory clock pin gets its own BUFx4 fed from the net ahead of the
nearest register's leaf buffer, so the memory is clocked with its registers.

=========================  ============  ============
partition                  before        after
=========================  ============  ============
hold buffers at the tree   10,198        7,233
WNS at global route        -115.6 ps     -16.2 ps (after repair)
=========================  ============  ============
