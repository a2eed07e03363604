Arcadel-MCP integration notes
=============================

Arcadel-MCP is delivered as one hardened block, ``mcp_top``, which contains
four placed copies of the hardened partition ``mcp_channel``. The chip
instantiates one ``mcp_top`` per die-to-die link, four in all, with the AXI
port towards the home agent on the north side and the adapter on the south
side.

Hand-off views
--------------

============== ============================================================== ====================
View           Contents                                                       Levels
============== ============================================================== ====================
GDS            merged layout, partitions included                             ``mcp_top``
LEF            abstract with pins, blockages and power pins                   both
Liberty        timing views at the slow, typical and fast corners             both
netlist        routed Verilog netlist, scan inserted                          both
SPEF           extracted parasitics                                           both
SDC            constraints per mode (``func``, ``shift``, ``mbist``)          both
scan map       chain per scan port with its flop count and shift phase        both
ring map       stations and registers (see the interface, Register ring)      ``mcp_top``
IR reports     static IR drop at 1.25 times peak power and in shift           both
============== ============================================================== ====================

The SRAM views of the kit have typical-only Liberty, so timing and power
figures that involve the macros are estimates. The partition's views are only
needed to rebuild the top. The chip sees ``mcp_top`` alone.

Clocks
------

=================== ================= ============================== ========================
Port                Frequency         Relation                        Used in
=================== ================= ============================== ========================
``clk``             1.175 GHz         core clock                      func, mbist
``ring_clk``        100 MHz           asynchronous to ``clk``         func, mbist
``scan_clk[3:0]``   200 MHz           phase k lags phase 0 by         shift
                                      k x 1.25 ns
=================== ================= ============================== ========================

``clk`` enters at the centre of the south edge. The top's clock tree is
balanced to the clock-pin latency of the partitions, so the chip sees one
insertion delay for ``clk``, given in the timing views.

The four scan clocks must keep their quarter-period stagger, because it
spreads the shift current of the five scan domains. ``test_mode`` selects the
scan clocks and may change only while every clock is stopped or the block is
in reset. ``scan_en`` and ``mbist_en`` change only between test steps.

Resets
------

``rst_n`` and ``ring_rst_n`` may be asserted at any time, without a clock, and
must be held low for at least two cycles of their own clock. Each is released
through one synchronizer in the top and reaches the partitions through a
pipeline matched to the chain hops. The block needs no reset ordering between
the two domains.

A core reset alone abandons every outstanding AXI transaction, so the home
agent's port must be reset with it. A ring reset alone leaves traffic running
but returns LINK_LATENCY and RD_RETURN to their defaults, so the boot software
must write both again before the next core reset. After a core reset with the
link up, the AXI ready outputs stay low until every pseudo-channel has run its
start-up sequence. It lasts tRFCpb, write recovery, 2 x (LINK_LATENCY + 2 + hop) and
the 64 shadow writes, about 330 core cycles with the default settings.

Start-up of the link
--------------------

#. Release ``ring_rst_n`` and write LINK_LATENCY and RD_RETURN of every
   partition station while ``d2d_link_up`` is low.
#. Release ``rst_n``.
#. Raise ``d2d_link_up`` when the adapter link is up. The flit of the first
   cycle that samples it high has phase 0, and the chiplet must count its
   phase from the same flit.

Pin sides
---------

=============== ======================================================== =======================
Side            Ports                                                    Layers
=============== ======================================================== =======================
north           ``axi_*``, over the top region                           M5, M7
south           ``d2d_*`` over the top region, ``clk`` at the centre     M5, M7
west            ``rst_n``, ``ring_*``, ``test_mode``, ``scan_en``,        M4, M6
                ``mbist_en``, ``scan_clk*``, ``scan_in*``, ``scan_out*``
east            none
=============== ======================================================== =======================

The AXI and flit pins sit only over the top region, so that their registers
lie next to them.

Partition placement
-------------------

The partition is hardened once and placed four times in a row, with the top
region in the middle and a 10 um channel between neighbours:

============= ===== ============ ============ ================
Instance      Hop   Orientation  Upstream     ``chan_id``
============= ===== ============ ============ ================
``u_chan0``   1     R0           east         0
``u_chan1``   0     R0           east         1
``u_chan2``   0     MY           west         2
``u_chan3``   1     MY           west         3
============= ===== ============ ============ ================

``chan_id`` is a strap tied in the top. It is the only difference between the
four copies. The mirrored copies (MY) turn the partition's east chain pins to
the west, so that its upstream side faces the top region. For the pins of
plain and mirrored copies to land on track, the partition origins lie on a
0.432 um grid in x (a multiple of the M5 pitch and the site width) and
7.104 um up from the die edge in y (a multiple of the M4 and M6 pitches). The
partition's power pins are symmetric about its vertical centre line, so the
top grid meets them in both orientations.

Each partition takes its clock, reset, strap and ring pins on its north edge
and its test pins on its south edge, on M5, reached through the 7 um strips
along the die's north and south edges. The chain pins take the east and west
edges on M4 and M6. The channels hold no cells, so every boundary path is
registered on both sides and its hold buffers are inside the partitions.

Register ring order
-------------------

The ring enters at ``ring_in_*``, visits the top station (0), then
``u_chan0`` (1), ``u_chan1`` (2), ``u_chan2`` (3) and ``u_chan3`` (4), and
leaves at ``ring_out_*``. Each station adds one ``ring_clk`` cycle.

Scan map
--------

Each scan port connects to exactly one chain, and no chain crosses between
levels or shift phases.

========================================= ========== ============= ================
Ports                                     Chains     Level         Shift clock
========================================= ========== ============= ================
``scan_in[7:0]``, ``scan_out[7:0]``       0 to 7     ``mcp_top``   ``scan_clk[0]``
``scan_in[15:8]``, ``scan_out[15:8]``     0 to 7     ``u_chan0``   ``scan_clk[0]``
``scan_in[23:16]``, ``scan_out[23:16]``   0 to 7     ``u_chan1``   ``scan_clk[1]``
``scan_in[31:24]``, ``scan_out[31:24]``   0 to 7     ``u_chan2``   ``scan_clk[2]``
``scan_in[39:32]``, ``scan_out[39:32]``   0 to 7     ``u_chan3``   ``scan_clk[3]``
========================================= ========== ============= ================

Port index 8 + 8k + c is chain c of ``u_chank``. Every chain holds at most
2,500 flops and starts and ends with a falling-edge stage. The tester drives
a scan input and strobes a scan output on the shift edge that follows the one
that launched it (edge-aligned tester). The scan map delivered with the views
gives the flop count of every chain.

MBIST is started and read through the ring with ``mbist_en`` = 1 and the core
clock running. The interface gives the registers and the macro order.

Power feed
----------

The only feed points are VDD and VSS bumps on a 50 um grid over the whole
block, each rail on its own grid, the VSS grid offset by half a pitch in x and
y from the VDD grid, starting 25 um from the die corner. The top grid on M8
and M9 runs straps at 50/9 um pitch, so a VDD strap crosses every VDD bump and
a VSS strap every VSS bump. M8 and M9 feed the top's M5 to M7 straps and the
partitions' M7 straps. The block assumes an ideal supply at each bump.

The IR drop limit of 3% per rail at 1.25 times peak power is shared out as
1.8% for the top and 0.6% for a partition at the measured peak power. A chip
grid that adds drop before the bumps must be counted against the chip's own
budget, not the block's.
