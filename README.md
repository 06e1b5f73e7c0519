# Chiffchaff-CSC

Chiffchaff-CSC is the inline Reed-Solomon check-symbol cache of a DDR5 channel controller. It caches the
RS(68,64) check bytes of 256 check lines in four ways, looks them up when the scheduler issues a data read,
folds the parity of each write's byte-masked delta into the cached symbols and writes them through to DRAM,
and joins each line that returns on the two forwarded-clock PHY read ports with its check bytes on the way to
the decoder. Fills land in a pool of eight fill buffers shared by both ports, loaded over one fill line. The controller's 576-bit PHY
write-data bus crosses the block in two register stages. The block is one flat level, `chiffchaff`, in ASAP7
at 1.1 GHz, the core clock of DDR5-8800: 52,739 cells at synthesis and 20 SRAM macros. Its status reply also
counts the fill requests and write-throughs sent, so that the controller's software sees what inline ECC costs
a channel in DRAM reads and writes.

![Placed layout](runs/placed.png)

The placed layout of run route-11 (`make picture`): the sixteen symbol banks in facing pairs in the middle, the
four tag macros stacked in the north-east, the read ports' capture regions along the south edge and the pins
around the edges, without the supply grid.

The block is laid out from `rtl/` and the flow (`make signoff`). The whole sign-off run of commit f728723
(`make signoff` on a clean checkout, run signoff-9) ended `SIGNOFF PASS chiffchaff: 29 passed; not applicable:
frozen, antenna, levels, faults, record`, with every goal met and nothing pending, on the same outline and pins
as releases 1.2 and 1.3 (the LEF is unchanged), and the release run on commit dc8b28c ended `SIGNOFF PASS` as
well, so Release 1.3.1 is dc8b28c (see Release). Open items that no sign-off check judges are listed at the end.

## Targets and results

Figures name the commit and the run record in `runs/`. Route-11 is the layout, built from commit 1a06c50 and
again, identical, by signoff-9 from a clean checkout of f728723. The column Release 1.3 gives the figure of
release 1.3 (eco-1 and signoff-8 on 0e2ded4) where it changed.

| Target (specification) | Limit | Measured | Release 1.3 | Commit, run |
|---|---|---|---|---|
| Period of core_clk, rclk_a and rclk_b, func | at most 1000 ps; 909 ps for DDR5-8800 | 909 ps (sign-off `sdc` target) | unchanged | f728723, signoff-9 |
| Setup, func, SS with 5% OCV and 30 ps uncertainty | 0 | +39.1 ps sign-off; +34.9 ps own extraction | +25.4; +19.2 ps | f728723, signoff-9, route-11 |
| Hold, func, FF with 8 ps uncertainty | 0 | +13.4 ps sign-off, +14.2 ps own extraction | +12.3; +12.3 ps | f728723, signoff-9, route-11 |
| Shift mode at 10 ns, SS / FF | 0 | +162.6 / +13.2 ps sign-off; +152.8 / +13.5 ps own extraction | +153.8 / +12.3; +141.8 / +12.3 ps | f728723, signoff-9, route-11 |
| The same layout at 1000 ps (DDR5-8000), func and shift | reported | func +125.9 / +14.2 ps, shift +152.8 / +13.5 ps, SS setup / FF hold (`make timing-8000`) | +110.2 / +12.3, +141.8 / +12.3 ps | 1a06c50, route-11 |
| Port budgets (requests 450 in, write-data 550 in and 400 out, scheduler 500 out, decoder 400 out, read-port window) | the specification's picoseconds | unchanged, so 429, 329, 479, 379 and 479 ps are left inside the block; sdc, constrained and slack pass; `fill_valid` behind its reset gate keeps 111 ps at SS | unchanged | f728723, signoff-9 |
| Crossing and reset bounds | one core period in func, at most 1000 ps in shift | 909 ps in func, 1000 ps in shift | unchanged | f728723, signoff-9 |
| core_clk skew and insertion at SS, macros counted | 80 ps, 350 ps | 41.8 ps, 230.8 ps (`make clock-check`) | 43.6, 236.5 ps | f728723, signoff-9 |
| rclk_a, rclk_b insertion at SS | 150 ps | 118.3 / 116.9 ps | 115.6 / 114.9 ps | f728723, signoff-9 |
| Capture data-minus-clock spread per port | 40 ps at every corner | A 21.0, B 20.1 ps at SS; 9.2, 7.1 ps at FF | 18.7, 22.4; 10.2, 8.7 ps | f728723, signoff-9 |
| Port-register skew (sign-off `clocks`) | 5% of the period, 45.5 ps | 10.1 ps at SS, the miss queue's fill address | 23.1 ps | f728723, signoff-9 |
| Clock slew (sign-off `clocks`) | 60 ps | 35.0 ps at TT, at a fill buffer flop | 50.0 ps | f728723, signoff-9 |
| Static IR drop per rail | 2% | VDD 1.52%, VSS 1.51% of 0.70 V at TT (10.7 and 10.6 mV) | 1.53%, 1.51% | f728723, signoff-9 |
| Power on the workload run | reported, with the cells' and macros' shares | 179.7 mW at TT and 1.1 GHz: macros 153.1 mW, cells 26.6 mW (sign-off `power`) | 180.0 mW, cells 26.9 mW | f728723, signoff-9 |
| Constraints, exceptions | as specified | sdc, exceptions, constrained and clocks pass | unchanged | f728723, signoff-9 |
| DRC, LVS, routing, grid | clean | pass (DRC on 72 of the die's 357 windows a run, three draws; LVS traces metal only, ASAP7 has no deck) | five draws | f728723, signoff-9, release-5 |
| Die and pins | release 1.3's | 33,033 um2, 202.6 x 163.1 um; the LEF equals release 1.3's (sign-off `rebuilt`) | - | f728723, signoff-9 |
| Outline: placed utilization, aspect | 53% +-2, 1.25:1 | placed 53.5%, routed 54.8% (not judged), core 198.5 x 158.8 um | 53.4%, 54.9% | f728723, signoff-9 |
| Signal layers | M1 to M7 | signals M2 to M7, 0 router markers | unchanged | f728723, signoff-9 |
| Pin edges, macro orientation, 20 single-clock chains | as specified | pass (`make check-final`) | unchanged | f728723, signoff-9 |
| Scan shift through every chain at 10 ns | all 20 | 20 of 20 return the pattern, 665 to 1,072 flops each (`make scan-shift`) | 665 to 1,084 | f728723, signoff-9 |
| No control output unknown after reset, four-state | none | none, final and synthesized netlists (`make reset-x`) | unchanged | f728723, signoff-9 |
| SLVT share | at most 25% | 5.4% of 67,275 cells | 4.6% of 67,294 | 1a06c50, route-11 |
| Requests per kcycle (workload, all hits) | at least 1000 | 1000 | unchanged | f728723, signoff-9 |
| One port's hits per kcycle (`+test=one_port`) | at least 1000 | 1000 | unchanged | f728723, signoff-9 |
| Streaming misses per kcycle at 50 cycles, as the subchannels take reads (`+test=stream_miss`) | at least 900 | 915 (822 at 60 cycles, 529 at 100) | unchanged | f728723, signoff-9 |
| The same at 55 cycles, this grade's DRAM latency (`make stream-rate`) | measured | 875, 61.6 GB/s: the 32-entry check queues bind (open item) | unchanged | f4f09d3 |
| The same lookups in bursts of sixteen per port (`+test=stream_burst`) | recorded | 730 at 50 cycles, 678 at 55 | unchanged | f728723, signoff-9 |
| Decoder lines per kcycle (workload) | at least 1000 | 1000 | unchanged | f728723, signoff-9 |
| Worst read latency over the runs, rclk edge to dec_valid | at most 8 core cycles | 7 (6 in the workload) | unchanged | f728723, signoff-9 |
| Handshake outputs at a core reset | 0 from the 3rd core_clk edge after the fall | 0 in twelve resets at random phases (`reset_phases`); release 1.3 fails it | fails | f4f09d3, bench-6 |
| Coverage, lines and branches | 90% | 100%, 100% (1,006 lines, 427 branches) | 100%, 100% | f728723, signoff-9; f4f09d3, bench-6 |
| Mutants caught (bars 26 of 30, 14 of 20) | at the bars | 30 of 30, 20 of 20 | unchanged | f728723, signoff-9; f4f09d3, bench-6 |
| Final netlist equal to the RTL | proof | equiv and rtl pass (261 of 63,177 points rest on random cycles); the equivalence checker proves the routed netlist equal to the RTL (`make equivalence-of`, route-11) | unchanged | f728723, signoff-9; dc8b28c, route-11 |
| Cells at synthesis (`make synth`) | at most 54,000 | 52,739 (sign-off's count 52,719), 67,275 routed with scan, tree and hold cells | 52,722 (52,702), 67,294 | f728723, signoff-9, route-11 |
| Routed cell area, macros aside | reported | 12,269 um2 (sign-off `size`) | 12,282 um2 | f728723, signoff-9 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `chiffchaff.sv` is the top |
| `tb/` | top-level testbench, the read-port bench, and behavioural models of the macros and the clock-gate cell |
| `model/` | Python reference model with its tests, and the two Murphi protocol models |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, design review table |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their settings by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | own checks (placement, clocks, scan chains, views) and their helpers |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run records and the table of runs |
| `tests/cases/` | vectors and inputs written by the project, with their generators |
| `tests/netlist/` | scan-shift and reset-from-X testbenches of the netlists |
| `views/` | the hand-off LEF and Liberty, generated (see its README) |
| `eco/` | release 1.3's functional ECO as it ran at commit 4ae695f: patches of the RTL, model and testbench, the patched copy's design file, the record of its start layout, its make rules, sign-off configuration and hand-off views |

## Tools

The flow needs the machine's synthesis, place-and-route, simulation and equivalence tools (named, with
versions and the step each one runs, in `tools/README.rst`), OpenROAD for pictures, KLayout for the GDS
merge, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Only its
verdict SIGNOFF PASS counts as signed off. `make model` also needs Rumur.

## Commands

    make test         # reference model tests and the read-port bench
    make bench        # sign-off of the sources, the testbench, coverage and mutants
    make stream-rate  # streaming-miss rates at 50, 55 and 60 cycles of read latency, at 1.1 GHz
    make area         # per-unit cells, area, flops, inverters and AND-OR cells (synthesis with the units kept)
    make place        # synthesis, floorplan, grid, scan, placement, timing and congestion reports
    make check-place  # placed design against the floorplan and scan targets
    make equiv        # placed netlist proved equal to the RTL
    make early        # sign-off's early check of the placed design's constraints and taps
    make layout       # clock trees, routing, the two ECO passes, GDS
    make clock-check  # skew, insertion and capture spread of the routed design at both corners
    make timing-8000  # the final layout timed with the func constraints at 1000 ps (DDR5-8000)
    make failing-paths  # every failing end of a stage (PATHS_STAGE, SLACK_MAX) by path class and unit
    make check-final  # routed design against the floorplan, scan and SLVT targets
    make scan-shift   # shift a pattern through the 20 chains of the final netlist
    make reset-x      # four-state reset of the final and synthesized netlists
    make views        # hand-off views; make check-views checks them, make keep-views renews views/
    make figures      # capture figures, clock insertion, scan chains, power and drop for the integration notes
    make picture      # the README's picture of the placed layout
    make ci           # the test command that CI runs: test to early above
    make signoff      # the whole level from a clean checkout: layout, own checks, views and the sign-off
                      # run of signoff/chiffchaff.toml, which writes its figures to runs/signoff.csv
    make model        # protocol models (outside CI)

CI (`.ci/run`) runs `make ci`, which runs two chains side by side: the reference model's tests, the read-port
bench, and sign-off's lock, design, bench, coverage and mutant checks; and synthesis to detailed placement with
its timing and congestion checks, the placement check script, equivalence of the placed netlist, and sign-off's
early check of the placed DEF. The routed steps run in `make signoff`. A clean-checkout trial of `.ci/run` with
an empty HOME passed in 17.8 minutes at commit adcef43 with the machine to itself, and in 18.4 minutes at
272278a while the sign-off run signoff-9 shared it.

Release 1.3's functional ECO (`eco/traffic.mk`, `flow/functional_eco.tcl`, `scripts/eco_cones.py` and the
files in `eco/traffic/`) is no longer part of the build or CI, since the sources now hold its change. It runs at
release 1.3's commit 4ae695f, where `make signoff` builds release 1.2's layout and applies it.

A trial layout in another folder is built with `make layout BUILD=build/NAME` and judged with
`signoff run signoff/chiffchaff.toml -D flow=build/NAME --only ... --out build/signoff/NAME`.

## Open items

- At the DDR5-8800 grade the DRAM's read latency of 50 ns is 55 core cycles, where the paced streaming-miss run
  reaches 875 requests per kcycle (61.6 GB/s), under the 900 that the goal states at 50 cycles (915 there).
  The check queues, which the requirements fix at 32 entries a port, are full in 42 of the 125 cycles in which
  `req_ready` is low (run record rate-2). They are not enlarged.
- The burst form of the streaming-miss run (`+test=stream_burst`, each check line's sixteen lookups offered
  to its port in sixteen cycles, twice the rate at which a subchannel takes reads) is accepted at 730 requests
  per kcycle at 50 cycles of read latency and 678 at 55. A port then holds about 34 lookups on average, and the
  specification's check queues have 32 entries. About 40 entries a port would be needed to reach 941 in that
  form (run record rate-1). No scheduler issues it, so it is recorded without a bound.
- The fill counter of the status reply is checked at every reply, but it is never taken to its clamp at the
  pins: that takes about 900,000 cycles of installs, past the testbench's run time. Its saturation rests on the
  saturating function that the drop counter's test and the write-through counter's test drive to the clamp.
- The testbench part `reset_phases` checks edge 3 after the fall in 8 of its 12 core resets (the others, within
  100 ps of an edge, from edge 4), aims only `fill_valid` at edge 3, and never lets the ports out of reset before
  the core (run record bench-6).
- Under the Verilator version that sign-off runs, a pin value that a testbench task writes right after a clock
  tick is overwritten by the clocked drive of that tick. So the ignored beat of the `port_reset` part never
  reaches the pin in sign-off's runs, and the rule that a beat at the first edge after a port reset is ignored is
  not exercised there; `core_reset`'s clearing of `req_valid` at the fall probably has the same fault (run
  record bench-6). Neither is mended yet.
- The planned size of about 49,000 cells became about 60,000 with the pool (61,954 at synthesis in release
  1.0). Release 1.1 brought it to 52,533 (run record area-2), release 1.2's timing changes to 52,912, release
  1.3's counters to 52,722, and the sources with the core reset gates synthesize to 52,739. The rest over the
  plan is the pool's 4,096 flops and its install read.
- The worst setup path at SS keeps 39.1 ps of the 909-ps period by sign-off (34.9 ps in the flow), from the fill
  unit's line register to its line address (run records route-10 and signoff-9).
- Of the second draw of mutants on release 1.3 (run record bench-5), three stay uncaught: two can never act,
  since a request is never accepted with no credit or entry left, and one (entry 13's clock gate on the inverted
  clock) changes nothing at the pins. The same run found two faults of the testbench's checker outside the
  design file's runs (`+test=queues +seed=3`, `+test=queues,config`), which are not fixed.
- Power and IR drop are estimates: the macros have typical-only Liberty with made-up power, and sign-off adds
  the specification's macro power to it. The drop is computed with the whole length of every M9 pin as a
  source, as a top whose M9 straps continue over the block feeds it, and judged against the TT supply of 0.70 V
  at which the power is computed; the specification states the limit as 12.6 mV at 0.63 V (10.7 mV, 1.69% of
  0.63 V, on this layout).
- The DRC deck runs on 72 of the die's 357 windows a run, and the reports do not name the windows. This layout
  was judged with three draws, all clean (the default seed in signoff-9 and release-5, and seeds 2 and 3); which
  windows they covered, and whether all are ever judged, is not known. ASAP7 has no LVS deck (the trace covers metal and vias to the cells' pins); the macros are black boxes in
  both.
- 261 of the 63,177 compare points of sign-off's equivalence to the RTL rest on random simulation (64 runs of
  20,000 cycles, no difference). The equivalence checker proves the routed netlist equal to the RTL at every
  output and macro input, with the registers free, which covers what those registers do at the block's edge but
  not each register alone.
- The `func` timing models carry clock-to-`scan_out` arcs, because the model writer drops exceptions to
  ports; the top must false-path `scan_out` in `func`.
- Eight RTL modules repeat the same few lines that hold their assertions off until a reset from the pin has
  acted, and the read merge's two 2-port round-robin arbiters (decoder and fill) have the same shape. The
  testbench's per-edge drive copies a request's six fields to the pins in two places, for the queued request and
  for an offer during a core reset. They are left as written.
- Release 1.3's functional ECO script handles DRT-1231 (routing again with the wires of the named pins' nets
  destroyed), but that path never ran, because routing finished at the first attempt (run record eco-1).

## Release

Release 1.3.1 is commit dc8b28c: release 1.3's function with the core reset gates on `req_ready`,
`fill_valid`, `wt_valid` and `dec_valid`, laid out anew from the sources on release 1.3's outline and pins. Its
candidate, commit f728723, passed `make signoff` on a clean checkout (`SIGNOFF PASS chiffchaff: 29 passed`, run
record signoff-9, excerpt `runs/signoff-9-excerpt.txt`). dc8b28c adds the recorded figures, the testbench part
`reset_phases` with its line in the design file (run record bench-6), documents, and the ECO's files moved out
of the build; the layout's inputs are the candidate's. The release run (`signoff run signoff/chiffchaff.toml
--release`) judged dc8b28c in the candidate's checkout and build folder and ended `SIGNOFF PASS chiffchaff: 30
passed; not applicable: frozen, antenna, levels, faults`, with every recorded figure equal and every goal met
(run record release-5, excerpt `runs/release-5-excerpt.txt`).

Since release 1.3, the sources hold the traffic counters that release 1.3 added by a functional ECO, so `rtl/`,
`tb/` and the model carry them, and the block is laid out from them (run record route-11). `req_ready`,
`fill_valid`, `wt_valid` and `dec_valid` are ANDed with the synchronized core reset, so they are 0 from the 3rd
`core_clk` edge after `core_rst_n` falls; in release 1.3 they still showed their flops at that edge, at which the
core is cleared, so a request accepted there was lost (interface, section Core reset alone; review row E1). The
floorplan holds the scan ports of chains 0 to 15 where release 1.3's LEF has them, so the LEF is release 1.3's
(review row E3). The ECO's make rules, patches, sign-off configuration and views stay in `eco/` and run at
4ae695f; `signoff/chiffchaff.toml` signs the block off again (review row E2). The interface and specification
also settle six points that they had left open or stated wrongly, with the block unchanged (the interface,
sections Port reset alone, Core reset alone, Status read and Scheduler and PHY obligations, and the
specification's Misses, fills and ordering and Install and victim choice).

Release 1.3 is commit 4ae695f, the traffic counters as a functional ECO on release 1.2. Its candidate, commit
0e2ded4, passed `make signoff` on a clean checkout with an empty build folder (`SIGNOFF PASS chiffchaff_traffic:
30 passed`, run record signoff-8, excerpt `runs/signoff-8-excerpt.txt`). 4ae695f adds the recorded figures, the
testbench tests of run record bench-5 and documents; the layout's inputs are the candidate's (run record
release-4 lists what changed). The release run (`signoff run signoff/chiffchaff_traffic.toml --release`) judged
4ae695f in the candidate's build folder and ended `SIGNOFF PASS chiffchaff_traffic: 31 passed; not applicable:
antenna, levels, faults`, with every recorded figure equal and every goal met (run record release-4, excerpt
`runs/release-4-excerpt.txt`). At that commit `make signoff` rebuilds release 1.2's layout, holds it to run
route-10 and applies the ECO, whose RTL, model and testbench changes are patches applied to a copy (run records
eco-1 and bench-5, review rows D1 to D8).

Release 1.2 is commit 8371d28, the DDR5-8800 grade at 909 ps. Its candidate, commit cb562a0, passed `make
signoff` on a clean checkout with an empty build folder (`SIGNOFF PASS chiffchaff: 29 passed`, run record
signoff-7, excerpt `runs/signoff-7-excerpt.txt`). Its recorded figures are committed as 8371d28, which adds only
them to cb562a0's build inputs (the commit between adds run records). The release run (`signoff run
signoff/chiffchaff.toml --release`) judged 8371d28 in the same checkout and build folder and ended `SIGNOFF PASS
chiffchaff: 30 passed; not applicable: frozen, antenna, levels, faults`, with every recorded figure equal and
every goal met (run record release-3, excerpt `runs/release-3-excerpt.txt`).

Since release 1.1, the three clocks run at 909 ps in `func`, and the crossing and reset bounds take a variable
of each mode (909 ps in `func`, 1000 ps in `shift`). Every port budget keeps its picoseconds. The RTL takes the
resend grant off the entry table's compares, works out `req_ready` for each request that the pins can carry,
and makes the write-through credit counts ahead (run records speed-1 and speed-2); the read merge has a new
assertion (review row B1). The outline follows the placed area at 909 ps, the write-data entry stands right
under its pins with a second delay cell per bit, the layout was rebuilt as route-10, and its views were the ones
that signoff-7 rebuilt and compared. The testbench is that of release 1.0, unchanged. Its figures are in run
records route-10 and signoff-7.

Release 1.1 is commit 95df6cb, at 1000 ps. Its candidate, commit ea91c91, passed `make signoff` on a clean checkout with an
empty build folder (`SIGNOFF PASS chiffchaff: 29 passed`, run record signoff-6, excerpt
`runs/signoff-6-excerpt.txt`). Its recorded figures are committed as 95df6cb, which adds only them to ea91c91's
build inputs (the commits between change documents and run records). The release run (`signoff run
signoff/chiffchaff.toml --release`) judged 95df6cb in the same checkout and build folder and ended `SIGNOFF PASS
chiffchaff: 30 passed; not applicable: frozen, antenna, levels, faults`, with every recorded figure equal and
every goal met (run record release-2, excerpt `runs/release-2-excerpt.txt`).

Since release 1.0, the fill-buffer pool takes fill lines over one shared line, in turn when both ports fill in
one cycle, and both merges share one read by the decoder grant; registers that are copies, drive pins or feed
logic that wants the complement store it (run records area-1 and area-2, review rows A1 to A5). The outline
follows the new placed area, with every pin span and the tag stack derived from it, the layout was rebuilt as
route-9, and its views were the ones that signoff-6 rebuilt and compared. The testbench is that of release 1.0,
unchanged. Its figures are in run records route-9 and signoff-6.

Release 1.0 is commit d26ffa5, whose release run ended `SIGNOFF PASS chiffchaff: 30 passed` (run records
signoff-5 and release-1, excerpts `runs/signoff-5-excerpt.txt` and `runs/release-1-excerpt.txt`). It stays
buildable from its commit, which holds its own testbench.
