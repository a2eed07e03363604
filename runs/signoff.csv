name,figure,value
mcp_channel,bench_issue_latency_cycles,10
mcp_channel,bench_lines_per_kcycle,1003
mcp_channel,cell_area_um2,17516.5
mcp_channel,core_area_um2,35244.1
mcp_channel,die_area_um2,36088.4
mcp_channel,excepted_endpoints,558
mcp_channel,exceptions,33
mcp_channel,hold_slack_ns,0.009509
mcp_channel,max_delays_ns,5.053
mcp_channel,multicycles,2
mcp_channel,period_ns,0.851
mcp_channel,power_mw,78.9224
mcp_channel,setup_slack_ns,0.013983
mcp_channel,synth_cells,102306
mcp_channel,timed_endpoints,126429
mcp_channel,wire_length_um,1.33563e+06
mcp_top,bench_issue_latency_cycles,10
mcp_top,bench_lines_per_kcycle,1003
mcp_top,cell_area_um2,14406.5
mcp_top,core_area_um2,194614
mcp_top,die_area_um2,197078
mcp_top,hold_slack_ns,0.003028
mcp_top,period_ns,0.851
mcp_top,power_mw,373.849
mcp_top,setup_slack_ns,-0.001761
mcp_top,synth_cells,66195
mcp_top,wire_length_um,1.3636e+06
