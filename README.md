# Arcadel-MCP

Arcadel-MCP is the host-side memory channel proxy for one memory chiplet. The
chiplet has no scheduler, so this block issues its DRAM commands across the
die-to-die link, timed to arrive at the exact cycle the device needs them. It
takes 64-byte line requests on a 512-bit AXI4 port, interleaves them over
four channels of two pseudo-channels each, and packs commands and write data
into 512-bit flits for the die-to-die adapter; read data returns in flits at
a fixed latency and leaves on AXI in order per ID. It is built in ASAP7 for
1.175 GHz (851 ps) at SS, 0.63 V, 100 C, as a top level `mcp_top` and one
channel partition `mcp_channel` placed four times (`u_chan0` to `u_chan3`),
with 37 SRAM macros.

![placement of mcp_top with its four partitions and its five SRAM macros, R28](doc/layout.png)

The design is **not signed off**. R28 mended two more RTL faults, the
refresh timer's view of a one-cycle link drop and an MBIST run started by a
core reset (commit 2c36718, each with a bench run that fails before the
repair), and laid both levels out again from synthesis (runs/r28). The
partition now routes with a hard clearance band at its memories' pin edges
and a 100 um cap on unbuffered wires, and the top's ECO stage clocks later
the registers that the partition's slower response ports leave short of
setup. On that layout:

- the partition's whole sign-off run (commit 17df33b, 8 cores, 81
  minutes) passed 27 checks, the four timing audits and the mutants (26 of
  30) among them, and failed the record check alone: the exceptions audit
  counts 446 endpoints under exceptions where runs/signoff.csv holds R26's
  558, a count that moved with the new synthesis. A run that renews that
  figure (`--only exceptions --record`) had not ended when the session's
  work landed, so the record row is open;
- the top's run of every check but its four timing audits (commit 4892821,
  4 cores, 121 minutes, with `--record`) passed 22 checks, among them
  electrical, IR drop (1.25% and 1.64% at 374 mW), DRC, LVS, equivalence,
  gate-level simulation (24 of 24), coverage and the bench goal (1003 lines
  per 1,000 cycles). It failed slack by 1.8 ps at one end (the input
  `axi_rready` to the R output's clock gate, at SS in func and mbist) and
  levels, which reads the partition's FAIL; its mutant score stays open at
  25 of 30 with the same five survivors as at R27; its timing audits were
  not run on the routed layout, and it has no whole-run verdict;
- the own checks pass but for the boundary skew (101.8 and 75.6 ps against
  15 ps); flat timing meets setup by +11.8 ps at SS and hold by +4.0 ps at FF.

The picture shows the top at placement (`make picture`). The table gives
every target against what was measured, with the run record (in `runs/`).

## Targets

Layout figures come from run R28. Both levels were synthesized and laid
out at 8 threads: the partition on commit 17df33b (its ECO stage ran again
on commit 4892821 and repeated its report and GDS), the top on commit
4892821. The partition's whole sign-off run (8 cores, commit 17df33b), the
top's run of every check but its four timing audits (4 cores, commit
4892821), both levels' shift-mode power and IR runs, and the own checks
ran on that layout. Bench figures come from `make bench` and the sign-off
command's bench on the head's RTL. Figures of earlier layouts are in
`runs/`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, `bench_lines_per_kcycle` | at least 995 | default stream: 1003 in the partition's R28 sign-off bench, 1001 in `make bench`, whose simulator draws another stream from the same seed; at R26, before the R28 repairs, 996 to 1013 over `+verilator+seed=1` to 40 in the sign-off command's bench build, and 1004.4, 1000.5 and 995.2 on the throughput run's streams 1, 17 and 22 in `make bench` | R28, R26 | met; the workload's refresh count fails with two of those seeds (review B2) |
| throughput at `PCS_PER_CHANNEL` = 1 | about 600 (a loss of about 40%) | 550 on the default stream; 536.5 and 547.9 on the throughput run's streams 1 and 17; a third attempt, not laid out, gives 562; the R28 repairs leave these figures as they were | R26, R27, R28 `make bench-pcs1` | open after three attempts |
| AXI request to first command, `bench_issue_latency_cycles` | at most 11 | 10 | R28 sign-off | met |
| oldest request to its column command | at most 600 cycles of becoming the oldest | `aged_write`: 346 cycles at most from the handshake; `starve` passes at the default seed, and its row-hit check fails with +seed=2 and 7 (641 and 713 cycles from the handshake) | R25, review B5 | met at the default seed, open for two seeds |
| setup and hold, partition, every mode and corner | 0 ps | sign-off: setup +21.8 ps at SS (func and mbist; shift +21.4 ps), +121.7 ps at TT, +173.4 ps at FF; hold +27.9 ps at SS, +17.0 ps at TT, +10.0 ps at FF; flow after ECO +16.1 ps setup, +10.2 ps hold | R28 sign-off | met |
| setup and hold, top, every mode and corner | 0 ps | sign-off: setup -1.8 ps at SS in func and mbist at one end of 47,119, the input `axi_rready` to the R output's clock gate (shift +253.5 ps), +81.3 ps at TT, +118.1 ps at FF; hold +8.3 ps at SS, +3.0 ps at TT, +3.1 ps at FF in func and shift; flow after ECO +0.8 ps setup, +3.1 ps hold | R28 sign-off | open |
| slew and capacitance | Liberty limits | partition met (worst slew 256.6 ps against 320 ps); top met | R28 sign-off | met |
| flat setup and hold across the levels, between registers and macros | 0 ps | func and mbist: setup +11.8 ps at SS, hold +4.4 ps at FF; shift: setup +250.3 ps at SS, hold +4.0 ps at FF | R28 own check | met |
| boundary registers across levels at FF | within 15 ps | 101.8 ps top to partition over 7,733 pairs, 75.6 ps between partitions over 8,538 pairs (func and mbist, derates included); in shift mode no register pair crosses the levels | R28 own check | open |
| SLVT share of cells | at most 32% | partition 10.68%, top 13.59% | R28 own check | met |
| hold buffers | under 7% of cell area | partition 4.49%, top 4.69% | R28 own check | met |
| static IR drop at the workload's power | 1.8% top, 0.6% partition | partition 0.344% on VDD, 0.310% on VSS, at 78.5 mW; top 1.25% on VDD, 1.64% on VSS at 374 mW | R28 sign-off | met |
| static IR drop in shift, random patterns | as above | partition 0.159% and 0.101% at 40.5 mW; top 0.645% and 0.843% at 191.9 mW | R28 shift-mode runs | met |
| IR drop at 1.25 x the drop per rail, both levels summed, both modes | at most 3% | func 1.994% (VDD) and 2.432% (VSS), shift 1.005% and 1.181% | R28 own check | met |
| scan chain length | at most 2,500 flops | partition 2,423, top 2,485 | R28 layout | met |
| scan shift through every chain | all 40 chains | 40 of 40, 4,986 shift cycles, in the four-state simulator and in Verilator, on the R28 netlists | R28 own check | met |
| MBIST on all 37 macros | passes | passes in RTL and in both levels' gate-level bench runs | R28 sign-off | met |
| gate-level simulation of the bench | every run from random starts | partition 24 of 24; top 24 of 24 | R28 sign-off | met |
| coverage of lines and branches | 90% each | partition 99.4% of lines and 98.8% of branches; top 99.6% and 99.2% | R28 sign-off | met |
| mutants caught | 85% of 30, 70% of 20 in control | partition 26 of 30 (86.7%), control 17 of 20; top 25 of 30 (83.3%), control 17 of 20; of its five survivors, the same as at R27, two change no output and one sits where no run reaches | R28 sign-off | met at the partition, open at the top |
| router violations | 0 | 0 at both levels; the sign-off routing check passes at both | R28 | met |
| equivalence, LVS | pass | partition passes; top passes | R28 sign-off | met |
| DRC | pass | partition passes; top passes | R28 sign-off | met |
| timing audits (sdc, exceptions, clocks, constrained) | pass | partition passes in its R28 whole run; at the top, the early run on the placed R28 layout passes sdc, exceptions and constrained, and the audits on the routed layout were not run (they took 4 hours 17 minutes at R23 with all three modes at once) | R28 sign-off and early run, R23 | met at the partition, not judged on the top's routed layout |

The planned size is corrected from the first full-size synthesis (see the
specification, Levels): about 101,000 cells and 19,300 flops per partition
and 63,000 cells at the top, against first estimates of 72,000 and 32,000.
R28's synthesis gives 102,669 cells and 19,363 registers per partition, and
66,204 cells and 19,874 registers at the top. The sizing
parameter `PCS_PER_CHANNEL` stays at 2, since both levels fit the machine's
sign-off limit of about 110,000 synthesized cells per level.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
review table with all design-review findings (`doc/design_review.rst`), the
two protocol models (`make model`), the RTL at full size, the testbench with
its device and reference models (25 runs, every one passing in `make
bench`), constraints for the three modes at both levels, early sign-off of
both levels, both levels' layout from synthesis through placement, clock
tree, routing, ECO and GDS with no router violation, and the scan shift
simulation through all 40 chains on the final netlists. The partition was
SIGNOFF PASS in its R21, R22 and R26 whole runs; on the R28 layout its
whole run passed every check but the record of one figure (above).

The nine faults repaired at R25, each with its bench run:

| fault | bench run |
|---|---|
| commands left after `d2d_link_up` fell, and short drops broke the device protocol | `link_cut`, `link_short`, `link_ready`, `link_late_request` |
| a ring frame in the first ring cycle after `ring_rst_n` rose was cut to three bytes | `ring_release` |
| repeated core resets starved later banks of refresh | `refresh_resets`, `core_reset` |
| a core reset left the partitions' MBIST_STATUS at done and pass | `mbist_reset` |
| MBIST_STATUS right after a start showed the old run, and at the top a word the controller never held | `mbist_restart` |
| at `PCS_PER_CHANNEL` = 1 two lines shared one DRAM location | `line_map` (`make bench-pcs1`) |
| at `PCS_PER_CHANNEL` = 1 the block lost 55 to 64% | `throughput` (`make bench-pcs1`), improved, still open |
| an aged oldest write waited behind a stream of reads | `aged_write`, `throughput` |
| `mbist_en` released the pseudo-channels' reset unsynchronized | `mbist_enable` (its check inside the RTL runs in `make bench` only) |

The two faults repaired at R28, each with its bench run, which fails on
the RTL before the repair and passes after it at both values of
`PCS_PER_CHANNEL`:

| fault | bench run |
|---|---|
| after a one-cycle drop of `d2d_link_up` the refresh timer kept its place, and a REFPB that the drop cut was never sent | `refresh_link_blip` |
| a core reset with `mbist_en` high started an MBIST run that no write asked for | `mbist_core_reset` |

R26 gave the write park of the ID tracker 16 slots, which brought the
workload on random streams to 995 and above (the specification, ID
tracker). The sign-off command takes at most twelve bench runs, so the R25 and R28
runs follow an existing run in one sign-off entry. The throughput run is
left out of those entries and out of `make bench-regress`: at R25 its
stream 22 passed in the sign-off command's bench and gave 982.9 in its
coverage build, so an entry holding it had no repeatable verdict. It passes
in `make bench` since R26 (995.2 on stream 22) but was not tried in the
sign-off command's builds again.

**RTL freeze** was declared at commit 39ca37e. The RTL changes since then
each have their reason, a failing bench run or figure, in their commit.

Open, each with its figure in `signoff/pending` or the review table:

- the top's sign-off slack: -1.8 ps at SS in func and mbist at one end,
  the input `axi_rready` to the R output's clock gate, which the flow's
  ECO stage leaves at +2.0 ps and its routed mend does not take
  (runs/r28);
- a whole sign-off run of the top with its timing audits (R24's was killed
  for lack of memory before the audits were judged; R25 to R28 ran every
  other check). It needs the machine to itself with 9 cores or more for
  about five hours, started at the beginning of a session;
- the 15 ps boundary skew (101.8 and 75.6 ps). It is bounded below by the
  derates: 5% on the roughly 350 ps of clock path that a pair does not
  share is about 35 ps;
- the top's mutant score, 25 of 30: survivors 9 and 19 change no output
  (the mutated netlist alters a value that is already equal), survivor 1
  sits in age logic that no run reaches, and survivors 0 and 12 change only
  which candidate one pseudo-channel's pick takes in a cycle, which no bench
  figure measures (runs/r27); reviews B4 (the age logic of window
  entries 2 to 47, which R20 shows unreachable) and B5 for the row-hit
  check with two seeds;
- the workload's refresh count, which fails with `+verilator+seed=12` and
  26 (147 REFPB against 145 owed) because it counts at the window's edges
  while the partition's timer runs 30 cycles ahead of the bench's schedule
  after the fast first round (review B2); neither seed is among the bench's
  runs;
- throughput at `PCS_PER_CHANNEL` = 1: 550 lines per 1,000 cycles on the
  default stream against about 600, after three attempts (the ingress port
  sharing, the park slots, which were shown not to be the limit, and a
  sleep for the requests of a bank being precharged or refreshed, which
  gives 562 and was not laid out, `runs/r27-closing-bank-sleep.patch`).
  The write-data field caps the half-write load at the same 0.62 as tFAW,
  the writes run at 97.7% of that cap and the ACTs at 94% of tFAW, so
  about 600 needs both limits at about 97% at once;
- a control-draw survivor in the slot tracker that a check catches for
  slot 0 only;
- the bench cannot plant a memory fault, since the sign-off command does
  not let a bench reach inside the design, so MBIST is checked on
  fault-free memories only.

`runs/signoff.csv` is written by the sign-off command's `--record` runs: the
partition's rows come from its R26 whole run and the top's from its R28
run; later runs compare their main figures with them.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: the sign-off command's lock, design, bench and coverage checks at both levels with the bench goals and mutants at the top, `make bench-regress`, synthesis, both levels through routing and ECO, the layout and chain checks, early sign-off of both levels, and slack and router violations of both levels against `signoff/pending` |
| `make bench` | every bench run |
| `make bench-pcs1` | the runs at `PCS_PER_CHANNEL` = 1: the address map, the throughput run (a listed miss) and the workload |
| `make bench-regress` | every bench run at both sizes but the listed throughput misses, as CI runs them |
| `make xcheck` | the four-state run in which no control output may be unknown after reset |
| `make model` | the two protocol models (not in CI) |
| `make route`, `make gds`, `make views` | the layout flow stage by stage; each stage saves its database and DEF under `build/<level>/` |
| `make power-sources` | the top's bump feed points on M9, written to `signoff/mcp_top.power.toml` for the sign-off command's grid and IR checks |
| `make signoff` | every level through the whole sign-off command, then the project's own checks (flat timing, the top's port slack with the shared clock trunk credited, cell shares, IR budget, scan shift) |
| `signoff run signoff/<level>-shift.toml --only power,ir --out build/signoff/<level>-shift` | the shift-mode power and IR drop of a level, which the IR budget check reads |

The project needs the installed sign-off command `signoff`, which is its
sign-off: only SIGNOFF PASS at every level, with the own checks passing,
signs the design off. Synthesis, place and route, simulation and
equivalence run through the tools named in `tools/README.rst`, which also
gives their versions and which tool runs each step. The kit is ASAP7 as the
machine provides it.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the four SRAM types |
| `tb/` | top-level testbench, device and reference models, scan shift bench |
| `doc/` | specification, interface, integration notes, review table, layout picture |
| `model/` | Murphi models of the messages and of the check-and-issue pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts per stage and per level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific make include, synthesis script and hooks |
