R10: first whole sign-off run of the partition
==============================================

``signoff run`` on the partition of R08 (5_eco, RTL of commit 9709d54), with its DEF and GDS added
to a copy of the configuration, 4 cores, started 04:37 UTC.

Passed: lock, placement, size, grid, design, crossings, equiv, lvs, macros,
rtl, parasitics, corners, routing (6 of 6), drc (3 of 3).

Failed on the layout::

    fail setup/func/SS: -0.009427 ns (at least 0), dn_rsp_valid to u_rsp_merge.out_data[432]$_DFF_P_/D; 13 of 40013 endpoints miss
    fail hold/shift/FF: -0.015191 ns (at least 0), chan[0]$_DFF_P_/QN to u_ring.u_station.reg_wdata[3]$_SDFFE_PP0P_/SI; 25 of 39999 endpoints miss
    fail port_buffers: 363 ports meet logic with no buffer or pad between: dn_cmd[0], dn_cmd[10], ...

The flow read -2.9 ps on the same worst end where sign-off reads -9.4 ps, so
the ECO needs about 10 ps of margin. Shift-mode hold is not seen by the flow,
whose SDC holds ``test_mode`` at 0; a shift-mode hold pass belongs in the ECO.

Failed outside the layout: bench, coverage, mutants, gatesim, power and ir
stopped because the bench did not build at this level (the configuration
lacked the top's header-queue macro, fixed in commit e1f8765), and structure
found 56 unread inputs (``dn_cmd[48..95]``, the far partition's own slots,
which arrive in slots 0 and 1). This first run ended before it wrote its
report, so the lines above were read from its per-check logs.

A second whole run on the same layout, with commit 258bc43's configuration
(3 cores, started 05:43 UTC), passed lock, placement, size, grid, design,
equiv, lvs, bench, crossings and rtl, and held structure open under its
pending row. Its coverage stopped on the bench of that time, whose workload
run failed itself at 993 lines per kcycle in the coverage build (R12). Its
timing, power, IR and gate-level checks had not finished when this record
was written, so the partition still has no power or IR figure.
