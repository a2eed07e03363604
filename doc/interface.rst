Arcadel-MCP interface
=====================

This document gives what is seen at the ports of ``mcp_top`` and
``mcp_channel`` and in the ring registers. Encodings of commands, flits and
addresses are in the specification (Flits, Address map). All AXI and flit
ports are synchronous to ``clk`` (``core_clk``) and sampled at its rising edge.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ================================================================
Port               Dir   Width Description
================== ===== ===== ================================================================
``clk``            in    1     core clock, 1.175 GHz
``rst_n``          in    1     core reset, active low, asserted asynchronously
``ring_clk``       in    1     ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``     in    1     ring reset, active low, asserted asynchronously
``test_mode``      in    1     1 selects the scan clocks, changed only with clocks stopped
``scan_en``        in    1     1 shifts the scan chains and holds the macros idle
``mbist_en``       in    1     1 enables memory BIST
``scan_clk[3:0]``  in    4     shift clocks, 200 MHz, phase k at k x 1.25 ns
``scan_in[39:0]``  in    40    chain inputs, see the integration notes for the map
``scan_out[39:0]`` out   40    chain outputs
================== ===== ===== ================================================================

Register ring
~~~~~~~~~~~~~

=================== ===== ===== =============================================
Port                Dir   Width Description
=================== ===== ===== =============================================
``ring_in_data``    in    8     frame byte, with ``ring_in_valid``
``ring_in_valid``   in    1     a byte is present
``ring_out_data``   out   8     frame byte after the last station
``ring_out_valid``  out   1     a byte is present, low in a ring reset
                                from the first ``ring_clk`` edge after ``ring_rst_n`` falls
=================== ===== ===== =============================================

AXI4 slave
~~~~~~~~~~

The block supports single-beat 64-byte transfers. AxLOCK, AxCACHE, AxPROT,
AxQOS and AxREGION are not ports.

================= ===== ===== ==============================================================
Port              Dir   Width Description
================= ===== ===== ==============================================================
``axi_awvalid``   in    1     write address valid
``axi_awready``   out   1     write address accepted
``axi_awid``      in    8     write ID
``axi_awaddr``    in    40    byte address, bits [5:0] ignored
``axi_awlen``     in    8     must be 0, otherwise SLVERR
``axi_awsize``    in    3     must be 6, otherwise SLVERR
``axi_awburst``   in    2     must be 0 to 2, otherwise SLVERR
``axi_wvalid``    in    1     write data valid
``axi_wready``    out   1     write data accepted
``axi_wdata``     in    512   write line
``axi_wstrb``     in    64    must be all ones, otherwise SLVERR
``axi_wlast``     in    1     last beat of the write
``axi_bvalid``    out   1     write response valid
``axi_bready``    in    1     write response taken
``axi_bid``       out   8     ID of the write
``axi_bresp``     out   2     OKAY 0, SLVERR 2, DECERR 3
``axi_arvalid``   in    1     read address valid
``axi_arready``   out   1     read address accepted
``axi_arid``      in    8     read ID
``axi_araddr``    in    40    byte address, bits [5:0] ignored
``axi_arlen``     in    8     must be 0, otherwise SLVERR with ARLEN + 1 beats
``axi_arsize``    in    3     must be 6, otherwise SLVERR
``axi_arburst``   in    2     must be 0 to 2, otherwise SLVERR
``axi_rvalid``    out   1     read data valid
``axi_rready``    in    1     read data taken
``axi_rid``       out   8     ID of the read
``axi_rdata``     out   512   read line, undefined on an error beat
``axi_rresp``     out   2     OKAY 0, SLVERR 2, DECERR 3
``axi_rlast``     out   1     last beat of the read
================= ===== ===== ==============================================================

DECERR is given for an address with bits [39:34] not zero, or bits [39:33]
at ``PCS_PER_CHANNEL`` = 1. Every other fault gives SLVERR. While
``d2d_link_up`` is low, every new request is answered SLVERR, unless its
address gives DECERR. A write with a fault still takes its W beats up to
WLAST. A write is accepted in the cycle of the later of its AW and last W
handshakes.

``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low while ``rst_n``
is low and during the release of the core reset. With ``d2d_link_up`` high,
they stay low until every used pseudo-channel has finished its start-up
sequence. With ``d2d_link_up`` low the ports are open, and every request is
answered by the error responder. ``axi_bvalid`` and ``axi_rvalid`` are low
from the first clock edge after ``rst_n`` falls until start-up ends.

Die-to-die flits
~~~~~~~~~~~~~~~~

=================== ===== ===== ==================================================================
Port                Dir   Width Description
=================== ===== ===== ==================================================================
``d2d_tx_flit``     out   512   outbound flit, one every cycle
``d2d_tx_valid``    out   1     the flit holds a valid command slot or a valid write-data field
``d2d_rx_flit``     in    512   inbound flit, one line for the pseudo-channel of the rx phase
``d2d_rx_valid``    in    1     the inbound line is present
``d2d_link_up``     in    1     the adapter link is up, and its first sampled 1 starts phase 0
=================== ===== ===== ==================================================================

The phase of the flit in the cycle that begins at the first ``clk`` edge
where the top samples ``d2d_link_up`` = 1 is 0, and it counts on modulo 8
through core resets. It restarts at 0 on every rise of ``d2d_link_up``.
``d2d_tx_valid`` is low during a core reset, from the first ``clk`` edge after
``rst_n`` falls, and while the link is down, except for commands that were
already in the flit registers when ``d2d_link_up`` fell.

Partition ports
---------------

``mcp_channel`` has plain packed vectors only. Every ``up_`` input and every
``dn_`` input is registered once in the pass register. The ``dn_`` outputs of
the downstream bus come straight from the pass register, and the ``up_``
outputs of the upstream bus come from registers, except ``up_cmd``, which is
one AND-OR level that merges the own command registers into the forwarded
slots.

Clocks, resets, strap and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ==================================================================
Port               Dir   Width Description
================== ===== ===== ==================================================================
``clk``            in    1     core clock, or ``scan_clk[k]`` of the top in shift mode
``rst_n``          in    1     core reset, synchronous, active low, from the top's release pipeline
``chan_id``        in    2     channel number, tied in the top
``ring_clk``       in    1     ring clock
``ring_rst_n``     in    1     ring reset, synchronous to ``ring_clk``
``ring_in_data``   in    8     ring byte from the previous station
``ring_in_valid``  in    1     ring byte valid
``ring_out_data``  out   8     ring byte to the next station
``ring_out_valid`` out   1     ring byte valid
``test_mode``      in    1     selects the level's own clock for the ring registers
``scan_en``        in    1     shift enable, clock-gate test enable, macros idle
``mbist_en``       in    1     memory BIST enable
``scan_in``        in    8     chain inputs
``scan_out``       out   8     chain outputs
================== ===== ===== ==================================================================

Downstream bus
~~~~~~~~~~~~~~

Inputs on the ``up_`` side, the same signals as outputs on the ``dn_`` side.

==================== ===== ==========================================================================
Signal               Width Meaning
==================== ===== ==========================================================================
``req_valid``        1     a request for a pseudo-channel of this side
``req``              37    {g[2:0], write, id[7:0], bank[5:0], row[13:0], col[4:0]}, MSB first
``wdata``            512   write line, valid with ``req_valid`` and write
``rflit_slot``       1     this word carries the inbound slot of a pseudo-channel of this side
``rflit_valid``      1     ``d2d_rx_valid`` of that flit
``rflit_g``          3     global pseudo-channel of the slot (the rx phase)
``rflit_data``       512   ``d2d_rx_flit`` of that cycle
``phase``            3     tx phase of the cycle in which the word left the top's chain start
``link_up``          1     registered ``d2d_link_up``, held low for at least 8 cycles after a fall
``rcredit``          2     R credit return, bit h for the partition at hop h
``bcredit``          2     B credit return, bit h for the partition at hop h
==================== ===== ==========================================================================

Upstream bus
~~~~~~~~~~~~

Inputs on the ``dn_`` side, outputs on the ``up_`` side.

==================== ===== ==========================================================================
Signal               Width Meaning
==================== ===== ==========================================================================
``cmd``              96    four command slots of 24 bits, slot s at [24*s +: 24]
``wfield``           320   write-data field for the pseudo-channel that owns the tx cycle
``rsp_valid``        1     read response beat
``rsp_id``           8     its AXI ID
``rsp_resp``         2     OKAY 0, SLVERR 2
``rsp_data``         512   its line, undefined with SLVERR
``b_valid``          1     write response
``b_id``             8     its AXI ID
``b_resp``           2     OKAY 0, SLVERR 2
``req_credit``       4     pulse: one window entry freed, bit s per side-local pseudo-channel
``rd_credit``        4     pulse: one read slot freed
``wr_credit``        4     pulse: one write-store line freed
``pc_ready``         4     level: the pseudo-channel is out of reset, the link is up and start-up is done
==================== ===== ==========================================================================

The far partition's ``dn_`` inputs are tied to 0 by the top, and its ``dn_``
outputs are left open.

Timing at the partition boundary, at hop h:

============================================================ ===============
Relation                                                      Cycles
============================================================ ===============
``up_`` input word to the ``dn_`` output of the same word     1
command register to ``d2d_tx_flit``                           2 + h
``d2d_rx_flit`` to pass register output                       2 + h
``up_phase`` at the pass register output in cycle t           tx phase of t - 1 - h
request at the pass register output to its ACT at ``cmd``     3, idle pseudo-channel
============================================================ ===============

The top sends two writes to one pseudo-channel at least two cycles apart on a
side's request bus, because the write store takes two cycles per line. Reads
may follow every cycle. The top sends nothing to a pseudo-channel whose
``pc_ready`` is low.

Credits
~~~~~~~

The top holds, per pseudo-channel, 48 window credits, 64 read-slot credits and
32 write-store credits. A read takes a window and a read-slot credit, and a
write a window and a write-store credit. Each partition holds 2 R credits and
2 B credits towards its side's chain end after reset. A partition puts an R
beat or a B on the upstream bus only while it holds a credit, and only in a
cycle in which it does not forward one from downstream.

Register ring
-------------

The ring is byte-serial. ``ring_in_valid`` is high with each byte. A frame is
four consecutive valid bytes, and frames are separated by at least one idle
cycle. The ring visits the top (station 0), then ``u_chan0`` to ``u_chan3``
(stations 1 to 4), and returns to ``ring_out_*``. Each station delays the
bytes by one ``ring_clk`` cycle, so a frame leaves ``ring_out`` five cycles
after it entered. A frame whose first byte comes in the second ring cycle
after ``ring_rst_n`` rises or later is handled, and one that begins earlier is
dropped whole.

====== =========================================================================
Byte   Contents
====== =========================================================================
B0     {op[1:0], 000, station[2:0]}, op 01 write, 10 read request, 11 read response
B1     register address
B2     data [15:8]
B3     data [7:0]
====== =========================================================================

A station that is addressed by a read replaces B2 and B3 with the register
value and sets op to 11. A station that is addressed by a write updates the
register when B3 arrives and forwards the frame unchanged. Other frames pass
unchanged. A frame to station 5 to 7 returns unchanged.

Registers
~~~~~~~~~

All registers are 16 bits.

======= ======== ================ ====== ========================== ======================================================
Station Address  Name             Access Reset                      Meaning
======= ======== ================ ====== ========================== ======================================================
all     0x00     STATION_ID       RO     top 0x4D00, channel        identifies the station
                                         0x4D10 + k
channel 0x01     LINK_LATENCY     RW     24                         cycles from ``d2d_tx_flit`` to device arrival,
                                                                    0 to 255
channel 0x02     RD_RETURN        RW     56                         cycles from a RD at ``d2d_tx_flit`` to its line at
                                                                    ``d2d_rx_flit``, 16 to 255
all     0x03     MBIST_CTRL       RW     0                          bit 0 start: a run starts on 0 to 1 while
                                                                    ``mbist_en`` = 1, bits [15:1] reserved, read
                                                                    value undefined
all     0x04     MBIST_STATUS     RO     0                          bit 0 done, bit 1 pass, [15:8] fail flag per macro
                                                                    (top 5, channel 8)
======= ======== ================ ====== ========================== ======================================================

Other addresses read as 0 and ignore writes. LINK_LATENCY and RD_RETURN must
be written while ``d2d_link_up`` is low. Their core-domain copies follow each
write through a handshake synchronizer, hold a written value 4 ring cycles
after its frame leaves ``ring_out``, and are reloaded after every core
reset. A ring reset alone returns the ring registers to their reset values
and leaves the core copies as they were, so both registers must be written
again before the next core reset.

An MBIST run takes 8,964 core cycles in a partition (4,484 at
``PCS_PER_CHANNEL`` = 1) and 12,804 in the top.
MBIST_STATUS done stays set until the next start or core reset. When the start
frame begins 20 or more ring cycles after a ring reset ends, a read frame shows
the new run if its first byte comes four or more ring cycles after the start
frame's last byte, which with one idle cycle between frames is the second frame
behind the start. The register
shows the core-domain MBIST controller, which a ring reset alone does not
touch, so within 20 ring cycles after a ring reset ends it reads the
controller's state again. Clearing ``mbist_en`` aborts a run. Fail bit 8 + i names macro i:

========= ==================================================================
Level     Macro i
========= ==================================================================
partition 4p + 0 shadow regfile 0, 4p + 1 shadow regfile 1, 4p + 2 read
          slots, 4p + 3 write store, for pseudo-channel p
top       0 request-header queue, 1 to 4 write-ingress buffer words 0 to 3
========= ==================================================================

Where requests meet
-------------------

The table gives the outcome wherever two requests or transfers can meet on
one address or resource. Where the order is free, the block may take either,
and verification must accept both.

================================= ================================================================================
Case                              Outcome
================================= ================================================================================
read and write to one line,       The read returns the line as written by the write, or a later one. The
read sent after the write's B     write's B is released only after its WR has reached the device.
read and write to one line,       Order free. The read returns the whole old line or the whole new line, never
both outstanding                  a mix.
two writes to one line,           Order free, unless they share an AXI ID, which keeps them in order. The
both outstanding                  line ends as one of the two whole writes.
requests to one line at one       They keep the order in which they entered the window. The top keeps the order
pseudo-channel                    of acceptance at the AXI port among the reads and among the writes, except that
                                  a request that parks in the ID tracker may be passed by requests of other IDs.
                                  A read and a write may enter the window in either order.
AR and AW in one cycle            Order free, because reads and writes are tracked apart.
requests to one bank, other       Served in the order the scheduler picks (row hits first). A request issues its
lines                             column command within 600 cycles of becoming the oldest request in its window
                                  (AGE_LIMIT of 256, one refresh of its bank and one row cycle).
refresh and requests to one bank  The refresh goes first. While it is due, the bank takes no ACT, RD or WR for
                                  requests.
one AXI ID, two destinations      A request whose ID has lines outstanding at another destination (pseudo-channel
(pseudo-channels or the error     or error responder) waits in a park slot until they are answered, while other
responder)                        IDs pass. An outstanding line counts until its response is taken at the port.
                                  R and B keep request order per ID.
one AXI ID, one destination       Responses in request order. Reads of one ID in one pseudo-channel are released
                                  in the order they entered the window, whatever order their RDs took.
R or B from two sides and the     Order free between IDs. Per-ID order holds through the ID tracker.
error responder in one cycle
one command slot                  Slot g carries only pseudo-channel g, so slots never contend.
one write-data field              The field belongs to the pseudo-channel of the tx phase. Others wait for
                                  their own phase.
one inbound slot                  A RD is issued only at a tx cycle t with (t + RD_RETURN) mod 8 = g, and one RD
                                  at most per cycle, so two lines never meet in one slot. A valid line in a slot
                                  that no read expects is dropped.
one response credit               A partition sends a beat only with a credit. Forwarded beats go first and the
                                  own beat waits. The credit returns when the beat leaves the chain-end buffer.
one chiplet write-buffer entry    Entries fill in order. An entry is reused only from tx cycle WR + tWL + tBURST
                                  of the WR that used it. A WR is issued only after its whole line has left.
one read slot                     Reserved when the read enters the window, in arrival order, and freed when
                                  its R beat leaves the partition.
one window entry or write-store   The top sends a request only with a credit. A credit returns when the entry
line                              or line is freed.
ring frames to one register       In ring order. A read that follows a write to the same register returns the
                                  written value.
MBIST start while a run is busy   Ignored. A new run needs MBIST_CTRL bit 0 to rise again after done.
================================= ================================================================================

Special cases
-------------

A missing inbound line (no ``d2d_rx_valid`` in an expected slot) gives its
read SLVERR. When ``d2d_link_up`` falls, reads already issued are answered
SLVERR, queued requests are answered SLVERR in arrival order, and writes whose
WR has not reached the device are answered SLVERR. After a core reset, lines
of reads issued before the reset may still arrive on ``d2d_rx_flit`` and are
dropped.
