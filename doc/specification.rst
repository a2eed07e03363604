Arcadel-MCP specification
=========================

Arcadel-MCP is the host-side memory channel proxy for one memory chiplet. The
server processor reaches its DRAM through four memory chiplets, and each
die-to-die link has one of these blocks. The chiplet has no scheduler, so this
block owns DRAM scheduling for the chiplet's four channels. It takes 64-byte line
requests from the home agent on a 512-bit AXI4 port, queues them per
pseudo-channel, and sends DRAM commands and write data in 512-bit flits to the
die-to-die adapter. Every command is timed to arrive at the device on a cycle
that meets every DRAM timing rule. Read data returns in flits at a fixed
latency and is returned on AXI in order per ID.

The block is built in ASAP7 for a core clock of 1.175 GHz (0.851 ns) at SS,
0.63 V and 100 C. It holds about 320,000 cells and 37 SRAM macros.

Levels
------

The block has two levels. The top level (``mcp_top``) holds the AXI port, the
shared buffers, the flit interface and the only reset synchronizers. The
channel partition (``mcp_channel``) serves one channel as two pseudo-channels.
It is hardened once and placed four times.

============= ================= ========================== ============== ============================
Level         Design name       Instances                  First estimate Planned size
============= ================= ========================== ============== ============================
top           ``mcp_top``       one                        32,000 cells   63,000 cells, 5 macros
partition     ``mcp_channel``   ``u_chan0`` to ``u_chan3`` 72,000 cells   101,000 cells, 8 macros each
============= ================= ========================== ============== ============================

The planned size follows the first full-size synthesis with
``PCS_PER_CHANNEL`` = 2 (101,069 cells and 19,192 flops per partition, 62,827
cells and 19,441 flops at the top, slow corner). The first estimate was low, and
the planned size is corrected here rather than the design.
The block then holds about 467,000 synthesized cells. Both levels stay below
the 110,000 synthesized cells that the sign-off machine holds in one level,
so the sizing parameter stays at 2.

A partition learns its channel number from the strap port ``chan_id[1:0]``,
which the top ties, because a hardened block is instantiated without
parameter overrides. The sizing parameter ``PCS_PER_CHANNEL`` in ``mcp_pkg``
sets the pseudo-channels per partition. It is 2, and 1 is also accepted, at
a cost of about 40% of the throughput (see Throughput).

The global pseudo-channel index is g = 2 x channel + p, where p is the
pseudo-channel within the partition, so g runs from 0 to 7. Command slot g of
every outbound flit belongs to pseudo-channel g.

Data flow
---------

A request enters at the north AXI pins and is registered. The top checks it,
decodes its line address into pseudo-channel, bank, row and column, and looks
up its AXI ID in the ID tracker. A good request that has credit in its
pseudo-channel goes down the partition chain of its side to the window of
that pseudo-channel. A write line travels with its request and is kept in the
partition's write store.

The scheduler of each pseudo-channel picks one command per cycle from its
window and loads it into its command register. The command travels up the
chain to the top, where the flit packer puts it into the command slot of its
pseudo-channel. Write data leaves in the write-data field of the outbound
flit, ahead of its WR command, into a write buffer on the chiplet.

The device returns a read line in the inbound flit of a cycle that belongs to
the pseudo-channel. The top's unpacker sends the flit down the chain of that
pseudo-channel, where the slot tracker stores the line in the read slot that
was reserved for it. Lines leave the slot tracker in order per AXI ID and
travel up the chain to the response buffer of the chain end, and from there to
the AXI R port. A write response is made in the partition when its WR has
reached the device, and returns to the AXI B port the same way.

Units
-----

Top (``mcp_top``):

AXI port unit
   Input and output registers at the north pins, request checks, address
   decode and interleave.

ID tracker
   For every AXI ID (8 bits) and direction, the count of outstanding lines (up
   to 63) and their destination. The destinations are the eight
   pseudo-channels and the error responder. A request whose ID has lines
   outstanding at another destination steps aside into one of 8 park slots
   for reads or 16 for writes and waits there, while requests of other IDs
   pass. Each destination returns in order per ID, so per-ID order holds
   across destinations. The count drops when the response is taken at the AXI
   port (the last R beat, or B). A request whose ID has 61 lines outstanding in
   its direction (up to 63 when its requests come back to back) waits in a
   park slot while one is free, and otherwise at the head of the top's queue
   for its direction, where the requests behind it wait too.

Error responder
   Answers bad requests, and all requests while the link is down, without
   reaching a channel (see Error handling).

Request-header queue and write-ingress buffer
   One ``fakeram_256x64`` for request headers and four ``fakeram_256x128``
   side by side for write lines, 256 entries each. Both are split into four
   regions of 64 entries, one per channel, so a full channel never blocks
   another. In each region, 56 entries queue requests and 8 hold the headers
   and data of parked writes. A request bypasses them when its region is
   empty and its pseudo-channel has credit. The macros are single-port. A
   queued read keeps its header in the header queue or in the first ingress
   macro, whichever the dispatch of that cycle leaves free, so one enqueue and
   one dispatch can share a cycle unless a write takes both.

Chain ends
   Registers at the west and east sides of the top region that start and end
   the two partition chains. Each has a response buffer of four R lines and
   four B entries behind credits.

Phase counter
   Counts the flit cycle modulo 8 (see Flits).

Flit packer and unpacker
   The packer builds one outbound flit per cycle from the command slots and
   the write-data field and registers it at the south pins. The unpacker
   registers each inbound flit at the south pins and sends it down the chain
   of its pseudo-channel.

Ring station, MBIST controller, clock muxes and reset synchronizers
   The top's ring station, its MBIST controller for 5 macros, the clock muxes
   for scan shift, and one reset synchronizer per reset domain.

Partition (``mcp_channel``), per pseudo-channel:

Request window
   48 entries in flops, with the per-entry compares that the pick needs
   (same line, same bank, row hit).

Bank shadow
   Two ``fakeregfile_64x64``. Regfile 0 holds the open row and state of each
   of the 64 banks, regfile 1 the last ACT, PRE, RD and WR arrival times, 16
   bits each. The scheduler owns the format.

Check-and-issue
   Picks a candidate, reads its bank's shadow, compares times and issues at
   most one command per cycle (see Scheduling).

Refresh timer
   Issues one per-bank refresh every tREFIpb, banks in round-robin order.
   Like the phase counter, the timer is not reset by ``rst_n``. It is cleared
   on every link drop that the partition acts on, from the fall of its link
   state outside a core reset until the state rises (at least 8 cycles, even
   for a one-cycle drop of ``d2d_link_up``), and while the phase counter
   stands still, which also sets it after power-up. The first
   round after the link comes up starts at bank 0 and runs at one refresh
   every tREFIpb / 2 (30 cycles), because the chiplet has refreshed in its own
   order meanwhile. Through a core reset and its start-up the timer keeps its
   place and goes on counting, and the refreshes owed for that time are sent
   once the start-up has ended and its PREA is tRP old. A REFPB issued in the
   8 cycles before a core reset may be lost in the pass and flit registers, so
   it is owed again and its bank may be refreshed twice. The count stops at 32
   owed refreshes (1,920 cycles) until the start-up ends. Every bank therefore
   stays within the device's limit when ``rst_n`` is held low for at most
   1,100 cycles at a time, which leaves room for the longest start-up (about
   770 cycles at a LINK_LATENCY of 255), and each start-up is followed by at
   least 150 cycles of operation before the next core reset.

Write store
   One ``fakeram7_64x256`` holding 32 write lines, two words per line. Lines
   are taken in arrival order and freed when their B is sent, so the line
   index also orders the write responses.

Slot tracker
   One ``fakeram_256x128`` holding 64 read slots of one line. A slot is
   reserved when its read enters the window.

Each partition also has chain pass registers, a ring station and an MBIST
controller for its 8 macros. It takes its resets from the top, already
synchronized, and synchronizes ``mbist_en`` itself.

Every macro sits behind a wrapper that also carries its BIST port. The kit
ships LEF and typical-only Liberty for the macros but no usable simulation
model for ``fakeram7_64x256`` and the regfiles, so the project writes
behavioural models for all four types. Figures that rest on these views are
estimates.

Address map
-----------

The decoded range is 16 GiB: address bits [39:34] must be zero, or the
request is answered DECERR. A line is 64 bytes, and the line address is
``line = addr[33:6]``.

=============== ============================ ==========================================
Field           Bits                         Notes
=============== ============================ ==========================================
column          ``line[7:3]``                32 lines per 2 KiB row
bank            ``line[13:8]``               bank group is ``bank[5:4]``, 16 banks each
row             ``line[27:14]``              14 bits
pseudo-channel  ``line[2:0] ^ line[10:8]``   g, channel is ``g[2:1]``, p is ``g[0]``
=============== ============================ ==========================================

At ``PCS_PER_CHANNEL`` = 1 the decoded range is 8 GiB, so address bits
[39:33] must be zero, and every field moves down by one bit: column
``line[6:2]``, bank ``line[12:7]``, row ``line[26:13]`` and
g = {``line[1:0] ^ line[9:8]``, 0}. Only the even slots are used.

A good read has ARLEN = 0, ARSIZE = 6 and ARBURST 0 to 2. A good write has
AWLEN = 0, AWSIZE = 6, AWBURST 0 to 2 and all 64 strobes set. Every other
request goes to the error responder.

Partition chains
----------------

The partitions sit in a row: ``u_chan0``, ``u_chan1``, the top region,
``u_chan2``, ``u_chan3``. Channels 1 and 2 are near (hop 0), channels 0 and 3
are far (hop 1). Channels 0 and 1 form the left side, channels 2 and 3 the
right side. Within a side, the side-local pseudo-channel index is
s = 2 x hop + p.

Each partition has an upstream side (towards the top, ports ``up_``) and a
downstream side (ports ``dn_``). Traffic for the far partition passes through
the near one on registered buses, one register per partition per direction.
The chains replace a broadcast from each 512-bit port register to four
partitions, so each port register drives one chain end.

============================ =========== ======= ==================================== ========================
Bus                          Direction   Width   Capacity                             Load at 1 line per cycle
============================ =========== ======= ==================================== ========================
request and write line       downstream  550     one per cycle per side               0.5 per side
read flit                    downstream  517     one line per cycle per side          0.25 per side
phase, link state, credits   downstream  8
command slots                upstream    96      one command per pseudo-channel       about 3 in 8 cycles
write-data field             upstream    320     one field per cycle                  see Flits
read response                upstream    523     one line per cycle per side          0.25 per side
write response               upstream    11      one per cycle per side               0.25 per side
window, slot and store       upstream    16      pulses and levels
credits, ready
============================ =========== ======= ==================================== ========================

A partition forwards what its downstream neighbour sends upstream and merges
its own traffic into free positions, forwarded traffic first. Command slots
and credits of other pseudo-channels are forwarded unchanged. The far
partition's downstream inputs are tied inactive by the top and its downstream
outputs are left open.

The response buses cannot stall. A slot tracker releases a line only while
its partition holds an R credit, and a B only while it holds a B credit. Each
partition starts with two of each. The chain end returns a credit on the
downstream bus when the beat leaves its buffer. Two credits per partition
cover the credit loop of about six cycles at the far partition, and the chain
end buffer of four entries holds every beat that the two partitions of a side
can have in flight.

Flits
-----

The adapter link has no back-pressure and a fixed latency. One flit leaves
every cycle, and ``d2d_tx_valid`` marks a flit that carries a command or a
valid write-data field.

========================= =======================================================
Outbound bits             Contents
========================= =======================================================
``[24*k +: 24]``, k = 0-7 command slot of pseudo-channel k
``[511:192]``             write-data field of the pseudo-channel that owns the cycle
========================= =======================================================

A command slot holds [23] valid, [22:20] op, [19:14] bank and [13:0] operand.

==== ======= ===========================================================
Op   Name    Operand
==== ======= ===========================================================
0    ACT     row[13:0]
1    RD      [13:9] column, [8:0] zero
2    WR      [13:9] column, [8:4] chiplet write-buffer index, [3:0] zero
3    PRE     zero, bank in [19:14]
4    PREA    zero, bank zero
5    REFPB   zero, bank in [19:14]
6    WBCLR   zero, clears the pseudo-channel's chiplet write buffer, which
             fills again from entry 0 with a new line
7    none    reserved
==== ======= ===========================================================

The phase of a flit is its cycle count modulo 8, counted from the first flit
after ``d2d_link_up`` rises, which has phase 0. The write-data field of a flit
belongs to the pseudo-channel equal to its phase, which gives each
pseudo-channel 318 data bits every 8 cycles (39.75 bits per cycle) against
the 32 bits per cycle that one write line every 16 cycles needs.

The write-data field holds [319] valid, [318] next-line flag and [317:0]
data. The write lines of one pseudo-channel form one bit stream in
chiplet-buffer order (entry 0, 1, up to 31, then 0 again), line bit 0 first.
A valid field carries the next 318 bits of the stream. Where the current line
ends inside the field, the next-line flag tells whether the bits after its
end start the next line (1) or are padding (0). A field that starts no data
is not valid. Because a field is shorter than a line, at most one line ends
in a field.

The chiplet keeps a 32-line write buffer per pseudo-channel, filled in order.
The WR slot carries the buffer index, so the scheduler may reorder WRs. A line
is launched only into a free chiplet entry. An entry becomes free when the WR
that used it has arrived and tWL + tBURST cycles have passed, so a line may
reuse an entry when its first field leaves at a tx cycle of at least the WR's
tx cycle + tWL + tBURST. A WR is issued only after its whole line has left,
with the last field at ``d2d_tx_flit`` no later than the WR's tx cycle - 1.
Write lines are launched in the order their requests entered the window. The
start-up sequence clears the buffer with WBCLR.

Inbound, the flit at ``d2d_rx_flit`` on cycle c carries one line for the
pseudo-channel equal to the rx phase of c, and ``d2d_rx_valid`` marks a line
that is present. Both are sampled at the ``clk`` edge that ends cycle c. The
rx phase uses the same cycle count as the tx phase. A RD
at tx cycle t returns its line at rx cycle t + RD_RETURN. A RD is issued only
when (t + RD_RETURN) mod 8 = g, so returning data needs no tag: the slot
tracker places it by its expected arrival.

Cycle offsets between a partition and the pins, at hop h:

============================================== =======================
Path                                           Cycles
============================================== =======================
command or field register to ``d2d_tx_flit``   2 + h
``d2d_rx_flit`` to pass register output        2 + h
top chain-start register to pass register      1 + h
============================================== =======================

The top holds one phase counter. It is held at 0 while the registered
``d2d_link_up`` is low and counts otherwise, and ``rst_n`` does not reset it.
The phase leaves the chain start with each word (``up_phase``) and each
partition adds its own offset from ``chan_id``, so a command loaded at cycle t
knows the tx phase of cycle t + 2 + h.

Scheduling
----------

All timing is kept in device-arrival time, which is the tx time plus
LINK_LATENCY. The device timing set is checked per pseudo-channel. Times in the
shadow are 16-bit timestamps compared modulo 2^16. An entry untouched for more
than 2^15 cycles can look recent, which only delays its next command.

The page policy is open page with idle precharge. A bank is precharged as soon
as no request in the window targets its open row, so an uncontended request
starts with an ACT. PRE is sent only to an open bank.

Requests to one line keep their arrival order. Requests to different lines may
be reordered, and the pick prefers, in this order:

#. the bank of a due refresh,
#. the oldest request, once it has been in the window for AGE_LIMIT cycles
   (it is then aged; age counts in steps of 128 cycles, so a request is aged
   129 to 256 cycles after it enters),
#. row hits, oldest first, taking a RD only when its inbound slot fits and a
   WR only when its line has left,
#. ACT and PRE of other requests, oldest first,
#. idle precharge.

A PRE for another request is allowed only when no request targets the open
row. When the oldest request is aged, younger row hits no longer hold its
bank's row open, and while it is not a row hit, younger requests issue no
ACT, RD or WR to its bank. A younger ACT would otherwise take the bank while
the aged request waits out tRP after its own PRE, and cost it a whole row
cycle each time. While a refresh is due on a bank, requests issue no command
to that bank. AGE_LIMIT is 256 cycles, which is long against the 42-cycle row
cycle and short against the 7,680-cycle refresh interval of a bank.

Check-and-issue is a three-stage pipeline. A request at the pass register
output in cycle t can show its ACT at the command register output in cycle
t + 3.

================== ================================================================
Stage              Work
================== ================================================================
pick               choose a candidate (a request on arrival, through the insert
                   bypass, or one in the window) and address its bank's shadow
read               register the shadow data of regfiles 0 and 1
check and issue    derive the command, compare times and load the command register
================== ================================================================

The shadow is written from the command register, one cycle after the issue.
A regfile read and write of one address in one cycle returns the old data, so
the check would not see the shadow writes of the last three commands. Instead
of a bypass, the check holds any command to a bank that received a command in
the previous three cycles. The hold costs nothing at the device, because the
shortest spacing of two commands to one bank in the timing set is 4 cycles
(tRTP). The pick never selects the request or refresh that is in the read or
check stage, because that stage may still issue it. Cross-bank limits (tRRD,
tFAW, tCCD, tWTR, tRTW) are kept in flops, which the check reads directly.

Latency budget
--------------

From the AXI request at the port to its first command at ``d2d_tx_flit``, in
an idle block at the far partition:

==== ============================================ ==========
Edge Register                                     Level
==== ============================================ ==========
0    AXI request register (handshake)             top
1    decode, interleave, ID check                 top
2    chain start                                  top
3    near partition pass register                 partition
4    far partition request register               partition
5    pick, taking the request on arrival          partition
6    shadow read data                             partition
7    check and issue, command register            partition
8    near partition pass register                 partition
9    flit slot register                           top
10   flit output register                         top
==== ============================================ ==========

That is 10 cycles against the limit of 11, and 8 at the near partition. Idle
precharge makes the first command of an uncontended read or write an ACT, so
neither waits for an inbound slot or a write-data turn. The limit is
``bench_issue_latency_cycles`` of at most 11.

Throughput and the device timing set
------------------------------------

The workload offers one line per cycle, half reads and half writes, with
random addresses and data and IDs rotating over all 256 values. Each
pseudo-channel then sees one line every 8 cycles. ``lines_per_kcycle`` is the
count of completed lines (R beats and B responses) per 1,000 cycles over a
window of at least 8,000 cycles after warm-up, and must be at least 995. The
0.5% allows for responses that cross the window's edges.

Device timing set, in core cycles at device arrival, per pseudo-channel:

=========== ====== ==============================================================
Parameter   Cycles Rule
=========== ====== ==============================================================
tRCD        14     ACT to RD or WR, same bank
tRP         14     PRE or PREA to ACT, same bank
tRAS        28     ACT to PRE, same bank
tRC         42     ACT to ACT, same bank
tRRD_S      2      ACT to ACT, different bank group
tRRD_L      4      ACT to ACT, same bank group
tFAW        26     at most 4 ACT in any 26 consecutive cycles
tCCD_S      4      RD to RD or WR to WR, different bank group
tCCD_L      6      RD to RD or WR to WR, same bank group
tRTP        4      RD to PRE, same bank
tWL         2      WR to the start of its data burst
tBURST      4      data burst
tWR         12     end of write burst to PRE, so WR to PRE is at least 18
tWTR        1      end of write burst to RD, any bank, so WR to RD is at least 7
tRTW        6      RD to WR, any bank
tRFCpb      188    REFPB to ACT of that bank
tREFIpb     60     one REFPB per 60 cycles, banks in turn
=========== ====== ==============================================================

REFPB needs its bank precharged for at least tRP. PREA needs tRAS, tWR and
tRTP met for every open bank and closes every bank, with tRP to any ACT. Every
bank is refreshed at least every 64 x 60 x 2 = 7,680 cycles.

The set must give each pseudo-channel about 20% more than it needs. Random
addresses over 64 banks almost always miss the open row, so each line costs an
ACT, a PRE and a RD or WR. At one line every 8 cycles:

* ACT rate: tFAW allows 4 ACT per 26 cycles, one every 6.5 cycles, against one
  every 8 needed. Headroom 8 / 6.5 = 1.23.
* Data bus: a RD followed by a WR takes tRTW = 6 cycles and a WR followed by a
  RD takes tWL + tBURST + tWTR = 7, so an alternating pair of lines takes 13
  cycles against the 16 available. Headroom 16 / 13 = 1.23.
* Command slot: ACT, PRE and RD or WR are 3 commands in 8 cycles, plus one
  REFPB in 60, against one per cycle.
* Write-data field: 39.75 against 32 bits per cycle, headroom 1.24.

The ACT rate and the data bus are the limits, both at 23%. At one
pseudo-channel per partition, each pseudo-channel must carry one line every 4
cycles. tFAW then caps it at 4 / 6.5 = 0.62 of the offered load, which is the
loss of about 40%. The write-data field caps it at the same 0.62, since a
pseudo-channel still owns the field of one phase in 8 (39.75 bits per cycle)
against the 64 bits per cycle that one write line every 8 cycles needs, and
the fields of the phases that no pseudo-channel owns go unused.

Port use at this load: read-slot macro 50% (4 write and 4 read cycles per
line), write store 25%, one read and one write per cycle on each shadow
regfile, and the ingress buffer and header queue only under backlog. By
Little's law, the 48-entry window, 64 read slots, 32 write-store lines and 32
chiplet entries each hold well under half of their size at this load.

Clocks and modes
----------------

==================== ================== ======================================== ============
Clock (SDC name)     Source port        Period                                   Modes
==================== ================== ======================================== ============
``core_clk``         ``clk``            0.851 ns                                 func, mbist
``ring_clk``         ``ring_clk``       10 ns, asynchronous to ``core_clk``      func, mbist
``scan_clk0``-``3``  ``scan_clk[3:0]``  5 ns, phase k at k x 1.25 ns (top)       shift
``scan_clk``         ``clk``            5 ns (partition)                         shift
==================== ================== ======================================== ============

Uncertainty is 26 ps for setup and 8 ps for hold on every clock, with 5% OCV.

The modes are ``func``, ``shift`` and ``mbist``. Shift mode has ``scan_en`` = 1
and ``test_mode`` = 1 by case analysis. ``mbist`` is ``func`` with
``mbist_en`` = 1. While ``mbist_en`` is high no refresh is sent, and with
``d2d_link_up`` high the AXI port takes no request. When ``mbist_en`` falls,
every pseudo-channel runs its start-up sequence.

In the top, a clock mux behind a wrapper drives the ``clk`` port of each
partition: ``core_clk`` when ``test_mode`` is 0, and ``scan_clk[k]`` for
``u_chank`` when it is 1. The top's own registers take ``scan_clk[0]``. Each
level switches its ring-domain registers to its own clock through an internal
mux, so in shift mode a whole level is on one phase. Clock gates (ICG with
test enable on ``scan_en``) gate the windows, shadows and pipelines.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through one synchronizer in the top. The
partitions receive them as synchronous inputs through a pipeline matched to
the chain hops, so that every level leaves reset on the same cycle relative to
the flit phase. Registers otherwise reset synchronously, since no ASAP7 scan
flop has an asynchronous reset.

Core reset alone
   Every core-domain register returns to its reset value, except the phase
   counter, which keeps counting while the link is up, and the refresh timers
   (see Refresh timer). Every outstanding AXI
   transaction is lost, so the home agent must be reset with the block. The
   ring registers keep their values, and the core copies of LINK_LATENCY and
   RD_RETURN are reloaded from them (about 2 ring cycles and 3 core cycles).
   While ``rst_n`` is low and until start-up ends, no AXI ready is asserted,
   ``axi_bvalid`` and ``axi_rvalid`` are low, and ``d2d_tx_valid`` is low. Commands and lines already on the link are
   not recalled. A line that arrives for a read issued before the reset finds
   no read expecting it and is dropped.

Ring reset alone
   The ring stations and ring registers return to their defaults. The
   core-domain copies of LINK_LATENCY and RD_RETURN keep their values, so
   traffic goes on. The copies follow every ring write through a handshake
   synchronizer and are reloaded after every core reset, so software must
   write both registers again after a ring reset and before the next core
   reset. ``ring_out_valid`` is low while ``ring_rst_n`` is low.
   MBIST_STATUS is fetched again from the core-domain controller, which
   keeps its state.

Start-up sequence
-----------------

Every pseudo-channel runs the start-up sequence when a core reset ends and
whenever ``d2d_link_up`` rises:

#. After a core reset, the sequence waits for the core copies of
   LINK_LATENCY and RD_RETURN to be reloaded from the ring registers.
#. The sequence waits out the longest per-bank refresh (tRFCpb) and write
   recovery that may still run on the device, plus
   2 x (LINK_LATENCY + 2 + hop) cycles for commands and lines still on the
   link.
#. All 64 shadow entries are written as precharged.
#. WBCLR clears the chiplet write buffer, and PREA closes every bank.
#. The pseudo-channel raises ``pc_ready``.

The sequence sends WBCLR only when the window is empty, so it also covers the
drain of a link drop (at most 48 entries, one per cycle). No write data leaves
for a pseudo-channel from a link drop until its start-up is done. The top
sends no request to a pseudo-channel that is not ready, and such a request
waits at the AXI port.

Error handling
--------------

The error responder answers, without reaching a channel, a request with an
address outside the decoded range (DECERR), a write with a partial strobe, a
burst other than one 64-byte beat (SLVERR), and every request that arrives
while ``d2d_link_up`` is low (SLVERR). It is a ninth destination in the ID
tracker, so its responses keep per-ID order. It drains W to WLAST, returns
ARLEN + 1 beats with RLAST on the last, and feeds the R and B merge through a
credited input. An AW leaves the top only together with its checked W line.

A missing inbound line (no ``d2d_rx_valid`` in an expected slot) completes
its read with SLVERR and frees the slot.

When ``d2d_link_up`` falls, nothing more is issued. Every read that was issued
and still waits for its line completes with SLVERR at once, because its slot
may fall after the link has returned, on a phase that belongs to another
pseudo-channel. Queued requests are dropped with SLVERR one per cycle per
pseudo-channel in arrival order, and the drain goes on until the window is
empty even if the link returns. A write whose WR has not yet reached the
device is answered SLVERR, since the WR may have been lost with the link.
When ``d2d_link_up`` rises, but no earlier than 8 cycles after it fell, every
pseudo-channel runs its start-up sequence, so even a one-cycle drop reaches
every partition.
The block sends no refresh while the link is down, so the chiplet must keep
its DRAM refreshed during that time. After a link drop, the 7,680-cycle
refresh bound counts from the rise of ``d2d_link_up``.

A write response is released when the WR has reached the device and the link
has stayed up: at least LINK_LATENCY + 2 x (2 + hop) cycles after the WR left
the command register, so that the partition has seen ``d2d_link_up`` high for
the WR's arrival cycle. A read that the home agent sends after B therefore
reaches the device after the write, and a write that has an OKAY response is
never lost with the link.

LINK_LATENCY and RD_RETURN must be written while ``d2d_link_up`` is low. A
write while the link is up makes the timing of commands and the inbound slots
of reads in flight undefined.

Scan and MBIST
--------------

The design has full scan. Each partition has 8 chains (``scan_in[7:0]``,
``scan_out[7:0]``) and the top has 8, none over 2,500 flops. Trial synthesis
gives about 19,100 flops per partition and 19,400 in the top, most of the
top's in the ID tracker, the chain ends and the response buffers, so 8 chains
of about 2,400 flops serve each level. Each of the top-level ports
``scan_in[39:0]`` and ``scan_out[39:0]`` connects to exactly one chain, so no chain crosses between
levels or shift phases. Functional boundary paths between neighbours that
remain in shift mode are timed with their 1.25 ns or 2.5 ns offsets.

The 5 ns budget of the test pins equals the shift period and is read as an
edge-aligned tester: a scan input changes 5 ns after a shift edge, on the next
edge, and scan outputs are strobed the same way. Each chain starts and ends
with a falling-edge stage, which leaves 2.5 ns on each side of the tester's
edge. Timing then uses a two-cycle setup multicycle from ``scan_in*`` and to
``scan_out*`` and no hold multicycle, so the hold check stays on the real
race. The scan shift simulation with an edge-aligned tester model proves the
multicycle.

MBIST runs March C- on every macro at the core clock, one controller per
level, started and read through the ring registers MBIST_CTRL and
MBIST_STATUS with ``mbist_en`` = 1. Macros are tested one at a time, macro 0
first.

Floorplan
---------

The outline is a rectangle of about 4:1 with the partitions in a row.

============= ====================== ============================================
Region        Size (first estimate)  Contents
============= ====================== ============================================
die           780 x 195 um
partition     155 x 180 um each      8 macros, one channel
top region    115 x 195 um, centre   5 macros, port registers, packer, unpacker
channels      10 um, four            chain nets pin to pin, no cells
strips        7 um, north and south  ring, scan, test, reset and clock nets
              over the partitions    and their repeaters
============= ====================== ============================================

The width is 4 x 155 + 115 + 4 x 10 = 775 um, rounded up to 780 um, and the
height is 180 + 2 x 7 = 194 um, rounded up to 195 um. The floorplan scripts
derive the real sizes from the synthesized netlist at the starting
utilization.

Utilization starts at 63% at both levels, counting cells and macros over the
partition core, and the top's cells and macros over the top region. The strips
and channels are routing space and are not counted.

============================ ============ ============
Figure                       Partition    Top region
============================ ============ ============
area                         27,900 um2   22,425 um2
at 63%                       17,577 um2   14,128 um2
macros                       6,858 um2    6,320 um2
left for cells               10,719 um2   7,808 um2
cells (estimate)             72,000       32,000
mean cell area allowed       0.149 um2    0.244 um2
============================ ============ ============

Trial synthesis gives about 99,000 cells per partition instead of 72,000, and
the first placement from it has partitions of 171.3 x 204 um and a die of
886.3 x 218.2 um (4.1:1), with the strips grown to 7.1 um. The macro areas
come from the kit's LEF: 1,404 um2 per ``fakeram_256x128``
(16.72 x 84.0 um), 1,556 um2 per ``fakeram7_64x256`` (33.25 x 46.8 um),
702 um2 per ``fakeram_256x64`` and 234 um2 per ``fakeregfile_64x64``. The top
allows a larger mean cell because most of its cells are flops.

The macros' pins lie on their left edge on M4, so only R0, MY, MX and R180 are
legal, and each macro turns its pin edge towards the logic beside it. In a
partition, one pseudo-channel's macros lie along the north edge and the
other's along the south, and the pass registers sit at mid-width. In the top
region, the four ingress macros and the header queue stand between the AXI
registers (north) and the flit registers (south).

The chain pins of a partition take its east and west edges on M4 and M6. Each
edge carries 1,075 downstream and 966 upstream signals, 2,041 pins on 180 um.
M4 offers 3,750 tracks at 48 nm and M6 2,812 at 64 nm, so the pins use 31% of
the tracks.

``u_chan0`` and ``u_chan1`` are placed R0 with the upstream side east.
``u_chan2`` and ``u_chan3`` are placed MY, so their upstream side faces west.
Partitions are mirrored on track, and their power pins are symmetric about
the vertical centre line.

The top's clock tree is balanced to the partitions' clock-pin latency as their
timing views give it, with the SRAM clock pins on the register tree.
Registers on the two sides of a boundary (top to partition, partition to
partition) are held within 15 ps of each other at FF in the flat timing check.
The channels hold no cells, so each partition's ``up_`` and ``dn_`` inputs
carry a hold margin in its own SDC, and the hold buffers that boundary paths
need are placed inside the block.

Partitions route signals up to M6 and power up to M7. The top routes signals
up to M7, and M8 and M9 carry the top grid.

Power grid and IR drop
----------------------

The only feed points are VDD and VSS bumps, each rail on a 50 um grid over the
block, with the VSS grid offset by half a pitch in x and y. The top grid on M8
and M9 feeds the partitions' M7 straps, which feed the rails.

Static IR drop must stay within 3% per rail at 1.25 times peak power, and
within 3% in shift with random patterns. Peak draw is the throughput workload,
with all eight pseudo-channels streaming mixed reads and writes with random
data. The drops of the two levels add, so the budget is shared out at the
measured (1.0 times) power:

============== =============== ================
Level          At 1.0 x power  At 1.25 x power
============== =============== ================
top            1.8%            2.25%
partition      0.6%            0.75%
sum            2.4%            3.0%
============== =============== ================

The same per-level limits hold in shift, where the budget is looser. SRAM
power for IR is set per macro: 4 mW per active ``fakeram_256x128``, 3 mW per
``fakeram7_64x256``, 2.5 mW per ``fakeram_256x64``, 1.5 mW per
``fakeregfile_64x64``, and 0.2 mW per macro while shifting. These SRAM figures
are estimates.

Protocol models
---------------

Two Murphi models check the protocol. ``make model`` runs them, and ``make
model-replay`` clears, one at a time, each rule that they forced and shows the
failing case that the rule prevents. Each run is cut down to finish in under
five minutes, in the configurations below. The models need the model checker
Rumur (Debian package ``rumur``) and a C compiler.

The message model (``model/messages.m``) steps the whole system one cycle at a
time: the home agent, the ID tracker, two pseudo-channels of one side (one in
the far partition and one in the near), their windows, read slots, write
stores and B order, the response chains with their credits, the error
responder, the link with its phase, and a device that holds the bank state,
the chiplet write buffer and the memory. It checks ownership of read slots
and chiplet entries, the data of every read against the writes whose B the
home agent has seen, per-ID order of R and B, and, as a liveness property,
that from every reachable state every request can still be answered. A
message that a state does not expect is an error.

It leaves out DRAM timing (the pipeline model covers it), the top's buffers
and park slots, the ring and a ring reset. The link takes one cycle each way,
RD_RETURN is 4 (default 3), a line is 3 data units and a field 2. Each
pseudo-channel has one bank, a window of 2, 2 read slots, one write-store line
and one chiplet entry. Lines 0 and 1 share the bank of pseudo-channel 0 in
different rows and line 2 belongs to pseudo-channel 1. The home agent sends
at most 3 requests on 2 IDs, and presents a read and a write at a time.

The pipeline model (``model/pipeline.m``) steps one pseudo-channel's
check-and-issue cycle by cycle, with its window, pick, shadow read, check,
shadow write, bypass or hold, refresh and the age rule, against a device that
checks every timing rule. It uses two banks in two bank groups, two rows, two
columns and a timing set scaled down with its order kept (tRCD 1, tRP 1, tRAS
2, tRC 3, tCCD_L 2, tRTW 2, WR to PRE and WR to RD 3, at most 2 ACT in 3
cycles). Its shadow read has one stage less than the RTL, so the RTL's
three-cycle hold is a two-cycle hold in the model. Cross-bank limits are taken
as exact, and a refresh falls due at most every 6 cycles. Age is counted from
the time a request becomes the oldest. The model checks that every command
meets the timing rules and the open row, that no request issues twice or
ahead of an older request to its line, that the window can always drain, and
how long the oldest request and a due refresh wait. Times in the table are
wall-clock with 4 threads.

==================== ========================================================= =========== ========
Run                  Configuration                                             States      Time
==================== ========================================================= =========== ========
``messages_order``   3 requests, 2 IDs, 3 lines, good and bad requests,        1,440,603   32 s
                     without liveness
``messages_live``    2 requests, with liveness                                 33,991      4 s
``messages_events``  2 requests, one core reset, link drop or lost line,       356,978     45 s
                     random R and B back-pressure
``messages_wbuf``    3 writes, 2 chiplet entries, 2 write-store lines          222,086     34 s
``pipeline_hazards`` window 2, shadow written in the issue cycle, one-deep     1,305,798   150 s
                     bypass
``pipeline_hold``    window 2, one column, shadow written one cycle later,     508,317     60 s
                     two-cycle hold
``pipeline_age``     window 3, reads only, refresh, wait bounds                167,876     13 s
==================== ========================================================= =========== ========

No run finds an error. In ``pipeline_age`` the oldest request leaves within 23
model cycles of becoming the oldest and a due refresh issues within 4. Without
refresh the oldest request leaves within 10.

Decisions that the models forced, each with its replay run:

* Read slots are reserved when the read enters the window. Allocated at
  issue, a younger read of one ID that issues first is released ahead of the
  older one (``replay_slot_at_issue``).
* The write-data field carries a valid and a next-line flag, which the
  chiplet must follow. Without them, padding is taken as data
  (``replay_field_flags``).
* ``rst_n`` does not reset the phase counter, and the core copies of the
  settings are reloaded after a core reset (``replay_phase_reset``,
  ``replay_default_latency``).
* A chiplet entry is free only from the WR's tx cycle + tWL + tBURST
  (``replay_entry_free``).
* B is released only when the WR has reached the device with the link up.
  Released at issue, a link drop loses a write that already has OKAY, and a
  later read returns the old line (``replay_b_at_issue``).
* The age rule lets the oldest write's bank be precharged. Without it, a row
  held open by a later write whose line cannot be launched blocks the older
  write that owns the only free chiplet entry (``replay_buffer_wait``,
  ``replay_no_age``).
* The check sees every command whose shadow write is not yet visible, by a
  one-deep bypass with the shadow written in the issue cycle, or by a hold.
  With the write one cycle later and a one-deep bypass or a one-cycle hold,
  the check misses the command of two cycles before and issues a command
  that the state of a bank opened two cycles earlier forbids (``replay_late_shadow_write``,
  ``replay_no_bypass``, ``replay_hold_short``).
* The pick skips the request and the refresh in the check stage. Otherwise a
  request issues twice, or a bank gets two refreshes
  (``replay_pick_unmasked``).
* While the oldest request is aged and not a row hit, younger column commands
  to its bank wait. Otherwise they push its precharge out without bound
  (``replay_aged_hits``).
* While a refresh is due on a bank, requests issue nothing to it. Otherwise
  requests reopen the bank after each refresh precharge
  (``replay_refresh_bank``).

Found while the models were written, and fixed in the rules without a
replay run:

* At a link drop, every issued read that waits for its line completes with
  SLVERR at once. Its due cycle can fall after the link has returned, on a
  phase of another pseudo-channel.
* A valid inbound line in a slot that no read expects is dropped. After a core
  reset such lines still arrive for reads issued before the reset.

The model also settles a choice that the plan left open. The ID tracker's
count drops when the response is taken at the AXI port, not when the
partition releases it, so a response of one ID cannot overtake another on the
way through the chains.
