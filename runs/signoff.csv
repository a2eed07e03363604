name,figure,value
mcp_channel,bench_issue_latency_cycles,10
mcp_channel,bench_lines_per_kcycle,996
mcp_channel,cell_area_um2,17514.3
mcp_channel,core_area_um2,35157
mcp_channel,die_area_um2,36000.3
mcp_channel,excepted_endpoints,566
mcp_channel,exceptions,33
mcp_channel,hold_slack_ns,0.009915
mcp_channel,max_delays_ns,5.053
mcp_channel,multicycles,2
mcp_channel,period_ns,0.851
mcp_channel,power_mw,78.6059
mcp_channel,setup_slack_ns,0.018604
mcp_channel,synth_cells,101969
mcp_channel,timed_endpoints,118354
mcp_channel,wire_length_um,1.30767e+06
mcp_top,bench_issue_latency_cycles,10
mcp_top,bench_lines_per_kcycle,996
mcp_top,cell_area_um2,13909.9
mcp_top,core_area_um2,193587
mcp_top,die_area_um2,196042
mcp_top,hold_slack_ns,0.001703
mcp_top,period_ns,0.851
mcp_top,power_mw,373.529
mcp_top,setup_slack_ns,0.005194
mcp_top,synth_cells,63374
mcp_top,wire_length_um,1.34182e+06
