R04: first detailed route of the partition
==========================================

Partition from commit 8ad91dc, routed through the whole flow with
4 threads: placement, clock tree, global route with repair, detailed route.

=================  ==========  ==========  ===========  =========
stage              WNS         TNS         hold bufs    cells
=================  ==========  ==========  ===========  =========
placed             +44.3 ps    0           0            116,945
clock tree         +4.8 ps     0           not counted  122,109
detailed route     -143.5 ps   -9,119 ps   6,405        124,168
=================  ==========  ==========  ===========  =========

Router violations: 0. Clock skew 39 ps.

Every failing path ran from the write store's word and stream registers into
the pass register of the 320-bit write-data field::

    u_wstore.word ... -> merge -> u_pass_up.wfield_body[*]   -143.5 ps

After routing these nets cross from both pseudo-channels' write stores to the
pass registers at mid-width, and the combinational merge in front of them
left no room for the wire. Reading the extracted parasitics back (instead of
the router's estimate) moved the figure from -232 ps to -140 ps, so the
routed figure is the extracted one.

Fix: the field is registered in the write store and reaches the pass register
through one mux (commit 9709d54, synthesis estimate +372 ps on these paths).
