# Segamat-STC

Segamat-STC is the stencil bit-plane cache partition of a desktop GPU's
render backend, one per render-backend slice. It takes 4x4-pixel blocks on
two 96-bit request ports, tests and updates their stencil values in four
hardened bank partitions (`stc_bank`, eight 128x64 plane SRAMs and one 32x46
tag SRAM each), and returns a 16-bit pass mask per block in request order. The
top level `stc_top` holds the ingress, crossbar, reorder buffers, the
uniform-tile table in two 2048x39 SRAMs, the AXI4 port to the L2 and the
configuration ring. It is built in ASAP7 for 1.0 GHz at the SS corner.

![Placed bank partition](runs/stc_bank-place.png)

## Status

The design is **not signed off**. This revision carries the RTL, bench,
models, constraints, the flow through global placement of both levels, and
a first clock tree, route and GDS of the bank (`make bank-final`, run
`2026-12-25-bank-route-2`: setup +5.3 ps at SS and hold +11.2 ps at FF with
extracted parasitics, 56.5% utilization, 6 router markers). The top's clock
tree and routing, the whole `signoff run` and RTL freeze are not done yet.

The targets against the measured figures are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| peak throughput | at least 1.98 blocks per cycle | 2.0 | bench `test=peak`, `signoff run signoff/stc_top.toml --only lock,design,bench` |
| hit latency | at most 12 cycles | 10 | bench `test=virus` (11 at most over all runs) |
| stream on one tile | 1 block per cycle | 1.0 | bench `test=stream` |
| virus AXI rate | full rate | 0.162 beats per cycle | bench `test=virus`; open, blocking misses (review S5) |
| bank placed WNS, SS, scan flops, 5% OCV, 30 ps | no worse than -50 ps | +64.9 ps, TNS 0 | `make bank-report`, run `2026-12-25-bank-place-4` |
| top placed WNS, own paths | no worse than -50 ps | +3.4 ps, TNS 0 | `make top-report` |
| bank instances | about 24,000 | 26,910 placed | `make bank-report` |
| bank utilization | 53% | 52.0% placed | `make bank-report` (routed figure pending) |
| SLVT share | at most 35% | 32.2% bank, 15.7% top | placement reports |
| channels between banks | at most 12 um | 10.8 um | `flow/top/floorplan.tcl`, run `2026-12-25-top-place-4` |
| static IR drop | 3% at 1.25 x virus power | not run | pending |

The figures come from commit e06198b (placement, runs `2026-12-25-bank-place-4` and `2026-12-25-top-place-4`) and d8fc197 (bench, in the CI run on a clean clone). The run records are in `runs/`.

## Test command

    make ci

It runs the Python model tests, the four-state lane check, the SRAM model
check, `signoff run --only lock,design,bench,mutants` on both levels, the
flow through global placement of `stc_bank` with its constraint, macro,
supply, electrical and floorplan checks, and `signoff run --early` on the
placed bank and on the top's netlist. `.ci/run` installs what it uses and
calls it. On a clean clone with an empty HOME it took 21 minutes at commit
d8fc197, with four threads.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` is signed off. It also needs Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`
(used in place), and, for `make model`, the Debian package `rumur`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM behavioural models, clock-gate model |
| `model/` | Python reference model and Murphi models (`make model`) |
| `tests/` | lane four-state check, SRAM model check, case data in `tests/cases/` |
| `constraints/` | SDC per level and mode (`func`, `shift`, `bist`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface description, integration notes, review table |
| `runs/` | run table, run records and layout pictures |

## Open items

The items below are open, and those that sign-off judges stand in
`signoff/pending`.

- The top's clock tree, routing and GDS, hand-off views from the routed
  bank, power and IR drop, and a whole `signoff run` of each level have not
  been done. The routed bank keeps 6 M4 spacing markers at the rd_out[0]
  pins of the stacked plane SRAMs, which `flow/bank/macros.tcl` places with
  no gap between them, and was timed in `func` only. The
  placed figures above use ideal clocks and a typical-only SRAM view, and
  the top is timed through a bank model written from the placed bank, so
  they are estimates.
- Mutants: the bench does not yet catch enough of the drawn mutants on
  either level (`signoff/pending`).
- The bank keeps a blocking miss, so the virus run reaches 0.767 blocks and
  0.162 AXI beats per cycle rather than full AXI rate (review S5).
- Coverage (90% of lines and branches) passes but joins CI only at RTL
  freeze.
- The RTL is not frozen.
