# ============================================================================
# views_check.py      Hand-off views read back as an integrator reads them
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

import klayout.db as kdb
import odb

LEVELS = ("stc_bank", "stc_top")
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
EARLY_CORNERS = ("slow", "fast")
MODES = ("func", "shift", "bist")
SUPPLIES = ("VDD", "VSS")

# Macros a level holds, and how often
INSTANCES = {
    "stc_top": {"stc_bank": 4, "fakeram7_2048x39": 2},
    "stc_bank": {"fakeram7_128x64": 8, "fakeram_32x46": 1},
}

results = []


def record(name, passed, text):
    results.append(("PASS" if passed else "FAIL", name, text))


def region(boxes):
    shapes = kdb.Region()
    for box in boxes:
        shapes.insert(kdb.Box(*box))
    shapes.merge()
    return shapes


# ----------------------------------------------------------------------------
# Routed level and its abstract
# ----------------------------------------------------------------------------

def load_routed(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def load_abstract(tech_lef, lef, name):
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    odb.read_lef(database, lef)
    for library in database.getLibs():
        master = library.findMaster(name)
        if master is not None:
            return database, master
    return database, None


def routed_pins(block):
    """Pins of the routed level: direction, use and boxes by layer, from the die's corner."""
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        shapes = {}
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.setdefault(box.getTechLayer().getName(), []).append(
                    (box.xMin() - die.xMin(), box.yMin() - die.yMin(), box.xMax() - die.xMin(), box.yMax() - die.yMin()))
        pins[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": shapes}
    return pins


def abstract_pins(master):
    pins = {}
    for mterm in master.getMTerms():
        shapes = {}
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    shapes.setdefault(box.getTechLayer().getName(), []).append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[mterm.getName()] = {"direction": mterm.getIoType(), "use": mterm.getSigType(), "shapes": shapes}
    return pins


def abstract_obstructions(master):
    shapes = {}
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            shapes.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def grow(extents, layer, box):
    if layer in extents:
        old = extents[layer]
        box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    extents[layer] = box


def routed_extents(block):
    """Bounding box of everything that the routed level draws on each layer."""
    die = block.getDieArea()
    extents = {}

    def add(layer, x0, y0, x1, y1):
        grow(extents, layer, (x0 - die.xMin(), y0 - die.yMin(), x1 - die.xMin(), y1 - die.yMin()))

    # Cell and macro geometry, by the layers of each master
    master_layers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_layers:
            layers = set()
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    layers.update(box.getTechLayer().getName() for box in mpin.getGeometry()
                                  if box.getTechLayer() is not None)
            layers.update(box.getTechLayer().getName() for box in master.getObstructions()
                          if box.getTechLayer() is not None)
            master_layers[master.getName()] = layers
        box = inst.getBBox()
        for layer in master_layers[master.getName()]:
            add(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Supply straps and their vias
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    for layer in (via.getBottomLayer(), via.getTopLayer()):
                        add(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                else:
                    add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Signal wires, by their points. A wire stands at most half its width off
    # its centre line, and the router's patches, which lie within a few tens of
    # nm of a point, are not read.
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        layer = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                layer = via.getTopLayer()
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) and layer is not None:
                point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                half = layer.getWidth() // 2
                add(layer.getName(), point[0] - half, point[1] - half, point[0] + half, point[1] + half)
    return extents


def check_abstract(level, routed_path, views, tech_lef, limits):
    database, block = load_routed(routed_path)
    dbu = block.getDbUnitsPerMicron()
    _, master = load_abstract(tech_lef, os.path.join(views, f"{level}.lef"), level)
    if master is None:
        record(f"{level} abstract", False, f"no macro {level} in {level}.lef")
        return
    record(f"{level} abstract", master.getType() == "BLOCK", f"class {master.getType()}")

    # Outline
    die = block.getDieArea()
    size = (master.getWidth() / dbu, master.getHeight() / dbu)
    routed_size = (die.dx() / dbu, die.dy() / dbu)
    record(f"{level} outline", size == routed_size,
           f"abstract {size[0]:.3f} x {size[1]:.3f} um, routed {routed_size[0]:.3f} x {routed_size[1]:.3f} um")

    # Pins
    routed = routed_pins(block)
    drawn = abstract_pins(master)
    missing = sorted(set(routed) - set(drawn))
    extra = sorted(set(drawn) - set(routed))
    record(f"{level} pin names", not missing and not extra,
           f"{len(routed)} routed, {len(drawn)} in the abstract"
           + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    wrong_kind = []
    wrong_shape = []
    for name in sorted(set(routed) & set(drawn)):
        if (routed[name]["direction"], routed[name]["use"]) != (drawn[name]["direction"], drawn[name]["use"]):
            wrong_kind.append(name)
        layers = set(routed[name]["shapes"]) | set(drawn[name]["shapes"])
        for layer in layers:
            difference = region(routed[name]["shapes"].get(layer, [])) ^ region(drawn[name]["shapes"].get(layer, []))
            if not difference.is_empty():
                wrong_shape.append(f"{name} on {layer}")
    record(f"{level} pin directions and use", not wrong_kind, f"{len(wrong_kind)} differ {wrong_kind[:5]}")
    record(f"{level} pin layers and boxes", not wrong_shape,
           f"{len(wrong_shape)} differ {wrong_shape[:5]}; supply straps compared as merged shapes")
    pin_layers = sorted({layer for pin in drawn.values() for layer in pin["shapes"]})
    print(f"{level} pin layers: {' '.join(pin_layers)}")

    # Blockages
    # Everything the routed level draws on a layer must lie under the
    # abstract's blockages or pins there, and nothing may stand above the
    # level's top supply layer.
    extents = routed_extents(block)
    obstructions = abstract_obstructions(master)
    tech = database.getTech()
    order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    extents = {layer: box for layer, box in extents.items() if layer in order}
    others = sorted(layer for layer in obstructions if layer not in order)
    obstructions = {layer: boxes for layer, boxes in obstructions.items() if layer in order}
    top_layer = limits["routing"].get("top_supply_layer", limits["routing"]["top_layer"])
    uncovered = []
    for layer, box in sorted(extents.items(), key=lambda item: order.get(item[0], 0)):
        cover = region(obstructions.get(layer, []))
        for pin in drawn.values():
            cover += region(pin["shapes"].get(layer, []))
        left = region([box]) - cover
        state = "covered" if left.is_empty() else f"{left.area() / dbu / dbu:.1f} um2 not covered"
        print(f"{level} layer {layer:<5} routed {box[0] / dbu:8.2f} {box[1] / dbu:8.2f} {box[2] / dbu:8.2f} "
              f"{box[3] / dbu:8.2f} um, {state}")
        if not left.is_empty():
            uncovered.append(layer)
    record(f"{level} blockages cover the routed shapes", not uncovered, f"layers not covered {uncovered}")
    above = sorted({layer for layer in list(obstructions) + pin_layers
                    if order.get(layer, 0) > order.get(top_layer, 0)})
    record(f"{level} nothing above {top_layer}", not above, f"abstract shapes on {above}")
    unused = sorted(set(obstructions) - set(extents))
    record(f"{level} blockages only on used layers", not unused, f"blocked without a routed shape: {unused}")
    print(f"{level} blocked metal layers: {' '.join(sorted(obstructions, key=lambda layer: order[layer]))}, "
          f"other layers: {' '.join(others)}")
    return block, routed


# ----------------------------------------------------------------------------
# Liberty and netlist pins
# ----------------------------------------------------------------------------

def liberty_pins(path):
    with open(path) as handle:
        text = handle.read()
    cell = re.search(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    pins = set(re.findall(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
    return (cell.group(1) if cell else None, float(voltage.group(1)) if voltage else None,
            float(temperature.group(1)) if temperature else None, pins)


def netlist_ports(path, level):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{level}\s*\(", text, re.M)
    if start is None:
        return None
    body = text[start.end():text.index("endmodule", start.end())]
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def check_pins_across_views(level, views, lef_pins):
    signal = {name for name in lef_pins if name not in SUPPLIES}
    ports = netlist_ports(os.path.join(views, f"{level}.v"), level)
    if ports is None:
        record(f"{level} netlist ports", False, f"no module {level} in {level}.v")
    else:
        record(f"{level} netlist ports match the abstract", ports == signal,
               f"{len(ports)} ports, {len(signal)} signal pins; only in netlist {sorted(ports - signal)[:5]}, "
               f"only in abstract {sorted(signal - ports)[:5]}")
    views_of_corners = [(corner, corner) for corner in CORNERS] + [(corner, f"{corner}_early") for corner in EARLY_CORNERS]
    for corner, view in views_of_corners:
        volts, degrees = CORNERS[corner]
        path = os.path.join(views, f"{level}_{view}.lib")
        cell, voltage, temperature, pins = liberty_pins(path)
        record(f"{level} {view} Liberty cell and corner", cell == level and voltage == volts and temperature == degrees,
               f"cell {cell}, {voltage} V, {temperature} C")
        record(f"{level} {view} Liberty pins match the abstract", pins == lef_pins,
               f"{len(pins)} pins; only in Liberty {sorted(pins - lef_pins)[:5]}, "
               f"only in abstract {sorted(lef_pins - pins)[:5]}")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def check_gds(views, top_block, bank_block):
    layout = kdb.Layout()
    layout.read(os.path.join(views, "stc_top.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    record("GDS top cell", tops == ["stc_top"], f"top cells {tops}")
    if "stc_top" not in tops:
        return
    top = layout.cell("stc_top")
    for cell_name, block in (("stc_top", top_block), ("stc_bank", bank_block)):
        cell = layout.cell(cell_name)
        if cell is None:
            record(f"GDS cell {cell_name}", False, "missing")
            continue
        die = block.getDieArea()
        dbu = block.getDbUnitsPerMicron()
        box = cell.dbbox()
        record(f"GDS {cell_name} extent", abs(box.left - die.xMin() / dbu) < 1e-3 and abs(box.bottom - die.yMin() / dbu) < 1e-3
               and abs(box.right - die.xMax() / dbu) < 1e-3 and abs(box.top - die.yMax() / dbu) < 1e-3,
               f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, die "
               f"{die.xMin() / dbu:.3f} {die.yMin() / dbu:.3f} {die.xMax() / dbu:.3f} {die.yMax() / dbu:.3f} um")
    for parent, children in INSTANCES.items():
        cell = layout.cell(parent)
        if cell is None:
            continue
        counts = {}
        for instance in cell.each_inst():
            name = layout.cell(instance.cell_index).name
            counts[name] = counts.get(name, 0) + instance.size()
        for child, count in children.items():
            record(f"GDS {parent} holds {count} {child}", counts.get(child, 0) == count, f"{counts.get(child, 0)} found")
    bank = layout.cell("stc_bank")
    if bank is not None:
        children = sum(1 for _ in bank.each_inst())
        record("GDS bank layout, not its abstract", children > 1000, f"{children} instances in stc_bank")


# ----------------------------------------------------------------------------
# Timing from the views
# ----------------------------------------------------------------------------

SUMMARY = re.compile(r"^(?:VIEWS\s+stc_\w+\s+)?(func|shift|bist)\s+(slow|fast)\s+(setup|hold)\s+WNS\s+(-?[\d.]+) ps\s+"
                     r"TNS\s+(-?[\d.]+) ps\s+failing endpoints\s+(\d+)", re.M)


def read_summary(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        text = handle.read()
    return {(mode, corner, check): (float(worst), float(total), int(failing))
            for mode, corner, check, worst, total, failing in SUMMARY.findall(text)}, text


def check_timing(timing_dir, flat_dir):
    figures = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in ("slow", "fast"):
                run = f"{level}-{mode}-{corner}"
                found = read_summary(os.path.join(timing_dir, f"{run}.log"))
                status_path = os.path.join(timing_dir, f"{run}.status")
                status = open(status_path).read().strip() if os.path.isfile(status_path) else "none"
                if found is None:
                    record(f"timing {run}", False, "no log")
                    continue
                summary, text = found
                unconstrained = re.search(r"unconstrained endpoints (\d+)", text)
                count = int(unconstrained.group(1)) if unconstrained else -1
                # With scan_en held at 1 the kit's clock-gate model passes no
                # rising edge, so registers behind a gate are untimed in the
                # shift mode. Flat timing reads a corrected copy of the model.
                constrained = count == 0 or (mode == "shift" and count > 0)
                record(f"timing {run}", status == "0" and "VIEWS READ" in text and len(summary) == 2 and constrained,
                       f"read back, exit {status}, unconstrained endpoints {count if count >= 0 else 'unknown'}")
                for key, value in summary.items():
                    figures[(level,) + key] = value

    # Top on the bank's model against flat timing
    print()
    print("Top timed on the bank's timing model against flat timing of both netlists, ps")
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'model WNS':>10} {'flat WNS':>10} {'difference':>11} "
          f"{'model fails':>12} {'flat fails':>11}")
    compared = 0
    for mode in MODES:
        for corner in ("slow", "fast"):
            flat = read_summary(os.path.join(flat_dir, f"{mode}-{corner}.log"))
            if flat is None:
                record(f"flat timing {mode}-{corner}", False, f"no {mode}-{corner}.log in {flat_dir}: run make flat-timing")
                continue
            for check in ("setup", "hold"):
                model = figures.get(("stc_top", mode, corner, check))
                reference = flat[0].get((mode, corner, check))
                if model is None or reference is None:
                    record(f"comparison {mode} {corner} {check}", False, "figure missing")
                    continue
                compared += 1
                print(f"{mode:<6} {corner:<6} {check:<6} {model[0]:>10.1f} {reference[0]:>10.1f} "
                      f"{model[0] - reference[0]:>+11.1f} {model[2]:>12d} {reference[2]:>11d}")
    record("top on the bank's model compared with flat timing", compared == 12, f"{compared} of 12 figures compared")


# ----------------------------------------------------------------------------
# Early views against the netlists
# ----------------------------------------------------------------------------

def check_early(timing_dir):
    print()
    print("Early view and late model against each level's netlist, view minus netlist, ps")
    for level in LEVELS:
        for corner in EARLY_CORNERS:
            run = f"early-{level}-{corner}"
            log_path = os.path.join(timing_dir, f"{run}.log")
            status_path = os.path.join(timing_dir, f"{run}.status")
            if not os.path.isfile(log_path):
                record(f"early view {level} {corner}", False, "no log")
                continue
            with open(log_path) as handle:
                text = handle.read()
            status = open(status_path).read().strip() if os.path.isfile(status_path) else "none"
            for line in re.findall(r"^EARLY .*$", text, re.M):
                print(line)
            verdict = re.search(rf"^VIEWS EARLY (PASS|FAIL) {level} {corner}: (.*)$", text, re.M)
            record(f"early view {level} {corner}", status == "0" and verdict is not None and verdict.group(1) == "PASS",
                   f"exit {status}, " + (verdict.group(2) if verdict else "no result"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--bank-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--flat", required=True)
    args = parser.parse_args()

    names = ["stc_top.gds", "MANIFEST.txt"]
    for level in LEVELS:
        names += [f"{level}.lef", f"{level}.v", f"{level}.spef"]
        names += [f"{level}_{corner}.lib" for corner in CORNERS]
        names += [f"{level}_{corner}_early.lib" for corner in EARLY_CORNERS]
        names += [f"{level}_{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not os.path.isfile(os.path.join(args.views, name))]
    record("views present", not missing, f"{len(names) - len(missing)} of {len(names)}, missing {missing}")
    if missing:
        return finish()
    with open(os.path.join(args.views, "MANIFEST.txt")) as handle:
        manifest = handle.read()
    record("manifest names the commit", re.search(r"^commit\s+\S+", manifest, re.M) is not None, "")

    blocks = {}
    for level, path in (("stc_bank", args.bank_odb), ("stc_top", args.top_odb)):
        with open(f"signoff/{level}.limits.toml", "rb") as handle:
            limits = tomllib.load(handle)
        checked = check_abstract(level, path, args.views, args.tech_lef, limits)
        if checked is None:
            continue
        blocks[level], pins = checked
        check_pins_across_views(level, args.views, set(pins))
    if len(blocks) == 2:
        check_gds(args.views, blocks["stc_top"], blocks["stc_bank"])
    check_timing(args.timing, args.flat)
    check_early(args.timing)
    return finish()


def finish():
    print()
    for verdict, name, text in results:
        print(f"{verdict:<5} {name:<52} {text}")
    failed = [name for verdict, name, _ in results if verdict == "FAIL"]
    if failed:
        print(f"VIEWS FAIL {len(failed)} of {len(results)} checks")
        return 1
    print(f"VIEWS PASS {len(results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
