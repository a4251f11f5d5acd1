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

The design is **not signed off**. Both levels are routed, streamed to GDS
and taken through `make signoff` in one piece, on a build folder whose
stages were already up to date (run `2026-12-25-top-route-3`, record in
`runs/`). Neither level gives
`SIGNOFF PASS`: each fails only checks that are listed as open in
`signoff/pending`. The bank (run `2026-12-25-bank-route-8`) passes every
check but electrical, where one buffer in the miss unit drives 58 loads and
34 of them reach 353 ps against 320 ps. The top passes DRC, LVS and the
static drop (0.84% on VDD, 0.88% on VSS against 1.6%), but misses setup by
12.1 ps on one endpoint and by 10.9 ps on four `axi_wdata` outputs, hold by
8.0 ps on seven bank-to-table wires, the slew limit on 49 pins of long
nets, and the clock slew limit on 132 pins of the `ring_clk` tree. The
table SRAMs stand upright (review T1), which makes the top 3.8:1 rather
than about 6:1. The RTL is frozen (specification, section 13.3): from now
on an RTL change needs a reason from a report, a review or a failing test.
The bank keeps its blocking miss, which holds the virus run to 0.163 AXI
beats per cycle against an L2 model that never stalls (review S5).

The targets against the measured figures are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| peak throughput | at least 1.98 blocks per cycle | 2.0 | bench `test=peak` in the sign-off of both levels |
| hit latency | at most 12 cycles | 10 | bench, all runs |
| stream on one tile | 1 block per cycle | 1.0 | bench `test=stream` |
| virus AXI rate | full rate | 0.163 beats per cycle | bench `test=virus`; L2 model at full rate, blocking misses kept (review S5) |
| bank setup, SS, extracted, all modes | no negative slack | +8.5 ps | `make signoff`, run `2026-12-25-bank-route-8` |
| bank hold, FF, extracted, all modes | no negative slack | +8.8 ps | same run |
| bank slew | at most 320 ps | 353 ps on 34 pins (open) | same run |
| bank IR drop at virus power | at most 0.8% | 0.30% VDD, 0.26% VSS | same run |
| bank utilization, routed | 53% | 53.1% | `make targets`, same run |
| SLVT share | at most 35% | 26.0% bank, 14.1% top | `make targets` |
| top setup, SS, extracted | no negative slack | -12.1 ps, 1 endpoint; -10.9 ps on 4 outputs | `make signoff`, run `2026-12-25-top-route-3` |
| top hold, FF, extracted | no negative slack | -8.0 ps, 7 endpoints | same run |
| top slew | at most 320 ps | 597 ps worst, 49 pins (open) | same run |
| top IR drop at virus power | at most 1.6% | 0.84% VDD, 0.88% VSS | same run |
| flat timing across both levels | no negative slack | setup -104.5 ps SS, hold -13.5 ps FF (open) | `make flat-timing`, same run |
| scan shift through all 28 chains | every chain shifts | pass | `make scan-sim`, same run |
| no unknown control output after reset | none unknown | pass, 48 outputs | `make netlist-sim`, same run |
| channels between banks | at most 12 um | 10.8 um | `flow/top/floorplan.tcl`, same run |
| top aspect ratio | about 6:1 | 3.8:1 | open, review T1 |
| static IR drop, both levels | 3% at 1.25 x virus power | 1.42% VDD, 1.43% VSS | `make targets`, same run |

The run records are in `runs/`, and `runs/signoff.csv` holds the figures of
both levels' recorded sign-off runs (`make signoff SIGNOFF_FLAGS=--record`).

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
redone only when the content of its inputs changed, so on a clean checkout
it rebuilds both levels, which takes about an hour and a half on 15 cores,
and the two sign-off runs take about 50 minutes more.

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

- The top misses setup by 12.1 ps on one bank link and 10.9 ps on four
  `axi_wdata` outputs, and hold by 8.0 ps on seven outputs of banks 2 and 3
  that are wired straight to `u_utt` registers (run
  `2026-12-25-top-route-3`). The extracted wires cost about 60 ps against
  the global route's estimate, which the routed ECO's threshold swaps
  recovered except on these paths.
- 49 pins of the top and 34 of the bank are over the 320 ps slew limit on
  long nets that the global route's estimate passed; they need a stronger
  driver or a split by an ECO with incremental routing, which the flow does
  not yet have.
- The top's registers spread over 91 ps at SS once routed, against 54 ps
  at the tree stage; the tree is balanced on placement estimates only. The
  `ring_clk` tree breaks the 60 ps clock slew limit at 132 pins, worst
  238 ps at TT, on a clock net driven by a buffer named as the resizer
  names its long-wire buffers.
- Flat timing across both levels misses setup by 104.5 ps at SS, through
  `u_bank0/tbl_req_ready` and a 196 ps hold buffer inside the bank, where
  the bank's timing model gives -12.1 ps; the difference is not diagnosed.
- `make signoff` ran once in one piece on this session's build folder,
  where every stage was already up to date, not from a clean checkout.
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
- The SRAMs have no layout, a typical timing view and power from the
  specification's per-access figures, so paths, power and IR drop through
  them are estimates.
