R20: bench checks for the surviving mutants
===========================================

The sign-off command's mutant check left 7 of 30 partition mutants and 6 of
30 top mutants alive, plus two survivors of the partition's control draw.
Each survivor was read against the Arcadel-MCP specification and interface.
Where a rule was broken, a check or a stimulus was added to the bench, and the
mutant was applied by hand to a copy of the RTL and run in a bench built from
that copy. A hand-applied mutant changes every instance of its module. Where
the sign-off command's mutant acts on one bit of a generate loop, the copy
changes one chosen bit. The RTL itself is unchanged, and the sign-off command
was not run on the new bench.

======================================  =======  ============================================================
Survivor                                Verdict  Outcome
======================================  =======  ============================================================
check, ``row_hit`` stuck at 1 in        d        ``order`` fails (line 776 of the testbench), 112 to 176
``result_row_hit``, line 540                     cycles against a limit of 64
window, ``entry_row[e] == new_row``     d        ``backpressure`` fails in its drain (line 359), with entry 2
inverted, line 194                               or entry 46 mutated
status copy, reset value of ``want``    b        none, the specification is ambiguous here
inverted, line 58 of the setting sync
memory test, fail bit 2 cleared while   c        none, needs a failing macro
``mbist_en`` is low, line 116
shadow regfile, BIST ``check`` stuck    c        none, needs a memory fault
at 0, line 46
check, ``limit_rtp[7]`` inverted,       b        ``order``, ``latency``, ``workload`` and ``starve`` pass
line 127
check, ``!check_blocked`` stuck at 1    d        ``order`` fails (line 831), on all eight pseudo-channels
in ``go_rd``, line 468
slots, ``!free_hot[i]`` stuck at 1,     d        not done for one slot, caught for slot 0 and for all slots
line 156 (control)
check, ``!stored_open`` stuck at 1 in   b        none
``fail_fixed``, line 605 (control)
check, ``!present`` stuck at 1 in the   b        as in R18
ACT hint, line 348 (top)
window, ``aged[16]`` stuck at 0 in      a        ``starve`` and ``core_reset`` pass
``read_aged``, line 419 (top)
memory test, ``bist_re`` after          a        proved equal to the RTL
``if (macro_last)`` stuck at 0,
line 146 (top)
pick, ``SOURCE_IDLE`` bit 0, line 144   b        as in R18
(top)
park pick, ``pick == j`` stuck at 1,    b        as in R18
line 113 (top)
start-up, ``init_busy``, line 63 (top)  a        as in R18
======================================  =======  ============================================================

Row hits and the other row
--------------------------

With ``row_hit`` forced to 1 in ``result_row_hit``, a request checked
against a bank that is open for another row is marked a row hit. It then
keeps the bank marked as holding hits, so idle precharge never closes the
row, and the request waits until it is the oldest and aged. The
specification (Scheduling) precharges a bank as soon as no request targets
its open row. ``hits_before_conflict`` in the ``order`` run now also bounds
the time from the last row hit's RD to the first RD of the other row by
tRTP + tRP + tRCD + 32 cycles, the last term covering three commands through
the check pipeline and a whole RD phase. The RTL takes 40 cycles on every
pseudo-channel with seeds 1 to 6. On the mutant copy::

   BENCH ERROR order: pc 0 bank 36: RD for row 14182 in cycle 18277, 176 cycles after the last row hit left the row unused
   BENCH ERROR order: pc 1 bank 43: RD for row 11886 in cycle 18662, 112 cycles after the last row hit left the row unused

Reads behind a write to their line
----------------------------------

A read that arrives while an older request to its line is in the window is
marked blocked. With ``!check_blocked`` stuck at 1 in ``go_rd``, a blocked
read that the insert bypass offers to the check issues its RD at once. The
reference model accepts old or new data for a read and a write in flight
together, so no run saw it. The specification (Scheduling) and the
interface (Where requests meet) keep requests to one line in window order,
and the top's order is that of acceptance at the AXI port.
``read_behind_write`` in the ``order`` run sends, on every pseudo-channel, a
write that opens its row and waits for its line behind six writes to other
rows of another bank. Eight reads of the same line follow, taken 24 to 48
cycles after the write and three cycles apart, so that one falls in every
phase of the RD slot. The device model must see the write's WR before any RD
of the line. The six writes go to one bank, so their WRs come a row cycle
apart. With writes to random banks, three pseudo-channels never issued the
blocked read, most likely because the WRs closed the RD slot for tWTR in a
pattern that the field phase fixes. On the mutant copy every pseudo-channel
fails, 114 times in all::

   BENCH ERROR order: pc 2 line 9d45d97: RD in cycle 17215 ahead of the WR of the older write to the line

One bank and one column in every entry
--------------------------------------

With the row compare inverted in ``new_row_match``, a new request is marked
blocked behind an entry of the same bank and column in another row. Nothing
unblocks it, and it never ends. Inverted in every entry, the existing
``backpressure`` run catches it. The sign-off command's mutant
acts on one entry, which the bench reached only at shallow depth.
``same_column_rows`` in the ``backpressure`` run sends 50 reads per
pseudo-channel to one bank and one column, each in its own row. They are
served one row cycle apart, so the window fills up to entry 46 while reads
still arrive. Entry 47 is never compared, because a request arrives only
when a window credit is free. The drain fails with entry 2 and with entry 46
mutated::

   BENCH ERROR backpressure: cycle 8371: 8 requests still open after 2000 cycles without a response

Status copy after a ring reset
------------------------------

The ring side of ``u_status_sync`` asks the core side for a fresh copy of
the MBIST state after its own reset. With ``want`` reset to 0 it does not, and
MBIST_STATUS reads 0 after a ring reset alone until the controller's state
changes again. The RTL was run with a ring reset after a passing MBIST run,
and every station read 0x0003 both at once and 20 ring cycles later. The
specification (Resets, ring reset alone) returns the ring registers to their
reset values, and the interface (Registers) gives MBIST_STATUS a reset value
of 0 and keeps done set "until the next start or reset". Read literally, that
is the mutant's behaviour. Read as a view of the controller, which a ring
reset does not touch, it is the RTL's. No check was added, since either
reading can be argued. The interface should state what MBIST_STATUS reads
after a ring reset alone.

Memory test faults
------------------

The fail flag of macro 2 held at 0 while ``mbist_en`` is low, and the
shadow regfile's compare disabled, both show only when a macro fails its
March test. The bench drives the block from its ports and cannot put a fault
into a macro, so neither can be caught.

Timing limit of RD to PRE
-------------------------

Inverting ``limit_rtp[7]`` at the register output makes the limit 128
cycles off in every other cycle. The same-bank hold already keeps any command
to a bank four cycles behind the last, which is tRTP, so ``ok_rtp`` never
decides whether a PRE is legal. It moves an idle or aged precharge by a
cycle and can lengthen the sleep after a failed check. The mutant copy passes
``order``, ``latency``, ``workload`` (1002 lines per kcycle against 1003) and
``starve``, and the gap after the last row hit stays at 40 cycles. The
specification fixes no cycle for a PRE, so this stays a weakness like the
hints of R18.

Fixed sleep on the aged bank
----------------------------

With ``!stored_open`` stuck at 1 in ``fail_fixed``, a new request whose
first check finds the aged request's bank open for another row sleeps four
cycles. Such a request is a row conflict, which only the aged class can
pick, so the sleep moves at most the cycle at which it is offered again.
That order is free.

Window age of entry 16
----------------------

``read_aged`` takes ``aged`` only from the oldest live entry. At most one
entry finishes per cycle, through the check or the drain, and compaction
removes the lowest finished entry every cycle, so at most one finished entry
is ever left below the live ones. The window is kept contiguous, so the
oldest live entry is entry 0 or 1, and ``oldest[16]`` is 0 in every state
reached from reset. Only a scan load can put it there, and the specification
defines no function from a scanned state. This also answers review B4: no
stimulus can reach the age logic of entries 2 to 47. The copy with
``aged[16]`` forced to 0 passes ``starve`` and ``core_reset``.

MBIST read enable after the last element
----------------------------------------

``macro_end`` holds only in the last element with its last address, so the
next element is 0, the next operation is a write, and ``bist_re`` is loaded
with 0 on either branch. A proof with Yosys of the module against a copy that
also clears ``bist_re`` on the other branch passed at the default parameters,
with all 134 compare points shown equal.

Slot link at release
--------------------

A read whose ID's last slot is released in the cycle the read takes its own
slot must start a new list. With ``!free_hot[i]`` stuck at 1 it links behind
the released slot, is never made head, and never ends. The ``order`` run's
reads sent about when the one before leaves their slot catch it in slot 0
and in every slot at once, but with slot 3, 12 or 40 mutated alone it
passes. A read
must arrive on the exact cycle of the release, with the lower slots held by
other reads. The bench sees neither the release nor the slot, so it would
have to calibrate the offset for each slot index; that was not done and
stays open.

Bench time
----------

Seconds per run, from one ``make bench THREADS=3`` each on the unchanged RTL
at the default seed. Single runs vary by about half a second:

============== ====== ======
Run            Before After
============== ====== ======
workload       3.17   3.26
latency        1.87   1.67
order          3.90   4.18
backpressure   2.19   3.36
errors         1.51   1.69
linkdrop       2.20   2.22
core_reset     3.61   4.01
ring_reset     1.55   1.83
mbist          3.30   3.15
shift          0.33   0.32
settings       2.01   2.34
starve         14.64  13.97
total          40.28  42.00
============== ====== ======

All twelve runs pass after the change. ``order`` and ``backpressure`` also
pass with seeds 1 to 6, and in a build with Verilator itself, which the
sign-off command uses (6.1 s and 3.7 s).

Not tried
---------

The sign-off command's mutant check on the new bench, and the other runs at
other seeds. Mutants at other entries than 2 and 46 of the window compare,
and a single-instance copy of any mutant, were not run. The slot link at
release remains uncaught for a single slot. The two memory-test mutants need
a fault that the bench cannot inject.
