R03: partition over the scan-chain capacity
===========================================

Placement of the partition from commit 8ad91dc.

Releasing B only after the WR reached the device added a release time per
write-store line, and the partition grew to 20,204 flops. Eight chains with
two falling-edge stages each then hold 2,528 flops, and the chain report
failed as it must::

    chain 0 .. 7   2,528 flops   limit 2,500   FAIL

The partition has exactly eight scan ports (the top's ``scan_in[39:0]``
gives each level eight), so the only fix is in the RTL. The write store's
word register duplicated what the accumulator already held: the fetched word
now goes from the macro straight into the accumulator (commit 9709d54), which
also removed the combinational merge that the routed partition missed by
143 ps (R04).

==================  ==========  ==========
partition           before      after
==================  ==========  ==========
flops               20,204      19,324
flops per chain     2,528       2,418
==================  ==========  ==========

A coarser release time (4-cycle steps) saved 128 more flops but answered
SLVERR for a WR that had already reached the device when the link dropped in
the rounding gap; the bench's linkdrop run caught it and it was not kept.
