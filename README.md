# Chiffchaff-CSC

Chiffchaff-CSC is the inline Reed-Solomon check-symbol cache of a DDR5 channel controller. It caches the
RS(68,64) check bytes of 256 check lines in four ways, looks them up when the scheduler issues a data read,
folds the parity of each write's byte-masked delta into the cached symbols and writes them through to DRAM,
and joins each line that returns on the two forwarded-clock PHY read ports with its check bytes on the way to
the decoder. The controller's 576-bit PHY write-data bus crosses the block in two register stages. The block
is one flat level, `chiffchaff`, in ASAP7 at 1.0 GHz: about 49,000 cells and 20 SRAM macros.

![Placed layout](runs/placed.png)

The design is **not signed off**. It has been synthesized and placed at full size with scan chains; the
clock trees, routing, GDS and the full sign-off run are the next step (see Open items).

## Targets and results

Figures name the commit of the design they were measured on and the run record in `runs/`.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| core_clk, func, SS with 5% OCV | 1.0 ns | placed, before the clock tree: worst slack +60.2 ps, TNS 0 | 7f81538, place-1 |
| All clocks, shift, SS | 10 ns | placed: worst slack +122.5 ps, TNS 0 | 7f81538, place-1 |
| Hold at FF | no violation | not yet measured (after the clock tree) | |
| core_clk skew and insertion, macros counted | 80 ps, 350 ps | not yet measured (no clock tree) | |
| rclk_a, rclk_b insertion | 150 ps | not yet measured | |
| Capture data-minus-clock spread per port | 40 ps | not yet measured | |
| Outline | 1.25:1 at 53% | 197.0 x 157.4 um, 52.3% | 7f81538, place-1 |
| Pin edges, macro orientation, 20 single-clock chains | as specified | all pass (`make check-place`) | 7f81538, place-1 |
| Signal layers | M1 to M7 | M2 to M7 set in the flow; routing not yet run | |
| SLVT share | at most 25% | 1.5% of placed cells | 7f81538, place-1 |
| Static IR drop per rail | 2% | not yet measured | |
| Requests per kcycle (workload, all hits) | at least 1000 | 1000 | 958821e, bench |
| Decoder lines per kcycle (workload) | at least 1000 | 1000 | 958821e, bench |
| Worst read latency, rclk edge to dec_valid | at most 8 core cycles | 7 (6 in the workload) | 958821e, bench |
| Planned size | about 49,000 cells | 48,932 synthesized, 56,141 placed with scan and buffers | 7f81538, synth-1 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `chiffchaff.sv` is the top |
| `tb/` | top-level testbench, the read-port bench, and behavioural models of the macros and the clock-gate cell |
| `model/` | Python reference model with its tests, and the two Murphi protocol models |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review table |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their settings by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | own checks (placement against the floorplan and scan targets) |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run records and the table of runs |
| `tests/cases/` | vectors and inputs written by the project, with their generators |

## Tools

The flow needs the machine's synthesis, place-and-route, simulation and equivalence tools (named, with
versions and the step each one runs, in `tools/README.rst`), OpenROAD for pictures, Verilator, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off. `make model` also needs Rumur.

## Commands

    make test        # reference model tests and the read-port bench
    make bench       # sign-off of the sources and the top-level testbench
    make place       # synthesis, floorplan, grid, scan, placement, timing and congestion reports
    make check-place # placed design against the floorplan and scan targets
    make equiv       # placed netlist proved equal to the RTL
    make early       # sign-off's early check of the constraints and taps
    make ci          # all of the above; this is the test command that CI runs
    make model       # protocol models (outside CI)

## Open items

- Clock trees, routing, GDS, the ECO stage and the full sign-off run in both modes at SS and FF.
- Coverage and mutants in CI.
- A run of lookups and updates on one read port alone is accepted at about 590 per kcycle, because each
  request reserves one of its port's two fill buffers until it is known to hit. The specification's rate
  target is met with both ports busy.
- Streaming misses reach 210 requests per kcycle at 50 cycles of read latency, limited by two fill buffers
  per port.
