# Segamat-STC

Segamat-STC is the stencil bit-plane cache partition of a desktop GPU's
render backend, one per render-backend slice. It takes 4x4-pixel blocks on
two 96-bit request ports, tests and updates their stencil values in four
hardened bank partitions (`stc_bank`, eight 128x64 plane SRAMs and one 32x46
tag SRAM each), and returns a 16-bit pass mask per block in request order. The
top level `stc_top` holds the ingress, crossbar, reorder buffers, the
uniform-tile table in two 2048x39 SRAMs, the AXI4 port to the L2 and the
configuration ring. It is built in ASAP7 for 1.0 GHz at the SS corner.

![Routed top level with its four banks](runs/stc_top-route.png)

## Status

Both levels give `SIGNOFF PASS` in one `make signoff` run that rebuilt
them to GDS from a clean clone of the repository (bank run
`2026-12-25-bank-route-9`, top run `2026-12-25-top-route-4`, record in
`runs/2026-12-25-top-route-4.rst`, which also says how the pending rows
were settled during the run). The design is **not signed off as a
whole**: two of the project's own checks in that run fail. Flat timing
across both levels misses setup by 44.8 ps at SS on paths from the top into
the banks, which the top's run on the bank's timing model passes (review
T9), and the top is 3.8:1 rather than about 6:1, because the table SRAMs
stand upright (review T1). Both stand in `signoff/pending`. The scan shift
simulation and the four-state reset simulation pass.

The RTL is frozen (specification, section 13.3): from now on an RTL change
needs a reason from a report, a review or a failing test. The bank keeps
its blocking miss, which holds the virus run to 0.163 AXI beats per cycle
against an L2 model that never stalls (review S5).

The targets against the measured figures are listed below. Timing is
extracted and covers the modes `func`, `shift` and `bist`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| peak throughput | at least 1.98 blocks per cycle | 2.0 | bench `test=peak` in the sign-off of both levels |
| hit latency | at most 12 cycles | 10 | bench, all runs |
| stream on one tile | 1 block per cycle | 1.0 | bench `test=stream` |
| virus AXI rate | full rate | 0.163 beats per cycle | bench `test=virus`; L2 model at full rate, blocking misses kept (review S5) |
| bank setup, SS | no negative slack | +8.5 ps, TNS 0 | `make signoff`, run `2026-12-25-bank-route-9` |
| bank hold, FF | no negative slack | +6.8 ps | same run |
| bank slew | at most 320 ps | no pin over | same run |
| bank IR drop at virus power | at most 0.8% | 0.30% VDD, 0.26% VSS | same run, 53.72 mW |
| bank DRC and LVS | clean | 0 judged markers on the 36 of 154 windows that the deck ran; LVS pass (metal traced to pins) | same run |
| bank utilization, routed | 53% | 53.2% | `make targets`, same run |
| SLVT share | at most 35% | 26.0% bank, 13.2% top | `make targets`, same run |
| top setup, SS | no negative slack | +0.4 ps, TNS 0 | `make signoff`, run `2026-12-25-top-route-4` |
| top hold, FF | no negative slack | +9.8 ps | same run |
| top slew | at most 320 ps | no pin over | same run |
| top clock-pin slew, TT | at most 60 ps | 43.9 ps | same run |
| top IR drop at virus power | at most 1.6% | 1.07% VDD, 0.90% VSS | same run, 242.3 mW |
| top DRC and LVS | clean | 0 judged markers on the 242 of 1206 windows that the deck ran; LVS pass (metal traced to pins) | same run |
| flat timing across both levels | no negative slack | setup -44.8 ps SS (83 endpoints); hold +7.7 ps FF (open) | `make flat-timing`, same run |
| scan shift through all 28 chains | every chain shifts | pass | `make scan-sim`, same run |
| no unknown control output after reset | none unknown | pass, 48 outputs | `make netlist-sim`, same run |
| channels between banks | at most 12 um | 10.8 um | `make targets`, same run |
| top aspect ratio | about 6:1 | 3.84:1 (open) | `make targets`, same run; review T1 |
| static IR drop, both levels | 3% at 1.25 x virus power | 1.71% VDD, 1.46% VSS | `make targets`, same run |

The run records are in `runs/`, and `runs/signoff.csv` holds the figures of
both levels' sign-off runs in that `make signoff` run
(`SIGNOFF_FLAGS=--record`).

## Test command

    make ci

It runs the Python model tests, the four-state lane check, the SRAM model
check, `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the flow through global placement of `stc_bank` with its constraint,
macro, supply, electrical and floorplan checks, and `signoff run --early` on
the placed bank and on the top's netlist. `.ci/run` installs what it uses and
calls it.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on each, and
then the project's own checks: flat timing in OpenSTA across both levels in
every mode and corner (`make flat-timing`), a scan shift simulation through
all 28 chains of the final netlists (`make scan-sim`), a four-state Icarus
simulation of the final top netlist after reset (`make netlist-sim`), and
the targets that `signoff` does not measure (`make targets`). Each stage is
redone only when the content of its inputs changed. On a clean checkout on
15 cores the build of both levels took 1 hour 45 minutes, the two sign-off
runs 65 minutes at `SIGNOFF_JOBS=10`, and the project's checks 6 minutes
(run `2026-12-25-top-route-4`).

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` is signed off. It also needs Yosys (with
`read_slang`), OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module, Python 3 with pytest, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (used in place), and,
for `make model`, the Debian package `rumur`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM behavioural models, clock-gate model |
| `model/` | Python reference model and Murphi models (`make model`) |
| `tests/` | lane four-state check, SRAM model check, netlist simulations, case data in `tests/cases/` |
| `constraints/` | SDC per level and mode (`func`, `shift`, `bist`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `flow/signoff/` holds the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface description, integration notes, review table |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |

## Open items

The items below are open. Those that a sign-off or project check judges
stand in `signoff/pending`.

- Flat timing across both levels misses setup by 44.8 ps at SS on 83
  endpoints, 80 of them inside the banks on paths from the top (run
  `2026-12-25-top-route-4`). The bank's timing model carries scalar setup
  constraints taken at an ideal input edge, while the top's long nets reach
  the bank pins at up to 296 ps, which slows the bank's input buffers
  (review T9). The top's own run on that model passes the same paths.
- The top's setup slack at SS is +0.4 ps, so the margin for the next
  change is small.
- The top is 3.8:1, not about 6:1, because the table SRAMs have no pin
  access when turned (review T1).
- The bank keeps a blocking miss, so the virus run reaches 0.769 blocks and
  0.163 AXI beats per cycle against an L2 model that never stalls (review
  S5). Power and IR drop therefore count the AXI unit, the table and the
  fill and eviction links at that rate, not at one beat per cycle.
- The flow's own shift-mode timing reads the kit's clock-gate model, in
  which OpenSTA passes no rising edge while `scan_en` is 1, so registers
  behind a gate are untimed there; `signoff` and the flat-timing check time
  them, and the flow repairs shift hold with the scan controls free.
- `signoff` runs the DRC deck on a sample of windows, 36 of 154 on the bank
  and 242 of 1,206 on the top in run `2026-12-25-top-route-4`; the other
  windows were not checked.
- The SRAMs have no layout, a typical timing view and power from the
  specification's per-access figures, so paths, power and IR drop through
  them are estimates.
