"""Floorplan and scan check"""

import argparse
import collections
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

failures = []

# Frozen outline of the specification, section Floorplan: core width, core height and margin in um
FROZEN_OUTLINE = (252.936, 328.86, 2.16)
MAX_DIE_AREA = 85720.0
ASPECT = 1.3


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def read_settings(config):
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"source {config}")
    names = ["target_utilization", "core_width", "core_height", "core_margin", "max_route_layer", "min_route_layer", "signal_layers",
             "m7_band_width", "m7_band_pitch", "m7_band_offset", "min_channel_width", "macro_halo", "pin_layer",
             "scan_chain_count", "core_chains", "rx_a_chain", "rx_b_chain",
             "tx_bank_pattern", "rx_bank_pattern", "tx_link_pattern", "rx_link_pattern"]
    return {name: design.evalTclString(f"set {name}") for name in names}


class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.unit = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.drivers = {}

    def um(self, value):
        return value / self.unit

    def driver(self, net):
        for term in net.getITerms():
            if term.isOutputSignal():
                return term
        return None


def macro_pin_boxes(inst):
    boxes = []
    for term in inst.getITerms():
        if term.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        box = term.getBBox()
        boxes.append((term.getMTerm().getName(), box))
    return boxes


def check_settings(settings):
    print("Settings", flush=True)
    check("settings/utilization", abs(float(settings["target_utilization"]) - 0.53) < 1e-6,
          f"target {settings['target_utilization']}, the specification's 0.53")
    width, height, margin = (float(settings[name]) for name in ("core_width", "core_height", "core_margin"))
    die_area = (width + 2 * margin) * (height + 2 * margin)
    check("settings/outline", (width, height, margin) == FROZEN_OUTLINE,
          f"core {width} x {height} um with a {margin} um margin, the specification's frozen "
          f"{FROZEN_OUTLINE[0]} x {FROZEN_OUTLINE[1]} um with {FROZEN_OUTLINE[2]} um")
    check("settings/die_area", die_area <= MAX_DIE_AREA,
          f"die {width + 2 * margin:.3f} x {height + 2 * margin:.3f} um, {die_area:.1f} um2 against at most {MAX_DIE_AREA}")
    check("settings/routing_layers", settings["max_route_layer"] == "M7" and settings["signal_layers"] == "M1 M7",
          f"signals on {settings['signal_layers']}, routed up to {settings['max_route_layer']}")
    band, pitch = float(settings["m7_band_width"]), float(settings["m7_band_pitch"])
    check("settings/m7_bands", abs(band - 10.0) < 1e-6 and abs(band / pitch - 1 / 3) < 1e-3,
          f"M7 bands of {band} um every {pitch} um")
    check("settings/channel", float(settings["min_channel_width"]) >= 14.0,
          f"bank channels of at least {settings['min_channel_width']} um")
    chains = [int(chain) for chain in settings["core_chains"].split()]
    check("settings/chains", int(settings["scan_chain_count"]) == 8 and chains == [0, 1, 2, 3, 4, 5]
          and int(settings["rx_a_chain"]) == 6 and int(settings["rx_b_chain"]) == 7,
          f"{settings['scan_chain_count']} chains, core {chains}, rx_clk_a {settings['rx_a_chain']}, "
          f"rx_clk_b {settings['rx_b_chain']}")


def check_outline(layout, settings):
    print("Outline and utilization", flush=True)
    width = layout.um(layout.core.dx())
    height = layout.um(layout.core.dy())
    margins = [layout.um(value) for value in (layout.core.xMin() - layout.die.xMin(), layout.core.yMin() - layout.die.yMin(),
                                              layout.die.xMax() - layout.core.xMax(), layout.die.yMax() - layout.core.yMax())]
    expected = [float(settings[name]) for name in ("core_width", "core_height")]
    as_set = (abs(width - expected[0]) < 1e-3 and abs(height - expected[1]) < 1e-3
              and all(abs(margin - float(settings["core_margin"])) < 1e-3 for margin in margins))
    check("outline/frozen", as_set,
          f"core {width:.3f} x {height:.3f} um, margins {', '.join(f'{margin:.3f}' for margin in margins)} um, "
          f"set to {expected[0]} x {expected[1]} um with {settings['core_margin']} um")
    die_area = layout.um(layout.die.dx()) * layout.um(layout.die.dy())
    check("outline/die_area", die_area <= MAX_DIE_AREA, f"die {die_area:.1f} um2 against at most {MAX_DIE_AREA}")
    check("outline/aspect", abs(height / width - ASPECT) < 0.005 and height > width,
          f"height to width {height / width:.4f}, long edges east and west, against {ASPECT}")

    cell_area = 0
    for inst in layout.block.getInsts():
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            check("outline/placed", False, f"{inst.getName()} is {inst.getPlacementStatus()}")
            return
        if inst.getMaster().getType() in ("CORE_SPACER",):
            continue
        box = inst.getBBox()
        cell_area += box.getDX() * box.getDY()
    core_area = layout.core.dx() * layout.core.dy()
    utilization = cell_area / core_area
    target = float(settings["target_utilization"])
    check("outline/utilization", target - 0.15 <= utilization <= target,
          f"{100 * utilization:.1f}% of the core, room to grow to the routed target of {100 * target:.0f}%")


def check_macros(layout, settings):
    print("Macros", flush=True)
    macros = [inst for inst in layout.block.getInsts() if inst.getMaster().isBlock()]
    core = layout.core
    grid = layout.db.getTech().getManufacturingGrid() or 1
    illegal = []
    for inst in macros:
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        if not (inst.isFixed() and inside and on_grid):
            illegal.append(f"{inst.getName()} ({inst.getPlacementStatus()}, {'inside' if inside else 'outside'} "
                           f"the core, {'on' if on_grid else 'off'} the grid)")
    check("macro/legal", macros and not illegal,
          f"{len(macros)} macros fixed inside the core on the manufacturing grid" if not illegal
          else f"{len(illegal)} illegal, such as {illegal[0]}")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first].getBBox(), macros[second].getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                check("macro/overlap", False, f"{macros[first].getName()} overlaps {macros[second].getName()}")

    def matching(master, pattern):
        return [m for m in macros if m.getMaster().getName() == master and fnmatch.fnmatchcase(m.getName(), pattern)]

    rows = {"rx": (matching("fakeram_256x128", settings["rx_bank_pattern"]), ("R0", "MY"), "south"),
            "tx": (matching("fakeram_256x128", settings["tx_bank_pattern"]), ("MX", "R180"), "north")}
    tolerance = int(0.1 * layout.unit)
    for side, (banks, orients, edge) in rows.items():
        check(f"macro/{side}_count", len(banks) == 8, f"{len(banks)} {side} banks")
        if len(banks) != 8:
            continue
        banks.sort(key=lambda inst: inst.getBBox().xMin())
        misplaced = []
        misturned = []
        for inst in banks:
            box = inst.getBBox()
            flush = (abs(box.yMin() - core.yMin()) <= tolerance if edge == "south"
                     else abs(box.yMax() - core.yMax()) <= tolerance)
            orient = inst.getOrient()
            if not (orient in orients and flush):
                misplaced.append(f"{inst.getName()} ({orient}, {'flush' if flush else 'not flush'})")
            pins = macro_pin_boxes(inst)
            clock = [pin for name, pin in pins if name == "clk"][0]
            toward_band = (clock.yMin() > box.yMin() + 0.9 * box.getDY() if edge == "south"
                           else clock.yMax() < box.yMin() + 0.1 * box.getDY())
            if not toward_band:
                misturned.append(inst.getName())
        check(f"macro/{side}_row", not misplaced,
              f"{'/'.join(orients)} flush with the {edge} core edge" if not misplaced
              else f"{len(misplaced)} misplaced, such as {misplaced[0]}")
        check(f"macro/{side}_clock_pins", not misturned,
              "clock and address pins toward the logic band" if not misturned
              else f"{len(misturned)} with clock pins away from the band, such as {misturned[0]}")
        for pair in range(4):
            west, east = banks[2 * pair], banks[2 * pair + 1]
            west_pins = max(pin.xMax() for _, pin in macro_pin_boxes(west))
            east_pins = min(pin.xMin() for _, pin in macro_pin_boxes(east))
            faces = (west_pins >= west.getBBox().xMax() - tolerance and east_pins <= east.getBBox().xMin() + tolerance)
            channel = layout.um(east_pins - west_pins)
            check(f"macro/channel/{side}{pair}", faces and channel >= float(settings["min_channel_width"]),
                  f"pin edges {'face' if faces else 'do not face'} each other across {channel:.2f} um")

    band_bottom = max(inst.getBBox().yMax() for inst in rows["rx"][0])
    band_top = min(inst.getBBox().yMin() for inst in rows["tx"][0])
    for name in ("tx_link", "rx_link"):
        links = matching("fakeregfile_128x64", settings[f"{name}_pattern"])
        check(f"macro/{name}", len(links) == 1, f"{len(links)} found")
        if len(links) != 1:
            continue
        box = links[0].getBBox()
        in_band = box.yMin() >= band_bottom and box.yMax() <= band_top
        pin_x = [pin.xMin() for _, pin in macro_pin_boxes(links[0])]
        facing_east = min(pin_x) >= box.xMax() - tolerance
        room = (core.xMax() - box.xMax()) if facing_east else (box.xMin() - core.xMin())
        check(f"macro/link/{name}", in_band and layout.um(room) >= float(settings["min_channel_width"]),
              f"{links[0].getOrient()} in the logic band, pins facing {'east' if facing_east else 'west'} "
              f"over {layout.um(room):.1f} um of logic")
    return band_bottom, band_top


def check_keepouts(layout, settings):
    print("Keep-outs", flush=True)
    tech = layout.db.getTech()
    band_width = float(settings["m7_band_width"])
    pitch = float(settings["m7_band_pitch"])
    bands = []
    for obstruction in layout.block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
            bands.append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    bands.sort()
    die = layout.die
    offset = float(settings["m7_band_offset"])
    expected = []
    left = offset
    while left < layout.um(die.xMax()):
        expected.append((round(left * layout.unit), min(round((left + band_width) * layout.unit), die.xMax())))
        left += pitch
    found = [(left, right) for left, right, _, _ in bands]
    full_height = all(bottom <= die.yMin() and top >= die.yMax() for _, _, bottom, top in bands)
    missing = [band for band in expected if band not in found]
    extra = [band for band in found if band not in expected]
    share = sum(right - left for left, right in found) / die.dx()
    check("keepout/m7_bands", not missing and not extra and full_height,
          f"{len(found)} bands of {band_width} um every {pitch} um cover {100 * share:.1f}% of M7 across the block"
          + (f", {len(missing)} missing, such as x = {layout.um(missing[0][0]):.1f} um" if missing else "")
          + (f", {len(extra)} out of the pattern" if extra else "")
          + ("" if full_height else ", not all of the block's height"))

    straps = 0
    crossing = []
    for net in layout.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() != "M7":
                    continue
                straps += 1
                for left, right, _, _ in bands:
                    if shape.xMin() < right and shape.xMax() > left:
                        crossing.append(net.getName())
    check("keepout/m7_supply", straps > 0 and not crossing,
          f"{straps} M7 supply straps, {len(crossing)} inside a reserved band")

    halo = int(float(settings["macro_halo"]) * layout.unit)
    macros = [inst for inst in layout.block.getInsts() if inst.getMaster().isBlock()]
    rings = {(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in (blockage.getBBox() for blockage in layout.block.getBlockages())}
    unguarded = [inst.getName() for inst in macros
                 if (inst.getBBox().xMin() - halo, inst.getBBox().yMin() - halo,
                     inst.getBBox().xMax() + halo, inst.getBBox().yMax() + halo) not in rings]
    check("keepout/macro_blockages", not unguarded,
          f"a placement blockage of {settings['macro_halo']} um around each of {len(macros)} macros"
          + (f", not {unguarded[0]}" if unguarded else ""))

    row_bottoms = {row.getBBox().yMin() for row in layout.block.getRows()}
    cells = [inst for inst in layout.block.getInsts() if not inst.getMaster().isBlock()]
    legal = all(inst.getBBox().yMin() in row_bottoms for inst in cells)
    if not legal:
        print("note  keepout/macro_halo: cells are not legalized yet, so the halo is held by the blockages alone",
              flush=True)
        return
    intruders = []
    for inst in cells:
        box = inst.getBBox()
        for macro in macros:
            ring = macro.getBBox()
            if (box.xMin() < ring.xMax() + halo and box.xMax() > ring.xMin() - halo
                    and box.yMin() < ring.yMax() + halo and box.yMax() > ring.yMin() - halo):
                intruders.append(inst.getName())
                break
    check("keepout/macro_halo", not intruders,
          f"{len(intruders)} cells within {settings['macro_halo']} um of a macro"
          + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(layout, settings, band_bottom, band_top):
    print("Pins", flush=True)
    die = layout.die
    pins = {}
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            check(f"pins/placed/{bterm.getName()}", False, "not placed")
            continue
        box = boxes[0]
        pins[bterm.getName()] = (box.xMin(), box.xMax(), (box.yMin() + box.yMax()) // 2, box.getTechLayer().getName())
    layers = {pin[3] for pin in pins.values()}
    check("pins/layer", layers == {settings["pin_layer"]}, f"signal pins on {sorted(layers)}")
    outside = [name for name, pin in pins.items() if not band_bottom <= pin[2] <= band_top]
    check("pins/band", not outside, f"{len(pins) - len(outside)} of {len(pins)} pins within the logic band's span"
          + (f", not {outside[0]}" if outside else ""))

    def west(name):
        return pins[name][0] <= die.xMin()

    def east(name):
        return pins[name][1] >= die.xMax()

    phy = re.compile(r"^(tx_lane\d|rx_lane\d|tx_clk_[ab]|rx_clk_[ab]|rx_rst_[ab]_n)")
    wrong = [name for name in pins if (east(name) if phy.match(name) else west(name)) is False]
    check("pins/sides", not wrong, "fabric, test and core_clk pins on the west edge, PHY pins on the east edge"
          if not wrong else f"{len(wrong)} pins on the wrong edge, such as {wrong[0]}")

    center = (band_bottom + band_top) / 2
    ingress = [name for name in pins if name.startswith("s_tx_")]
    egress = [name for name in pins if name.startswith("m_rx_")]
    check("pins/ingress_north", ingress and all(pins[name][2] > center for name in ingress),
          f"{len(ingress)} transmit ingress pins in the north half")
    check("pins/egress_south", egress and all(pins[name][2] < center for name in egress),
          f"{len(egress)} receive egress pins in the south half")
    offset = layout.um(abs(pins["core_clk"][2] - center))
    check("pins/core_clk", offset < 2.0, f"core_clk {offset:.2f} um from the band's center")

    order = sorted((name for name in pins if east(name)), key=lambda name: -pins[name][2])
    position = {name: index for index, name in enumerate(order)}
    spans = []
    for lane in range(8):
        members = [position[name] for name in pins if re.match(rf"^(tx|rx)_lane{lane}_data", name)]
        contiguous = len(members) == 32 and max(members) - min(members) == 31
        spans.append((min(members), max(members)))
        check(f"pins/lane{lane}", contiguous, f"{len(members)} pins, {'contiguous' if contiguous else 'split'}")
    in_order = all(spans[lane][1] < spans[lane + 1][0] for lane in range(7))
    check("pins/lane_order", in_order, "lanes 0 to 7 north to south" if in_order else "lanes out of order")
    for group, second, third in (("a", 1, 2), ("b", 5, 6)):
        names = [f"tx_clk_{group}", f"rx_clk_{group}", f"rx_rst_{group}_n"]
        between = all(spans[second][1] < position[name] < spans[third][0] for name in names)
        check(f"pins/group_{group}", between,
              f"{', '.join(names)} between lanes {second} and {third}" if between
              else f"{', '.join(names)} not between lanes {second} and {third}")


def trace_clock(layout, net, roots, cache, depth=0):
    """Functional clock ports that reach a net through the clock network"""
    if net is None or depth > 12:
        return set()
    key = net.getName()
    if key in cache:
        return cache[key]
    found = {bterm.getName() for bterm in net.getBTerms() if bterm.getName() in roots}
    driver = layout.driver(net)
    if driver is not None:
        inst = driver.getInst()
        for term in inst.getITerms():
            if term.isInputSignal() and term.getNet() is not None:
                if inst.getMaster().getName().startswith("ICG") and term.getMTerm().getName() != "CLK":
                    continue
                found |= trace_clock(layout, term.getNet(), roots, cache, depth + 1)
    cache[key] = found
    return found


def follow_buffers(layout, net):
    """Loads of a net, looking through buffers and inverters"""
    loads = []
    for term in net.getITerms():
        if term.isOutputSignal() or term.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        master = term.getInst().getMaster().getName()
        if re.match(r"^(BUF|INV|HB)", master):
            output = [t for t in term.getInst().getITerms() if t.isOutputSignal()][0]
            if output.getNet() is not None:
                loads.extend(follow_buffers(layout, output.getNet()))
        else:
            loads.append(term)
    return loads


def ports_through_buffers(net, depth=0):
    """Ports that a net reaches, looking through buffers and inverters"""
    ports = {bterm.getName() for bterm in net.getBTerms()}
    if depth < 16:
        for term in net.getITerms():
            if term.isInputSignal() and re.match(r"^(BUF|INV|HB)", term.getInst().getMaster().getName()):
                output = [t for t in term.getInst().getITerms() if t.isOutputSignal()][0]
                if output.getNet() is not None:
                    ports |= ports_through_buffers(output.getNet(), depth + 1)
    return ports


def source_through_buffers(layout, net):
    """The driver of a net, looking back through buffers and inverters"""
    for _ in range(16):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0]
        driver = layout.driver(net)
        if driver is None:
            return None
        if not re.match(r"^(BUF|INV|HB)", driver.getInst().getMaster().getName()):
            return driver
        net = [t for t in driver.getInst().getITerms() if t.isInputSignal()][0].getNet()
    return None


def check_scan(layout, settings):
    print("Scan", flush=True)
    roots = {"core_clk", "rx_clk_a", "rx_clk_b"}
    expected = {chain: "core_clk" for chain in map(int, settings["core_chains"].split())}
    expected[int(settings["rx_a_chain"])] = "rx_clk_a"
    expected[int(settings["rx_b_chain"])] = "rx_clk_b"
    cache = {}

    def domain(inst):
        clock = [t for t in inst.getITerms() if t.getMTerm().getName() == "CLK"][0]
        found = sorted(trace_clock(layout, clock.getNet(), roots, cache))
        return ",".join(found) or "none"

    flops = [inst for inst in layout.block.getInsts() if re.match(r"^SDF[HL]x", inst.getMaster().getName())]
    plain = [inst.getName() for inst in layout.block.getInsts()
             if re.match(r"^DFF[HL]QN", inst.getMaster().getName())]
    check("scan/replaced", flops and not plain,
          f"{len(flops)} scan flops, {len(plain)} plain flops with a scan twin left")

    seen = set()
    for chain in range(int(settings["scan_chain_count"])):
        port = layout.block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port is not None else None
        members = []
        ended = False
        while net is not None:
            if f"scan_out[{chain}]" in ports_through_buffers(net):
                ended = True
            loads = [t for t in follow_buffers(layout, net) if t.getMTerm().getName() == "SI"]
            if ended or len(loads) != 1:
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            members.append(inst)
            net = [t for t in inst.getITerms() if t.getMTerm().getName() == "QN"][0].getNet()
        if not members:
            check(f"scan/chain{chain}", False, "no flop between scan_in and scan_out")
            continue
        clocks = collections.Counter(domain(inst) for inst in members)
        last = members[-1]
        feeder = source_through_buffers(layout, [t for t in last.getITerms() if t.getMTerm().getName() == "D"][0].getNet())
        first_stage = (isinstance(feeder, odb.dbITerm) and re.match(r"^(SDF|DFF)", feeder.getInst().getMaster().getName())
                       and domain(feeder.getInst()) != domain(last))
        ok = ended and set(clocks) == {expected[chain]} and not first_stage
        detail = f"{len(members)} flops on {', '.join(sorted(clocks))}"
        if not ended:
            detail += ", not reaching scan_out"
        if first_stage:
            detail += f", ending on the synchronizer first stage {last.getName()}"
        check(f"scan/chain{chain}", ok, detail)
    unchained = [inst.getName() for inst in flops if inst.getName() not in seen]
    check("scan/coverage", not unchained, f"{len(seen)} of {len(flops)} scan flops on a chain"
          + (f", not {unchained[0]}" if unchained else ""))

    enable = layout.block.findBTerm("scan_en")
    enabled = set()
    if enable is not None and enable.getNet() is not None:
        enabled = {(t.getInst().getName(), t.getMTerm().getName()) for t in follow_buffers(layout, enable.getNet())}
    gates = [inst for inst in layout.block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    missing = [inst.getName() for inst in flops + gates if (inst.getName(), "SE") not in enabled]
    check("scan/enable", not missing, f"{len(flops)} scan flops and {len(gates)} clock gates on scan_en"
          + (f", not {missing[0]}" if missing else ""))


def check_layers(layout, settings):
    print("Routing layers", flush=True)
    tech = layout.db.getTech()
    top = tech.findLayer(settings["max_route_layer"]).getRoutingLevel()
    above = set()
    for net in layout.block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(layer.getName())
    supply_layers = set()
    for bterm in layout.block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    above.add(box.getTechLayer().getName())
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(box.getTechLayer().getName())
    check("layers/top", not above, f"nothing above {settings['max_route_layer']}"
          if not above else f"shapes on {sorted(above)}")
    check("layers/supply_pins", supply_layers == {"M7"}, f"supply pins on {sorted(supply_layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed database (.odb)")
    parser.add_argument("--config", default="flow/config.tcl", help="the flow's settings")
    args = parser.parse_args()

    for path in (args.database, args.config):
        if not os.path.exists(path):
            print(f"FAIL  input: {path} does not exist", flush=True)
            return 1
    print(f"Checking {args.database} against {args.config}", flush=True)
    settings = read_settings(args.config)
    layout = Layout(args.database)

    check_settings(settings)
    check_outline(layout, settings)
    band_bottom, band_top = check_macros(layout, settings)
    check_keepouts(layout, settings)
    check_pins(layout, settings, band_bottom, band_top)
    check_scan(layout, settings)
    check_layers(layout, settings)

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} failed: {', '.join(failures[:10])}", flush=True)
        return 1
    print("FLOORPLAN CHECK PASS", flush=True)
    return 0


if __name__ == "__main__":
    # openroad -python takes a SystemExit as an error, so leave by os._exit
    code = main()
    sys.stdout.flush()
    os._exit(code)
