# Chiffchaff-CSC

Chiffchaff-CSC is the inline Reed-Solomon check-symbol cache of a DDR5 channel controller. It caches the
RS(68,64) check bytes of 256 check lines in four ways, looks them up when the scheduler issues a data read,
folds the parity of each write's byte-masked delta into the cached symbols and writes them through to DRAM,
and joins each line that returns on the two forwarded-clock PHY read ports with its check bytes on the way to
the decoder. Fills land in a pool of eight fill buffers shared by both ports, loaded over one fill line. The controller's 576-bit PHY
write-data bus crosses the block in two register stages. The block is one flat level, `chiffchaff`, in ASAP7
at 1.0 GHz: 52,533 cells at synthesis and 20 SRAM macros.

![Placed layout](runs/placed.png)

The placed design of run route-9 (`make picture`, `flow/picture.tcl`): the sixteen symbol banks in facing
pairs, the four tag macros stacked in the north-east, the two read ports' regions in the south-east, and the
pins (red on M5 to the north and south, green on M4 to the east and west).

Release 1.1 recovers area at the same function, sizes, rates and latency: the pool takes fill lines over one
shared line and serves both merges with one read, and registers that are copies or drive pins store the
complement, since the kit's scan flop has only an inverted output (run records area-1 and area-2). The block
went from 61,954 to 52,533 cells at synthesis and its die from 34,362 to 32,916 um2. The whole sign-off run of
its candidate, commit ea91c91 (`make signoff` on a clean checkout, run signoff-6), ended `SIGNOFF PASS
chiffchaff: 29 passed; not applicable: frozen, antenna, levels, faults, record`, with every goal met and
nothing pending. The release run on commit 95df6cb ended `SIGNOFF PASS` as well, so Release 1.1 is 95df6cb
(see Release). Open items that no sign-off check judges are
listed at the end.

## Targets and results

Figures name the commit of the layout they were measured on and the run record in `runs/`. Route-9 is the
layout of commit ea91c91, the candidate for release 1.1, and signoff-6 is its whole sign-off run from a clean
checkout. The column Release 1.0 gives the figure of release 1.0 (route-8 and signoff-5 on a957bd8) where it
changed.

| Target (specification) | Limit | Measured, release 1.1 | Release 1.0 | Commit, run |
|---|---|---|---|---|
| Setup, func, SS with 5% OCV and uncertainty | 0 | +65.6 ps sign-off; +50.2 ps own extraction | +65.7; +56.0 ps | ea91c91, signoff-6, route-9 |
| Hold, func, FF | 0 | +11.2 ps sign-off; +12.1 ps own extraction | +12.5; +12.7 ps | ea91c91, signoff-6, route-9 |
| Shift mode at 10 ns, SS / FF | 0 | +114.7 / +11.2 ps sign-off; +105.8 / +12.1 ps own extraction | +125.9 / +12.5; +117.3 / +12.7 ps | ea91c91, signoff-6, route-9 |
| core_clk skew and insertion at SS, macros counted | 80 ps, 350 ps | 45.6 ps, 246.1 ps (`make clock-check`) | 41.9, 240.2 ps | ea91c91, route-9 |
| rclk_a, rclk_b insertion at SS | 150 ps | 114.2 / 120.4 ps (maximum, midway between early and late) | 112.9 / 112.1 ps | ea91c91, route-9 |
| Capture data-minus-clock spread per port | 40 ps at every corner | A 21.7, B 22.6 ps at SS; 9.4, 8.5 ps at FF | 21.3, 21.4; 10.0, 9.2 ps | ea91c91, route-9 |
| Static IR drop per rail | 2% | VDD 1.38%, VSS 1.40% of 0.70 V at TT (9.6 and 9.8 mV) (sign-off `ir`) | 1.34%, 1.49% | ea91c91, signoff-6 |
| Power on the workload run | none; not above release 1.0 | 167.0 mW at TT, of which the cells draw 23.5 mW (sign-off `power`, the macros' Liberty figure plus the specification's 2.5 and 1 mW each) | 167.5 mW, cells 24.0 mW | ea91c91, signoff-6 |
| Constraints, exceptions, port skew, clock slew | as specified | sdc, exceptions, constrained and clocks pass; core_clk port skew 27.9 ps at SS (limit 50), clock slew 34.2 ps at TT | port skew 10.3 ps, slew 34.9 ps | ea91c91, signoff-6 |
| DRC, LVS, routing, grid | clean | pass (DRC on 72 of the die's 357 windows; LVS traces metal only, ASAP7 has no deck) | unchanged | ea91c91, signoff-6 |
| Signal layers | M1 to M7 | signals M2 to M7, 0 router markers | unchanged | ea91c91, route-9 |
| Outline: placed utilization, aspect | 53% +-2, 1.25:1 | 53.2% placed (54.6% routed, not judged), core 198.1 x 158.5 um | 53.7%, 202.5 x 162.0 um | ea91c91, route-9 |
| Die area | at most 34,400 um2 | 32,916 um2, 202.2 x 162.8 um | 34,362 um2, 206.6 x 166.3 um | ea91c91, route-9, signoff-6 |
| Pin edges, macro orientation, 20 single-clock chains | as specified | pass (`make check-final`) | unchanged | ea91c91, route-9 |
| Scan shift through every chain at 10 ns | all 20 | 20 of 20 return the pattern, 665 to 1,070 flops each (`make scan-shift`) | unchanged | ea91c91, route-9 |
| No control output unknown after reset, four-state | none | none, final and synthesized netlists (`make reset-x`) | unchanged | ea91c91, route-9 |
| SLVT share | at most 25% | 5.2% of 65,339 cells | 5.4% of 75,785 | ea91c91, route-9 |
| Requests per kcycle (workload, all hits) | at least 1000 | 1000 | unchanged | ea91c91, signoff-6 |
| One port's hits per kcycle (`+test=one_port`) | at least 1000 | 1000 | unchanged | ea91c91, signoff-6 |
| Streaming misses per kcycle at 50 cycles, as the subchannels take reads (`+test=stream_miss`) | at least 900 | 915 (822 at 60 cycles, 529 at 100) | unchanged | ea91c91, signoff-6 |
| The same lookups in bursts of sixteen per port (`+test=stream_burst`) | recorded | 730: the 32-entry check queues bind | unchanged | ea91c91, signoff-6 |
| Decoder lines per kcycle (workload) | at least 1000 | 1000 | unchanged | ea91c91, signoff-6 |
| Worst read latency over the runs, rclk edge to dec_valid | at most 8 core cycles | 7 (6 in the workload) | unchanged | ea91c91, signoff-6 |
| Coverage, lines and branches | 90% | 100% of the lines, 100% of the branches | unchanged | ea91c91, signoff-6 |
| Mutants caught (bars 26 of 30, 14 of 20) | at the bars | 30 of 30, 20 of 20 | unchanged | ea91c91, signoff-6 |
| Final netlist equal to the RTL | proof | equiv and rtl pass (260 of 63,081 points rest on random cycles) | 260 of 63,078 | ea91c91, signoff-6 |
| Cells at synthesis (`make synth`) | at most 54,000 for release 1.1 | 52,533 (sign-off's count 52,513), 65,339 routed with scan, tree and hold cells | 61,954 (61,934), 75,785 routed | ea91c91, area-2, signoff-6 |
| Standard-cell area at synthesis, macros aside | lower than release 1.0 | 9,573 um2 (14,277 with the 20 macros) | 10,415 um2 (15,119) | ea91c91, area-2 |
| Placed area with macros | 53% +-2 of the core | 16,709 um2 | 17,627 um2 | ea91c91, route-9 |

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
| `views/` | hand-off LEF and Liberty, generated (see its README) |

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
    make check-final  # routed design against the floorplan, scan and SLVT targets
    make scan-shift   # shift a pattern through the 20 chains of the final netlist
    make reset-x      # four-state reset of the final and synthesized netlists
    make views        # hand-off views; make check-views checks them, make keep-views renews views/
    make figures      # capture figures, clock insertion, scan chains, power and drop for the integration notes
    make ci           # the test command that CI runs: test to early above, two chains side by side
    make signoff      # the routed level from a clean checkout: layout to reset-x above, the views and
                      # the whole sign-off run, which writes its figures to runs/signoff.csv
    make model        # protocol models (outside CI)

CI (`.ci/run`) runs `make ci`, which runs two chains side by side: the reference model's tests, the read-port
bench and sign-off's lock, design, bench, coverage and mutant checks; and synthesis to detailed placement with
its timing and congestion checks, the placement check script, equivalence of the placed netlist, and sign-off's
early check of the placed DEF. The routed steps run in `make signoff`. CI on a clean checkout of commit 5830763,
with the two chains one after the other, passed in 48 minutes. A clean-checkout trial of the side-by-side form
(`.ci/run` with an empty HOME) passed in 39 minutes at commit 6f7f16b, in 40 minutes at commit a957bd8 and in 32 minutes at commit ea91c91,
each time while a whole sign-off run shared the machine. The early check sets that time: its exception audit is most of it (see the open items).

A trial layout in another folder is built with `make layout BUILD=build/NAME` and judged with
`signoff run signoff/chiffchaff.toml -D flow=build/NAME --only ... --out build/signoff/NAME`.

## Open items

- The burst form of the streaming-miss run (`+test=stream_burst`, each check line's sixteen lookups offered
  to its port in sixteen cycles, twice the rate at which a subchannel takes reads) is accepted at 730 requests
  per kcycle at 50 cycles of read latency. A port then holds about 34 lookups on average, and the
  specification's check queues have 32 entries. About 40 entries a port would be needed to reach 941 in that
  form (run record rate-1). No scheduler issues it, so it is recorded without a bound.
- The planned size of about 49,000 cells became about 60,000 with the pool (61,954 at synthesis in release
  1.0). Release 1.1 is at 52,533: one fill line and one merge read took the pool's multiplexers from about
  10,400 to 4,500 cells, and complemented registers removed 4,224 inverters (run record area-2). The rest over
  the plan is the pool's 4,096 flops and its install read.
- The `func` timing model at FF, written without port drivers, reads +2.1 ps of hold (+11.8 ps in release
  1.0), on inputs that the block's constraints drive with a BUFx2. A top that drives them faster must time them
  itself.
- The mutant that survived on the RTL of 514bb5a (`csc_req_in.sv`, the late entry release inverted in the entry
  check) is no longer drawn, because that expression changed with the Q0 release. It acts only when no miss
  entry is left, and at most 15 of 16 can be reserved, so no test catches it.
- CI takes about 40 minutes, over the 20 aimed at: sign-off's early check traces each functional port
  of the `shift` mode alone, because the shift constraints bound those ports with `set_max_delay`, and the
  specification gives them no budget in that mode. Dropping the bounds leaves 2,988 ports unconstrained, which
  the early check fails.
- Power and IR drop are estimates: the macros have typical-only Liberty with made-up power, and sign-off adds
  the specification's macro power to it. The drop is computed with the whole length of every M9 pin as a
  source, as a top whose M9 straps continue over the block feeds it, and judged against the TT supply of 0.70 V
  at which the power is computed; the specification states the limit as 12.6 mV at 0.63 V.
- The DRC deck ran on a sample of the die's windows, and ASAP7 has no LVS deck (the trace covers metal and vias
  to the cells' pins); the macros are black boxes in both.
- The `func` timing models carry clock-to-`scan_out` arcs, because the model writer drops exceptions to
  ports; the top must false-path `scan_out` in `func`.

## Release

Release 1.1 is commit 95df6cb. Its candidate, commit ea91c91, passed `make signoff` on a clean checkout with an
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
release 1.0, unchanged. Every figure in the table above comes from ea91c91 or its RTL.

Release 1.0 is commit d26ffa5, whose release run ended `SIGNOFF PASS chiffchaff: 30 passed` (run records
signoff-5 and release-1, excerpts `runs/signoff-5-excerpt.txt` and `runs/release-1-excerpt.txt`). It stays
buildable from its commit, which holds its own testbench.
