Arcadel-MCP design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second review worked the fixed plan through six
further cases, and the protocol models added the cases marked "model". Every
fix below is in the specification. Bench runs are named by their ``+test``
value, and model runs by their ``make model`` or ``make model-replay`` name.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A write to line A posts at the far partition and B returns at about
       cycle 9. The home agent then reads A. The RD to the open row leaves at
       cycle 21 to 28 while the WR waits for its write-data turns until about
       cycle 43, so the read returns the old line.
     - high
     - B only after the WR has issued (now: has reached the device, see M1).
       Requests to one line keep their arrival order in the window.
     - ``order``, message model (``messages_order``)
   * - 2
     - Write A (bank 3, row closed) precedes write B (bank 7, row open). B's
       WR passes the check first, and a chiplet that pairs data and WRs in
       order writes each line at the other's address. A reset or link drop
       inside a line shifts every later line.
     - high
     - 32-line chiplet write buffer per pseudo-channel filled in order, buffer
       index in the WR slot, data only into a free entry, buffer cleared by
       the start-up sequence.
     - device model in the bench with reordered WRs, ``core_reset``,
       ``messages_wbuf``
   * - 3
     - The command register is 3 registers from ``d2d_tx_flit`` in the far
       partition and 2 in the near one, so with one offset PC 0's read lands in
       PC 1's slot. Separate reset synchronizers can release a partition one
       cycle after the top.
     - high
     - One phase counter in the top, carried down the chains with a hop offset
       from ``chan_id``. One reset synchronizer per domain in the top with a
       matched release pipeline. Phase 0 at the first flit after link-up.
     - ``latency`` and ``workload`` at all eight phases, near and far,
       ``linkdrop``
   * - 4
     - Both chain ends hold an R beat in one cycle (1 in 16 at full load) or
       ``axi_rready`` is low. The near partition's held beat is overwritten by
       the next one from the far partition and its ID never completes. B has
       the same fault.
     - high
     - Credited release from the slot trackers, a four-line response buffer
       per side at the chain ends, forwarded traffic first.
     - ``backpressure``, ``messages_events`` (random R and B back-pressure)
   * - 5
     - ``d2d_link_up`` falls, or an expected flit arrives without
       ``d2d_rx_valid``. The slot tracker waits for ever and the ID's reads
       stop.
     - high
     - A missing line completes with SLVERR and frees its slot. Nothing is
       issued while the link is down, queued requests get SLVERR in arrival
       order, and start-up runs at link-up.
     - ``linkdrop``, ``messages_events``
   * - 6
     - A fifth ID-3 write with a partial strobe gets SLVERR while four ID-3
       writes are outstanding, so its B overtakes them. AWLEN = 1 leaves a W
       beat for the next write. ARLEN = 3 needs four beats with RLAST.
     - high
     - The error responder is a ninth destination in the ID tracker, drains W
       to WLAST, returns ARLEN + 1 beats and has a credited input to the R and
       B merge. An AW leaves the top only with its checked W.
     - ``errors``, ``messages_order`` (bad requests on a shared ID)
   * - 7
     - A per-bank refresh to bank 12 arrives just before a core reset. The old
       sequence sends PREA near cycle 66 and an ACT near cycle 84, while the
       bank needs about 188 cycles of refresh.
     - high
     - Start-up waits out tRFCpb and write recovery, writes the shadow as
       precharged, clears the chiplet buffer and sends PREA. No port accepts a
       request until it ends.
     - ``core_reset`` with an access in the first cycle after start-up
   * - 8
     - With a row left open in an idle block, the first command is the RD,
       which waits up to 7 cycles for its slot (10 to 17 far), or the WR, which
       needs two write-data turns (18 to 25).
     - high
     - Idle precharge, so an uncontended request starts with an ACT.
     - ``latency`` (reads and writes, near and far, all phases), limit
       ``bench_issue_latency_cycles`` at most 11
   * - 9
     - Four top chains of at most 2,500 flops hold 10,000, and the top has
       about 11,000 flops before its response buffers.
     - high
     - Eight chains at the top, top-level scan ports [39:0].
     - chain-length script at every scan insertion
   * - 10
     - A hold multicycle on the scan ports moves the check to the wrong edge
       and reports about +5 ns, while a first flop 15 ps from its pin and
       clocked 30 ps late fails by more than 23 ps.
     - medium
     - A falling-edge stage at both ends of every chain and a setup-only
       multicycle on the scan ports.
     - scan shift simulation with an edge-aligned tester on the final
       netlists, ``shift``, shift-mode hold at FF
   * - 11
     - The partition row summed to 850 um, not 830. With the strips counted,
       the top needs 0.46 um2 per cell to reach 63%. Macro pins on the left
       edge allow only R0, MY, MX and R180.
     - medium
     - Die sized from synthesis, strips and channels left out of the top's
       utilization, each macro's pin edge towards the logic beside it.
     - floorplan check in CI (utilization, orientation, pin sides)
   * - 12
     - A hardened block's flops were clocked 85 ps after the top's. At FF a
       100 um top-to-partition hop misses hold by about 78 ps on 2 x 1,088
       bits, about 13,000 buffers or 16% of the top's cell area.
     - medium
     - Top tree balanced to the partitions' view latency, SRAM clock pins on
       the register tree, boundary registers within 15 ps at FF, hold margin
       on ``up_`` and ``dn_`` inputs in the partition's SDC.
     - flat timing script (hold at FF in every mode), hold-buffer share
       script
   * - R1
     - Younger reads of one ID take all 64 read slots while an older read of
       that ID waits for its row, and the pseudo-channel hangs. In the model,
       with slots taken at issue, the younger read's R also overtakes the
       older one.
     - high
     - Read slots reserved at window insert, in arrival order.
     - ``starve``, ``messages_order``, ``replay_slot_at_issue``
   * - R2
     - The outbound flit cannot say whether its write-data field holds data or
       where a line ends, so padding is taken as data.
     - high
     - Field valid flag [319] and next-line flag [318].
     - ``workload``, ``order``, ``messages_wbuf``, ``replay_field_flags``
   * - R3
     - A core reset alone resets the flit phase that the chiplet shares, and
       the next RD lands in another pseudo-channel's slot.
     - high
     - The phase counter is not reset by ``rst_n``.
     - ``core_reset``, ``messages_events``, ``replay_phase_reset``
   * - R4
     - The precharge rule and the in-order chiplet buffer wait for each other:
       a younger row hit holds the row while the older write that owns the
       free entry needs a PRE. Row hits also starve an old request.
     - high
     - Age limit: past AGE_LIMIT the oldest request's PRE and ACT take
       priority and younger hits no longer hold its row. Write lines launch
       in arrival order.
     - ``starve``, ``messages_order``, ``pipeline_age``,
       ``replay_buffer_wait``, ``replay_no_age``
   * - R5
     - After a core reset alone the block runs with the default link latency
       and RD_RETURN while the link keeps the programmed ones.
     - high
     - Core copies reloaded from the ring registers after every core reset.
     - ``settings``, ``ring_reset``, ``replay_default_latency``
   * - R6
     - A chiplet write entry is overwritten before the DRAM has taken its
       data.
     - high
     - An entry is free only from the WR's tx cycle + tWL + tBURST.
     - ``workload``, ``order``, ``messages_order``, ``replay_entry_free``
   * - M1
     - model: B is released at WR issue. ``d2d_link_up`` falls while the WR is
       on the link, the home agent holds OKAY, and a later read returns the
       old line.
     - high
     - B only when the WR has reached the device with the link up, at least
       LINK_LATENCY + 2 x (2 + hop) cycles after issue. Otherwise SLVERR.
     - ``linkdrop``, ``messages_events``, ``replay_b_at_issue``
   * - M2
     - model: a RD issued before a short link drop is still due after
       link-up, and its due cycle falls in another pseudo-channel's slot of
       the restarted phase.
     - high
     - Issued reads complete with SLVERR when the link drops.
     - ``linkdrop``, ``messages_events``
   * - M3
     - model: after a core reset, lines of reads issued before it arrive in
       slots that expect none.
     - medium
     - Such lines are dropped. Start-up outlasts the round trip, so no new
       read shares a slot with an old line.
     - ``core_reset``, ``messages_events``
   * - M4
     - model: the shadow is written one cycle after the issue and the check
       bypasses only the last command. A command two cycles old is missed, and
       the check issues a command that the state of a bank opened two cycles
       before forbids.
     - high
     - Either the shadow is written in the issue cycle with a one-deep bypass,
       or the check holds a bank for the cycles in which its shadow write is
       not yet visible. The scheduler holds for three cycles, which costs
       nothing because the shortest same-bank spacing is 4 cycles.
     - ``pipeline_hazards``, ``pipeline_hold``,
       ``replay_late_shadow_write``, ``replay_no_bypass``,
       ``replay_hold_short``, device model timing checks in every run
   * - M5
     - model: the pick selects the request that the check stage issues in the
       same cycle, and it issues twice. A refresh gets two REFPB.
     - high
     - The pick skips the request and the refresh in the check stage.
     - ``pipeline_hazards``, ``replay_pick_unmasked``, ``workload``
   * - M6
     - model: with the age rule alone, younger hits to the aged request's
       bank keep pushing its precharge out, and the oldest waits without
       bound.
     - high
     - While the oldest request is aged and not a row hit, younger column
       commands to its bank wait.
     - ``pipeline_age``, ``replay_aged_hits``, ``starve``
   * - M7
     - model: the refresh precharges its bank and a request reopens it before
       the REFPB, again and again.
     - high
     - While a refresh is due on a bank, requests issue nothing to it.
     - ``pipeline_age``, ``replay_refresh_bank``, ``starve``
   * - B1
     - bench: a core reset restarts the per-bank refresh round robin at bank 0.
       A bank late in the order that was refreshed just before an earlier
       point of the round then waits almost two rounds. In one arrangement of
       the ``settings`` run bank 62 of pseudo-channel 0 went 7,719 cycles
       without REFPB, against the device's 7,680.
     - medium
     - The first round after a core reset runs at one REFPB every 30 cycles.
       With a reset just before bank 63's turn the longest wait was 6,077
       cycles (6,063 to 6,074 over seeds 1 to 8), against 7,991 with the
       previous timer. A longer reset or a larger LINK_LATENCY uses up the
       remaining margin cycle for cycle.
     - ``core_reset``, whose last reset comes just before bank 63's turn
       (fails on the previous timer), ``workload`` (REFPB count at both
       rates)
   * - B2
     - bench: the workload figure depends on the random stream. Over seeds 1
       to 10 it read 992, 1002, 998, 998, 998, 1003, 986, 991, 1000 and 1002
       lines per kcycle, so three seeds fall below 995. Over 40 seeds it
       reached down to 965 (seed 40). In the dips up to 46 of the 48 window
       entries are in use, the oldest request waits 400 to 500 cycles, and
       IDs come round again before their earlier requests finish.
     - medium
     - A line took about 205 cycles to its response, so 30% of writes were
       still open when their ID came round again 256 requests later, and
       all 8 write park slots were taken in a quarter of the measured cycles.
       The write park now has 16 slots. The sign-off command's bench build
       reads 996 to 1013 over +verilator+seed=1 to 40. Seeds 12 and 26 fail the
       workload's refresh count, 147 REFPB against 145 owed, because the
       count is taken at the window's edges while the partition's timer runs
       30 cycles ahead of the bench's schedule after the fast first round.
       Open for that count.
     - ``workload`` (fails with +verilator+seed=12 and 26 on the refresh
       count)
   * - B3
     - bench: a window entry was aged 257 to 384 cycles after it entered,
       one 128-cycle step past AGE_LIMIT. A refresh of its bank that fell due
       in that gap went first, and the oldest request waited up to 650
       cycles against the interface's 600.
     - high
     - The age counter takes AGE_LIMIT / 128 steps, so an entry is aged 129
       to 256 cycles after it enters. The longest wait in the age rounds of
       the ``starve`` run is then 334 cycles.
     - ``starve`` (fails on the previous counter)
   * - B4
     - bench: the window retires one finished entry a cycle and at most one
       entry finishes a cycle, so the oldest live request was never seen
       beyond entry 1 in any run. The age and oldest logic of entries 2 to 47
       never acts, and mutants planted there survive.
     - low
     - None. The logic is kept, since the window's order does not promise
       the position of the oldest entry. Open.
     - none
   * - B5
     - bench: the age rounds of the ``starve`` run start where the row-hit
       stream ends, which depends on the random stream. With +seed=1 to 4, 6,
       7, 8 and 10 a write of pseudo-channel 5 waited 610 cycles for its WR,
       against the interface's 600 and the 8 cycles of window entry and
       issue. The sign-off command's coverage run of ``starve`` failed the
       same way. The age rule holds back only younger column commands to the
       aged request's bank: after the aged request's PRE, a younger read whose
       sleep ended on the tRP cycle activated its own row first, twice, and a
       refresh that fell due then took the bank for tRFCpb. With +seed=2 and
       7 the row-hit check also fails (641 and 713 cycles), where the write
       waits 124 and 118 cycles for a write-store line before it enters the
       window, so the bench's count from the handshake overstates the wait.
     - high
     - Younger requests now take no ACT on the aged request's bank either,
       while it is not a row hit, with the same fixed sleep as a held column
       command (specification, Scheduling). The longest age-round wait is 304
       cycles over seeds 1 to 10, and all twelve runs pass at the default
       seed. The partition's first layout with this RTL left 52 router
       violations at the write store's pin edge; with the placer kept back
       from the memories' pin edges it routes clean (R17). The row-hit check
       still fails with +seed=2 and 7, where the write waits up to 124 cycles
       in the top for a write-store line before it enters the window, and the
       bench counts from the handshake. Open for those two seeds.
     - ``starve`` (age rounds pass with +seed=1 to 10, the row-hit check
       fails with +seed=2 and 7)
