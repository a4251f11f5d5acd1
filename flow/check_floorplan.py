# ============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ============================================================================

import os
import re
import sys
import tomllib

import odb

TARGET_UTILIZATION = 53.0
PLACED_SHORTFALL = 6.0
HALO = 2.0
CHAIN_LIMIT = 1200

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def microns(value):
    return value / block.getDbUnitsPerMicron()


def box_um(box):
    return [microns(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
design = block.getName()
with open(f"signoff/{design}.limits.toml", "rb") as handle:
    limits = tomllib.load(handle)

die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells, taps and macros over the core. The target holds for the
# routed bank; at placement the clock tree and hold buffers are still to come,
# which added 3.4 points in run bank-route-5. With misses under traffic the
# bank has 8,414 flip-flops, and the hold buffers on its scan chains took it
# from 47.4% placed to 52.6% at global route (run 2026-12-26-bank-trial-2),
# so the placed bank lies under the target by at most 6 points.
if design == "stc_bank":
    used = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
               for inst in block.getInsts())
    utilization = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    notes.append(f"utilization {utilization:.1f}%")
    check(TARGET_UTILIZATION - PLACED_SHORTFALL <= utilization <= TARGET_UTILIZATION,
          f"utilization {utilization:.1f}% is not within {PLACED_SHORTFALL} points under {TARGET_UTILIZATION}%")

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------

# No standard cell within the halo of a macro, and no macro over another.
for macro in macros:
    box = box_um(macro.getBBox())
    keep_out = [box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO]
    intruders = [inst.getName() for inst in cells
                 if inst.isPlaced() and overlaps(box_um(inst.getBBox()), keep_out)]
    check(not intruders, f"{len(intruders)} cells in the keep-out of {macro.getName()}, "
                         f"for example {intruders[:3]}")
    check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
          f"macro {macro.getName()} lies outside the core")
for i, first in enumerate(macros):
    for second in macros[i + 1:]:
        check(not overlaps(box_um(first.getBBox()), box_um(second.getBBox())),
              f"macros {first.getName()} and {second.getName()} overlap")

# ----------------------------------------------------------------------------
# Macro orientations
# ----------------------------------------------------------------------------


def signal_pin_side(inst):
    """Edge of the placed macro that holds its signal pins."""
    box = box_um(inst.getBBox())
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = box_um(iterm.getBBox())
        xs.append((pin[0] + pin[2]) / 2)
        ys.append((pin[1] + pin[3]) / 2)
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


middle = (core[0] + core[2]) / 2
if design == "stc_bank":
    # The planes stand in a row on the south edge, in pairs whose pin edges
    # face the channel between them.
    planes = sorted((m for m in macros if m.getMaster().getName() == "fakeram7_128x64"),
                    key=lambda m: m.getBBox().xMin())
    check(len(planes) == 8, f"expected eight plane macros, found {len(planes)}")
    for position, macro in enumerate(planes):
        box = box_um(macro.getBBox())
        west = position % 2 == 0
        check(abs(box[1] - core[1]) < 1.0, f"plane macro {macro.getName()} is not on the south edge")
        check(macro.getOrient() == ("MY" if west else "R0"),
              f"plane macro {macro.getName()} is {macro.getOrient()}, its place in the pair wants "
              f"{'MY' if west else 'R0'}")
        check(signal_pin_side(macro) == ("east" if west else "west"),
              f"plane macro {macro.getName()} has its pins on the {signal_pin_side(macro)} side")
    for macro in macros:
        if macro.getMaster().getName() == "fakeram_32x46":
            check(box_um(macro.getBBox())[3] >= core[3] - 10.0,
                  f"tag macro {macro.getName()} is not near the north edge")
else:
    tables = sorted((m for m in macros if m.getMaster().getName() == "fakeram7_2048x39"),
                    key=lambda m: m.getBBox().xMin())
    banks = [m for m in macros if m.getMaster().getName() == "stc_bank"]
    check(len(tables) == 2, f"expected two table macros, found {len(tables)}")
    for macro in tables:
        check(macro.getOrient() in ("R0", "MY"),
              f"table macro {macro.getName()} is {macro.getOrient()}, not upright")
    if len(tables) == 2:
        check(signal_pin_side(tables[0]) == "east" and signal_pin_side(tables[1]) == "west",
              "the table macros' pins do not face the logic between them")
    if banks:
        for macro in tables:
            check(macro.getBBox().xMin() > max(b.getBBox().xMax() for b in banks),
                  f"table macro {macro.getName()} is not at the east end")
    for bank in banks:
        check(bank.getOrient() == "R0", f"bank {bank.getName()} is {bank.getOrient()}")
        check(abs(microns(bank.getBBox().yMin()) - core[1]) < 1.0,
              f"bank {bank.getName()} is not on the south edge")
    ordered = sorted(banks, key=lambda m: m.getBBox().xMin())
    check([b.getName() for b in ordered] == [f"u_bank{i}" for i in range(len(banks))],
          "banks are not in order from west to east")
    for left, right in zip(ordered, ordered[1:]):
        channel = microns(right.getBBox().xMin() - left.getBBox().xMax())
        check(channel <= 12.0, f"channel of {channel:.2f} um between {left.getName()} and {right.getName()}")

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------


def pin_edge(bterm):
    pin = box_um(bterm.getBBox())
    distances = {"west": pin[0] - die[0], "east": die[2] - pin[2],
                 "south": pin[1] - die[1], "north": die[3] - pin[3]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 0.01 else "inside"


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    return ""


if design == "stc_bank":
    plan = [(r"ring_in_|ring_rst_n|ring_clk", "west", "M4"), (r"ring_out_", "east", "M4"), (r".*", "north", "M5")]
else:
    tables = [m for m in macros if m.getMaster().getName() == "fakeram7_2048x39"]
    banks = [m for m in macros if m.getMaster().getName() == "stc_bank"]
    west_end = min(microns(b.getBBox().xMin()) for b in banks) if banks else middle
    table_left = min(microns(m.getBBox().xMin()) for m in tables) if tables else middle
    plan = [(r"req[01]_|rst_n|ring_in_|ring_rst_n|ring_clk|scan_in|scan_en|test_mode", "west", "M4"),
            (r"axi_|ring_out_|scan_out", "east", "M4"),
            (r"rsp[01]_", "south", "M5"), (r"dep_", "north", "M5"), (r"clk", "north", "M5")]
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if not check(bterm.getFirstPinPlacementStatus() != "NONE", f"port {name} is not placed"):
        continue
    for pattern, edge, layer in plan:
        if re.match(pattern + "$" if pattern in ("clk",) else pattern, name):
            check(pin_edge(bterm) == edge, f"port {name} is on the {pin_edge(bterm)} edge, planned {edge}")
            check(pin_layer(bterm) == layer, f"port {name} is on {pin_layer(bterm)}, planned {layer}")
            pin = box_um(bterm.getBBox())
            centre = (pin[0] + pin[2]) / 2
            if name == "clk":
                check(abs(centre - (die[0] + die[2]) / 2) < 2.0, "clk is not at the centre of the north edge")
            if design == "stc_top" and edge == "south":
                check(centre < west_end, f"port {name} is not at the west end")
            if design == "stc_top" and name.startswith("dep_"):
                check(centre > table_left, f"port {name} is not above the table")
            break

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

tech = database.getTech()
top_layer = tech.findLayer(limits["routing"]["top_layer"]).getRoutingLevel()
top_supply = tech.findLayer(limits["routing"]["top_supply_layer"]).getRoutingLevel()
flow_top = block.getMaxRoutingLayer()
check(0 < flow_top <= top_layer,
      f"the flow routes up to routing level {flow_top}, the limit is {limits['routing']['top_layer']}")
for bterm in block.getBTerms():
    layer = pin_layer(bterm)
    if layer and bterm.getSigType() not in ("POWER", "GROUND"):
        check(tech.findLayer(layer).getRoutingLevel() <= top_layer, f"port {bterm.getName()} is on {layer}")
for net in block.getNets():
    limit = top_supply if net.getSigType() in ("POWER", "GROUND") else top_layer
    for swire in net.getSWires():
        for wire_box in swire.getWires():
            layer = wire_box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                failures.append(f"net {net.getName()} has wires on {layer.getName()}")
                break
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                failures.append(f"net {net.getName()} is routed on {layer.getName()}")
                break

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def scan_loads(net, through_gates=False):
    """Scan flops and other cells fed by a net, seen through buffers (and
    the chain's input gate when the net comes from a port)."""
    flops, others, pending = [], [], [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif re.match(r"(BUF|HB)", master) or (through_gates and master.startswith("AND2")):
                others.append(inst)
                pending.append(inst.findITerm("Y").getNet())
    return flops, others


scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDFH")}
on_chains = set()
chains = []
for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
    match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
    if not match:
        continue
    flops, others = scan_loads(bterm.getNet(), through_gates=True)
    through_bank = any(it.getInst().getMaster().isBlock() for it in bterm.getNet().getITerms()) or any(
        it.getInst().getMaster().isBlock() for other in others for it in other.findITerm("Y").getNet().getITerms())
    if through_bank and not flops:
        continue
    chain = []
    while len(flops) == 1:
        flop = flops[0]
        if flop.getName() in on_chains:
            break
        chain.append(flop)
        on_chains.add(flop.getName())
        flops, others = scan_loads(flop.findITerm("QN").getNet())
    chains.append((int(match.group(1)), chain))

if not chains or all(not chain for _, chain in chains):
    failures.append("no scan chain is stitched")
for number, chain in chains:
    clocks = {clock_of(flop) for flop in chain}
    notes.append(f"chain {number}: {len(chain)} flip-flops on {', '.join(sorted(map(str, clocks)))}")
    check(chain, f"scan chain {number} holds no flip-flop")
    check(len(chain) <= CHAIN_LIMIT, f"scan chain {number} holds {len(chain)} flip-flops, over {CHAIN_LIMIT}")
    check(len(clocks) <= 1, f"scan chain {number} mixes the clocks {sorted(map(str, clocks))}")
missing = scan_flops - on_chains
check(not missing, f"{len(missing)} scan flip-flops on no chain, for example {sorted(missing)[:3]}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FAIL {failure}")
print(f"floorplan check of {design}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
sys.exit(1 if failures else 0)
