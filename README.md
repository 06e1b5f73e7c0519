# Chiffchaff-CSC

Chiffchaff-CSC is the inline Reed-Solomon check-symbol cache of a DDR5 channel controller. It caches the
RS(68,64) check bytes of 256 check lines in four ways, looks them up when the scheduler issues a data read,
folds the parity of each write's byte-masked delta into the cached symbols and writes them through to DRAM,
and joins each line that returns on the two forwarded-clock PHY read ports with its check bytes on the way to
the decoder. Fills land in a pool of eight fill buffers shared by both ports, loaded over one fill line. The controller's 576-bit PHY
write-data bus crosses the block in two register stages. The block is one flat level, `chiffchaff`, in ASAP7
at 1.1 GHz, the core clock of DDR5-8800: 52,722 cells at synthesis and 20 SRAM macros. Release 1.3 adds the
fill requests and write-throughs sent to the status reply, so that the controller's software sees what inline
ECC costs a channel in DRAM reads and writes.

![ECO layout](runs/eco_traffic.png)

Release 1.3's routed layout (`make traffic-picture`, `flow/eco_picture.tcl`) without wires and fill: the
sixteen symbol banks in facing pairs, the four tag macros stacked in the north-east, and the 336 cells that the
ECO added ringed in white. The counters stand between bank columns two and three, and the decoder register's
new input gates along the south edge beside it.

Release 1.3 went in as a functional ECO on release 1.2's routed layout (run record eco-1). `make signoff` rebuilds
release 1.2's layout from `rtl/` and the flow, holds it to run route-10, and applies the ECO, whose RTL, model
and testbench changes are patches in `eco/traffic` (specification, section Release 1.3: traffic counters).
The pins, the outline, every placed cell and the clock tree of release 1.2 stay, 336 cells are added and 64
removed. The whole sign-off run of its candidate, commit 0e2ded4 (`make signoff` on a clean checkout, run
signoff-8), ended `SIGNOFF PASS chiffchaff_traffic: 30 passed; not applicable: antenna, levels, faults, record`,
with every goal met and nothing pending, and the release run on commit 4ae695f ended `SIGNOFF PASS` as well, so
Release 1.3 is 4ae695f (see Release). Open items that no sign-off check judges are listed at the end.

## Targets and results

Figures name the commit and the run record in `runs/`. Eco-1 is the ECO's layout, built from commit d95a7d1 and
again, identical, by signoff-8, the whole sign-off run of the release 1.3 candidate 0e2ded4 from a clean checkout.
The column Release 1.2 gives the figure of release 1.2 (route-10 and signoff-7 on cb562a0) where it changed.

| Target (specification) | Limit | Measured, release 1.3 | Release 1.2 | Commit, run |
|---|---|---|---|---|
| Period of core_clk, rclk_a and rclk_b, func | at most 1000 ps; 909 ps for DDR5-8800 | 909 ps (sign-off `sdc` target) | unchanged | 0e2ded4, signoff-8 |
| Setup, func, SS with 5% OCV and 30 ps uncertainty | 0 | +25.4 ps sign-off, release 1.2's path; +19.2 ps own extraction | unchanged | 0e2ded4, signoff-8, eco-1 |
| Hold, func, FF with 8 ps uncertainty | 0 | +12.3 ps sign-off and own extraction, a new scan link | +12.8; +13.0 ps | 0e2ded4, signoff-8, eco-1 |
| Shift mode at 10 ns, SS / FF | 0 | +153.8 / +12.3 ps sign-off; +141.8 / +12.3 ps own extraction | +154.2 / +12.8; +143.0 / +13.0 ps | 0e2ded4, signoff-8, eco-1 |
| The same layout at 1000 ps (DDR5-8000), func and shift | reported | func +110.2 / +12.3 ps, shift +141.8 / +12.3 ps, SS setup / FF hold (`make timing-8000`) | +110.2 / +13.0, +143.0 / +13.0 ps | 0e2ded4, signoff-8 |
| Port budgets (requests 450 in, write-data 550 in and 400 out, scheduler 500 out, decoder 400 out, read-port window) | the specification's picoseconds | unchanged, so 429, 329, 479, 379 and 479 ps are left inside the block; sdc, constrained and slack pass | unchanged | 0e2ded4, signoff-8 |
| Crossing and reset bounds | one core period in func, at most 1000 ps in shift | 909 ps in func, 1000 ps in shift | unchanged | 0e2ded4, signoff-8 |
| core_clk skew and insertion at SS, macros counted | 80 ps, 350 ps | 43.6 ps, 236.5 ps (`make clock-check`) | 41.5, 234.1 ps | 0e2ded4, signoff-8 |
| rclk_a, rclk_b insertion at SS | 150 ps | 115.6 / 114.9 ps | 115.6 / 114.8 ps | 0e2ded4, signoff-8 |
| Capture data-minus-clock spread per port | 40 ps at every corner | A 18.7, B 22.4 ps at SS; 10.2, 8.7 ps at FF | 18.7, 22.4; 10.3, 8.7 ps | 0e2ded4, signoff-8 |
| Port-register skew (sign-off `clocks`) | 5% of the period, 45.5 ps | 23.1 ps at SS, the miss queue's fill address at the north-east pins | 23.5 ps | 0e2ded4, signoff-8 |
| Clock slew (sign-off `clocks`) | 60 ps | 50.0 ps at TT, at a counter flop hung on a leaf 31 um away (signoff-8) | 34.3 ps | 0e2ded4, signoff-8 |
| Static IR drop per rail | 2% | VDD 1.53%, VSS 1.51% of 0.70 V at TT (10.7 and 10.6 mV) | unchanged | 0e2ded4, signoff-8 |
| Power on the workload run | reported, with the cells' and macros' shares | 180.0 mW at TT and 1.1 GHz: macros 153.1 mW, cells 26.9 mW (sign-off `power`) | 179.8 mW, cells 26.7 mW | 0e2ded4, signoff-8 |
| Constraints, exceptions | as specified | sdc, exceptions, constrained and clocks pass | unchanged | 0e2ded4, signoff-8 |
| DRC, LVS, routing, grid | clean | pass (DRC on 72 of the die's 357 windows a run, five draws; LVS traces metal only, ASAP7 has no deck) | one draw | 0e2ded4, signoff-8 |
| ECO against release 1.2's layout (sign-off `frozen`: pins, pin order, outline, placement, clock tree) | only the change's cells | pass: cells_added 336, cells_removed 64 (and 1,338 fill cells), cells_resized 0, cells_moved 0, nets_rerouted 779 (476 whose pins changed) | - | 0e2ded4, signoff-8, eco-1 |
| Die and pins | release 1.2's | 33,033 um2, 202.6 x 163.1 um; the LEF equals release 1.2's | unchanged | 0e2ded4, signoff-8 |
| Outline: placed utilization, aspect | 53% +-2, 1.25:1 | release 1.2's placement, 53.4%; routed 54.9% (not judged), core 198.5 x 158.8 um | routed 54.8% | 0e2ded4, eco-1 |
| Signal layers | M1 to M7 | signals M2 to M7, 0 router markers | unchanged | 0e2ded4, eco-1 |
| Pin edges, macro orientation, 20 single-clock chains | as specified | pass (`make check-final` on the ECO) | unchanged | 0e2ded4, signoff-8 |
| Scan shift through every chain at 10 ns | all 20 | 20 of 20 return the pattern, 665 to 1,084 flops each (`make scan-shift` on the ECO's netlist and chains) | 665 to 1,070 | 0e2ded4, signoff-8 |
| No control output unknown after reset, four-state | none | none, final and synthesized netlists of the patched copy (`make reset-x`) | unchanged | 0e2ded4, signoff-8 |
| SLVT share | at most 25% | 4.6% of 67,294 cells | 4.5% of 67,022 | 0e2ded4, eco-1 |
| Requests per kcycle (workload, all hits) | at least 1000 | 1000 | unchanged | 0e2ded4, signoff-8 |
| One port's hits per kcycle (`+test=one_port`) | at least 1000 | 1000 | unchanged | 0e2ded4, signoff-8 |
| Streaming misses per kcycle at 50 cycles, as the subchannels take reads (`+test=stream_miss`) | at least 900 | 915 (822 at 60 cycles, 529 at 100) | unchanged | 0e2ded4, signoff-8 |
| The same at 55 cycles, this grade's DRAM latency (`make traffic-stream-rate`) | measured | 875, 61.6 GB/s: the 32-entry check queues bind (open item) | unchanged | 122e17b |
| The same lookups in bursts of sixteen per port (`+test=stream_burst`) | recorded | 730 at 50 cycles, 678 at 55 | unchanged | 0e2ded4, signoff-8 |
| Decoder lines per kcycle (workload) | at least 1000 | 1000 | unchanged | 0e2ded4, signoff-8 |
| Worst read latency over the runs, rclk edge to dec_valid | at most 8 core cycles | 7 (6 in the workload) | unchanged | 0e2ded4, signoff-8 |
| Coverage, lines and branches | 90% | 100%, 100% | unchanged | 0e2ded4, signoff-8 |
| Mutants caught (bars 26 of 30, 14 of 20) | at the bars | 30 of 30, 20 of 20; a second draw (`--seed 2`) 28 of 30, 19 of 20 with the tests that its survivors asked for | one draw | 0e2ded4, signoff-8, bench-5 |
| Final netlist equal to the RTL | proof | equiv and rtl pass (261 of 63,177 points rest on random cycles); the equivalence checker proves the routed netlist equal to the patched RTL (`make traffic-equiv`) | 262 of 63,081, placed netlist proved | 0e2ded4, signoff-8, eco-1 |
| Cells at synthesis of the patched copy (`make traffic-synth`) | at most 54,000 | 52,722 (sign-off's count 52,702), 67,294 routed with scan, tree and hold cells | 52,912, 67,022 | 0e2ded4, signoff-8, eco-1 |
| Standard-cell area at synthesis, macros aside | reported | 9,461 um2 (14,306 with the 20 macros) | 9,608 um2 | 0e2ded4, eco-1 |
| Routed cell area with macros | reported | 17,284 um2 | 17,254 um2 | 0e2ded4, eco-1 |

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
| `views/` | release 1.2's hand-off LEF and Liberty, generated (see its README) |
| `eco/traffic/` | release 1.3's ECO: patches of the RTL, model and testbench, the patched copy's design file, the record of its start layout, its make rules and its hand-off views |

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
    make ci           # the test command that CI runs: test to early above and the ECO's sources' checks
    make base-check   # release 1.2's layout from rtl/ and the flow, held to run route-10
    make traffic-layout   # release 1.3: the patched copy, its synthesis, the ECO on release 1.2's layout, GDS
    make traffic-checks   # scan-shift, reset-x, check-final, clock-check, timing-8000 and views on the ECO
    make traffic-equiv    # the ECO's routed netlist proved equal to the patched RTL
    make traffic-bench    # sign-off's lock, design and bench checks of the patched sources
    make traffic-stream-rate  # streaming-miss rates of the patched sources
    make traffic-picture  # the README's picture, with the ECO's cells ringed
    make traffic-figures  # make figures on the ECO's layout (TRAFFIC_SIGNOFF_RUN names its sign-off run)
    make signoff      # release 1.3 from a clean checkout: base-check, the ECO, its checks and the whole
                      # sign-off run of chiffchaff_traffic, which writes its figures to runs/signoff.csv
    make base-signoff # release 1.2 alone: its layout, checks, views and sign-off run of chiffchaff
    make model        # protocol models (outside CI)

CI (`.ci/run`) runs `make ci`, which runs two chains side by side: the reference model's tests, the read-port
bench, sign-off's lock, design, bench, coverage and mutant checks, and the patched copy's model tests and
sign-off's lock, design and bench checks of `signoff/chiffchaff_traffic.toml`; and synthesis to detailed placement with
its timing and congestion checks, the placement check script, equivalence of the placed netlist, and sign-off's
early check of the placed DEF. The routed steps run in `make signoff`. A clean-checkout trial of `.ci/run` with an empty HOME
passed in 29 minutes at commit 4ae695f, while the release run release-4 shared the machine. The early check sets
that time: its exception audit is most of it (see the open items).

A trial layout in another folder is built with `make layout BUILD=build/NAME` and judged with
`signoff run signoff/chiffchaff.toml -D flow=build/NAME --only ... --out build/signoff/NAME`.

## Open items

- At the DDR5-8800 grade the DRAM's read latency of 50 ns is 55 core cycles, where the paced streaming-miss run
  reaches 875 requests per kcycle (61.6 GB/s), under the 900 that the goal states at 50 cycles (915 there).
  The check queues, which the requirements fix at 32 entries a port, are full in 42 of the 125 cycles in which
  `req_ready` is low (run record rate-2). They are not enlarged. Release 1.3 measures the same.
- The burst form of the streaming-miss run (`+test=stream_burst`, each check line's sixteen lookups offered
  to its port in sixteen cycles, twice the rate at which a subchannel takes reads) is accepted at 730 requests
  per kcycle at 50 cycles of read latency and 678 at 55. A port then holds about 34 lookups on average, and the
  specification's check queues have 32 entries. About 40 entries a port would be needed to reach 941 in that
  form (run record rate-1). No scheduler issues it, so it is recorded without a bound.
- The fill counter of the status reply is checked at every reply, but it is never taken to its clamp at the
  pins: that takes about 900,000 cycles of installs, past the testbench's run time. Its saturation rests on the
  saturating function that the drop counter's test and the write-through counter's test drive to the clamp.
- The ECO hung the counter flops on existing leaves of the clock tree, and once the nearest leaf was as full as
  the fullest one, the rest went to leaves up to 52 um away. Their clock slew is 50.0 ps at TT, against 34.3 ps
  in release 1.2 and a limit of 60 (signoff-8).
- The ECO's handling of DRT-1231 (routing again with the wires of the named pins' nets destroyed) has not run,
  because routing finished at the first attempt. Its reading of the router's message is untried.
- The planned size of about 49,000 cells became about 60,000 with the pool (61,954 at synthesis in release
  1.0). Release 1.1 brought it to 52,533 (run record area-2), release 1.2's timing changes to 52,912, and
  release 1.3's patched copy synthesizes to 52,722. The rest over the plan is the pool's 4,096 flops and its
  install read.
- The worst setup path at SS keeps 25.4 ps of the 909-ps period by sign-off (19.2 ps in the flow), from the fill
  unit's line register to its line address; the next class runs from the fill unit's buffer states through the
  buffer count into the resend grant (run record route-10). The ECO does not touch it.
- Of the second draw of mutants (run record bench-5), three stay uncaught: two can never act, since a request
  is never accepted with no credit or entry left, and one (entry 13's clock gate on the inverted clock) changes
  nothing at the pins. The same run found two faults of the locked testbench's checker outside the design
  file's runs (`+test=queues +seed=3`, `+test=queues,config`), which are not fixed.
- CI takes about 29 minutes, over the 20 aimed at: sign-off's early check traces each functional port
  of the `shift` mode alone, because the shift constraints bound those ports with `set_max_delay`, and the
  specification gives them no budget in that mode. Dropping the bounds leaves 2,988 ports unconstrained, which
  the early check fails.
- Power and IR drop are estimates: the macros have typical-only Liberty with made-up power, and sign-off adds
  the specification's macro power to it. The drop is computed with the whole length of every M9 pin as a
  source, as a top whose M9 straps continue over the block feeds it, and judged against the TT supply of 0.70 V
  at which the power is computed; the specification states the limit as 12.6 mV at 0.63 V (10.7 mV, 1.70% of
  0.63 V, on the ECO's layout).
- The DRC deck runs on 72 of the die's 357 windows a run. Release 1.3's layout was judged with five draws (the
  default seed in signoff-8 and seeds 2 to 5), all clean, but the reports do not name the windows, so which
  windows were judged, and whether every one was, is not known. ASAP7 has no LVS deck (the trace covers metal
  and vias to the cells' pins); the macros are black boxes in both.
- 261 of the 63,177 compare points of sign-off's equivalence to the RTL rest on random simulation (64 runs of
  20,000 cycles, no difference). The equivalence checker proves the ECO's routed netlist equal to the patched RTL at every
  output and macro input, with the registers free, which covers what those registers do at the block's edge but
  not each register alone.
- The `func` timing models carry clock-to-`scan_out` arcs, because the model writer drops exceptions to
  ports; the top must false-path `scan_out` in `func`.
- Eight RTL modules repeat the same few lines that hold their assertions off until a reset from the pin has
  acted, and the read merge's two 2-port round-robin arbiters (decoder and fill) have the same shape. They are
  left as written.

## Release

Release 1.3 is commit 4ae695f, the traffic counters as a functional ECO on release 1.2. Its candidate, commit
0e2ded4, passed `make signoff` on a clean checkout with an empty build folder (`SIGNOFF PASS chiffchaff_traffic:
30 passed`, run record signoff-8, excerpt `runs/signoff-8-excerpt.txt`). 4ae695f adds the recorded figures, the
testbench tests of run record bench-5 and documents; the layout's inputs are the candidate's (run record
release-4 lists what changed). The release run (`signoff run signoff/chiffchaff_traffic.toml --release`) judged
4ae695f in the candidate's build folder and ended `SIGNOFF PASS chiffchaff_traffic: 31 passed; not applicable:
antenna, levels, faults`, with every recorded figure equal and every goal met (run record release-4, excerpt
`runs/release-4-excerpt.txt`).

Since release 1.2, the status reply carries the fill requests and write-throughs sent, as a functional ECO on
release 1.2's routed layout (run records eco-1 and bench-5, specification section Release 1.3: traffic
counters, review rows D1 to D8). `rtl/`, `tb/`, the constraints, release 1.2's flow scripts and
`signoff/chiffchaff.toml` are unchanged, and `make base-check` holds the layout that they build to route-10. The RTL, model and testbench
changes are patches in `eco/traffic`, the ECO is `flow/functional_eco.tcl` with `scripts/eco_cones.py`, its
sign-off configuration is `signoff/chiffchaff_traffic.toml`, and its hand-off views are in `eco/traffic/views`.
Release 1.2 stays buildable: `make base-signoff` keeps its steps (layout, own checks, views and the sign-off
run of `signoff/chiffchaff.toml`), which were not run again on this commit, and release 1.2's commit 8371d28
holds them as they were.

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
under its pins with a second delay cell per bit, the layout was rebuilt as route-10, and the views in `views/`
are the ones that signoff-7 rebuilt and compared. The testbench is that of release 1.0, unchanged. Every figure
in the table above comes from cb562a0 or its RTL, unless its row names another run. The commits after 8371d28
change documents, run records and the failing-path report's scripts, none of which changes the layout.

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
route-9, and the views in `views/` are the ones that signoff-6 rebuilt and compared. The testbench is that of
release 1.0, unchanged. Its figures are in the column Release 1.1 of the table above.

Release 1.0 is commit d26ffa5, whose release run ended `SIGNOFF PASS chiffchaff: 30 passed` (run records
signoff-5 and release-1, excerpts `runs/signoff-5-excerpt.txt` and `runs/release-1-excerpt.txt`). It stays
buildable from its commit, which holds its own testbench.
