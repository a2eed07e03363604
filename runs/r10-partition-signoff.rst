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
equiv, lvs, bench, crossings, rtl, parasitics and power, and held structure
and electrical open under their pending rows. It failed::

    fail setup/shift/SS: -0.009925 ns, dn_rsp_valid to u_rsp_merge.out_data[432]; 16 of 40001 endpoints miss
    fail hold/shift/FF: -0.015191 ns, chan[0] to u_ring.u_station.reg_wdata[3]/SI; 25 of 39999 endpoints miss
    fail hold/shift/TT: -0.010707 ns; hold/shift/SS: -0.006466 ns (same end)
    fail synth/test=workload: fails from seed3, ones: Assertion failed in mcp_tb.dut.u_ingress.g_credit_check[0].slot_credit_range
    fail drop/VDD: 4.1926 % (at most 0.6), 29.3 mV at g_pc[0].g_on.u_pc.u_shadow1.u_macro (93.226, 188.688)
    fail drop/VSS: 3.1791 % (at most 0.6), 22.3 mV at g_pc[0].g_on.u_pc.u_shadow0.u_macro (82.858, 188.688)

The drop is worst at the shadow register files along the north edge, far
from the 17 VDD and 16 VSS pin shapes on M7 that feed the partition, and the
SRAM power in it is only what Liberty states, so the figure is an estimate.
The gate-level failure is an assertion of the top's ingress credit counters
that fires from a random start state, which the RTL simulation never shows.
Its coverage stopped on the bench of that time, whose workload run failed
itself at 993 lines per kcycle in the coverage build (R12). The run's
remaining checks had not finished when this record was written.
