#!/usr/bin/env python3
"""Lunette-LL floorplan and scan check"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

import tomllib

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"}
PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")
CHANNEL_UM = 5.4
LANE_BAND_UM = 18.9
LANE_CAP = 0.50
CHANNEL_CAP = 0.30
CAP_MARGIN = 0.05
SLVT_SHARE = 0.25


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, ok, what):
        print(f"{'ok  ' if ok else 'FAIL'}  {what}")
        if not ok:
            self.failures += 1



def routed_layers(wire):
    """Layers of a signal net's routed wire, vias' top and bottom layers included"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
        elif op == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
        op = decoder.next()
    return layers

def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_root(net, roots):
    key = net.getName()
    if key in roots:
        return roots[key]
    roots[key] = ""
    root = ""
    for term in net.getBTerms():
        root = term.getName()
    source = driver(net) if not root else None
    if source is not None:
        inst = source.getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if inst.getMaster().getName().startswith("ICG"):
            root = clock_root(inst.findITerm("CLK").getNet(), roots)
        elif len(inputs) == 1 and inputs[0].getNet() is not None:
            root = clock_root(inputs[0].getNet(), roots)
    roots[key] = root
    return root


def next_hop(net, out_port):
    """The next scan flop or the scan output behind a net, past buffers"""
    nets = [net]
    # Hold repair strings buffers ahead of SI pins (six after scan_in[6] on 4_cts.odb).
    for _ in range(32):
        onward = []
        for current in nets:
            if any(term.getName() == out_port for term in current.getBTerms()):
                return "port", None
            for term in current.getITerms():
                if not term.isInputSignal():
                    continue
                inst = term.getInst()
                if term.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
                    return "flop", inst
                if inst.getMaster().getName().startswith(("BUF", "HB")):
                    onward += [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
        nets = onward
    return "end", None


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets")
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--floorplan-db", help="first floorplan, for the starting utilization")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--signoff", default="signoff/lunette_ll.toml", help="sign-off configuration")
    stage = parser.add_mutually_exclusive_group()
    stage.add_argument("--starting", action="store_true", help="the database is from before timing repair")
    stage.add_argument("--routed", action="store_true", help="the database is routed and filled")
    args = parser.parse_args()

    for path in (args.db, args.config, args.signoff):
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            return 1

    check = Checker()
    settings = read_settings(args.config)
    with open(args.signoff, "rb") as handle:
        signoff = tomllib.load(handle)

    print(f"Reading {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    centre_x = (die[0] + die[2]) / 2.0

    insts = list(block.getInsts())
    if args.routed:
        # Fillers and decaps fill the rows after routing and are left out
        # of utilization and density.
        spacers = sum(1 for inst in insts if inst.getMaster().isFiller())
        insts = [inst for inst in insts if not inst.getMaster().isFiller()]
        print(f"{spacers} filler and decap cells left out")
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    print("Die and utilization")
    check.expect(abs(die_width / die_height - 2.0) < 0.01, f"die {die_width:.2f} x {die_height:.2f} um is 2:1")
    target = 100.0 * float(settings["LUNETTE_UTILIZATION"])
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu
    utilization = 100.0 * used / core_area
    # The die is sized at the first floorplan, before placement buffers and
    # sizes cells, so the starting utilization is read there when that
    # database is given, and the placed one is held to the growth window.
    if args.floorplan_db:
        first = odb.dbDatabase.create()
        odb.read_db(first, args.floorplan_db)
        first_insts = list(first.getChip().getBlock().getInsts())
        first_used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in first_insts) / dbu / dbu
        first_utilization = 100.0 * first_used / core_area
        check.expect(abs(first_utilization - target) <= 2.0,
                     f"starting utilization {first_utilization:.1f}% at the first floorplan within 2 points of {target:.0f}%")
    if args.starting and not args.floorplan_db:
        check.expect(abs(utilization - target) <= 2.0, f"starting utilization {utilization:.1f}% within 2 points of {target:.0f}%")
    else:
        check.expect(target - 2.0 <= utilization <= target + 10.0, f"utilization {utilization:.1f}% from a start of {target:.0f}%")
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} not)")

    print("Macros")
    pools = sorted((m for m in macros if m.getMaster().getName() == "fakeregfile_128x64"), key=lambda m: m.getName())
    retries = sorted((m for m in macros if m.getMaster().getName() == "fakeram_256x64"), key=lambda m: m.getName())
    check.expect(len(pools) == 5 and len(retries) == 5, f"{len(pools)} pool and {len(retries)} retry macros, five each")
    boxes = {m.getName(): box_um(m.getBBox(), dbu) for m in macros}
    loose = []
    for macro in macros:
        box = boxes[macro.getName()]
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        if not inside or macro.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED"):
            loose.append(macro.getName())
    check.expect(not loose, f"macros fixed inside the core ({' '.join(loose) or 'all'})")
    clashes = [name for name, box in boxes.items()
               if any(other != name and overlap(box, other_box) > 0 for other, other_box in boxes.items())]
    check.expect(not clashes, f"macros clear of each other ({' '.join(clashes) or 'all'})")
    split = min(boxes[m.getName()][0] for m in retries) - CHANNEL_UM if retries else centre_x
    core_middle = (core[1] + core[3]) / 2.0
    away = [m.getName() for m in macros
            if abs((boxes[m.getName()][1] + boxes[m.getName()][3]) / 2.0 - core_middle) >= 0.1 * (core[3] - core[1])]
    check.expect(not away, f"macros in the middle band ({' '.join(away) or 'all'})")
    wrong = [m.getName() for m in pools if m.getOrient() != "R0" or boxes[m.getName()][2] > split]
    check.expect(not wrong, f"pool macros in the receive part with pins facing west ({' '.join(wrong) or 'all'})")
    orients = [m.getOrient() for m in sorted(retries, key=lambda m: boxes[m.getName()][0])]
    check.expect(orients == ["R0", "MY", "R0", "MY", "R0"], f"retry row orientations {' '.join(orients)} pair the pin edges")
    channels = set()
    closed = []
    for macro in macros:
        box = boxes[macro.getName()]
        if macro.getOrient() == "MY":
            channel = (box[2], box[1], box[2] + CHANNEL_UM, box[3])
        else:
            channel = (box[0] - CHANNEL_UM, box[1], box[0], box[3])
        blocked = [other for other, other_box in boxes.items() if overlap(channel, other_box) > 1e-6]
        inside = core[0] - 1e-3 <= channel[0] and channel[2] <= core[2] + 1e-3
        if blocked or not inside:
            closed.append(macro.getName())
        channels.add(tuple(round(v, 2) for v in channel))
    check.expect(not closed, f"a {CHANNEL_UM} um pin channel free of macros beside each pin edge ({' '.join(closed) or 'all'})")
    retry_channels = {c for c in channels if c[0] >= round(split, 2) - 0.01}
    check.expect(len(retry_channels) == 3, f"five retry macros on {len(retry_channels)} pin channels, two of them shared")

    print("Keep-outs")
    # Global placement keeps cells off the macros, and legalization also
    # off the halo where the rows are cut.
    halo = 0.0 if args.starting else float(settings.get("MACRO_ROWS_HALO_X", "1.0"))
    inside_halo = []
    for inst in cells:
        box = box_um(inst.getBBox(), dbu)
        cell_x, cell_y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        box = (cell_x, cell_y, cell_x + 1e-3, cell_y + 1e-3)
        for macro_box in boxes.values():
            grown = (macro_box[0] - halo + 1e-3, macro_box[1] - halo + 1e-3, macro_box[2] + halo - 1e-3, macro_box[3] + halo - 1e-3)
            if overlap(box, grown) > 0:
                inside_halo.append(inst.getName())
                break
    if args.starting:
        # The global placer stops at 10% overflow, and legalization moves
        # the few cells that it leaves over a macro.
        check.expect(len(inside_halo) <= 0.001 * len(cells),
                     f"at most 0.1% of the cells centred over a macro ({len(inside_halo)} of {len(cells)})")
    else:
        check.expect(not inside_halo, f"no cell centred within {halo} um of a macro ({len(inside_halo)} are)")
    lane_top = core[1] + LANE_BAND_UM
    bands = {"receive lane map": (core[0], core[1], centre_x, lane_top), "transmit lane map": (centre_x, core[1], core[2], lane_top)}
    areas = {name: 0.0 for name in bands}
    channel_area = {c: 0.0 for c in channels}
    for inst in cells:
        if inst.getMaster().getName().startswith("TAPCELL"):
            continue
        box = box_um(inst.getBBox(), dbu)
        for name, band in bands.items():
            areas[name] += overlap(box, band)
        for channel in channel_area:
            channel_area[channel] += overlap(box, channel)
    for name, band in bands.items():
        density = areas[name] / ((band[2] - band[0]) * (band[3] - band[1]))
        check.expect(density <= LANE_CAP + CAP_MARGIN, f"{name} band at {100 * density:.0f}% against a cap of {100 * LANE_CAP:.0f}%")
    if args.starting:
        worst = max(area / ((c[2] - c[0]) * (c[3] - c[1])) for c, area in channel_area.items())
        check.expect(worst <= CHANNEL_CAP + CAP_MARGIN, f"pin channels at most {100 * worst:.0f}% full against a cap of {100 * CHANNEL_CAP:.0f}%")

    print("Pins")
    sides = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(term.getBPins())
        if not pins or term.getFirstPinPlacementStatus() not in PLACED:
            check.expect(False, f"port {term.getName()} is placed")
            continue
        box = pins[0].getBBox()
        layer = list(pins[0].getBoxes())[0].getTechLayer().getName()
        x, y = (box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu
        if y <= die[1] + 0.5:
            side = "south"
        elif y >= die[3] - 0.5:
            side = "north"
        elif x >= die[2] - 0.5:
            side = "east"
        else:
            side = "west"
        sides.setdefault(port_group(term.getName()), []).append((side, x, y, layer))
    rules = {
        "phy_rx_": ("south", lambda x, y: x < centre_x),
        "phy_tx_": ("south", lambda x, y: x > centre_x),
        "link_": ("south", lambda x, y: x < core[0] + 5.0),
        "pl_rx_": ("north", lambda x, y: x < split),
        "pl_tx_": ("north", lambda x, y: x > split),
        "ahb_": ("east", lambda x, y: True),
        "fab_": ("east", lambda x, y: True),
        "scan_": ("east", lambda x, y: True),
    }
    for prefix, (side, where) in rules.items():
        found = [pin for group, pins in sides.items() if group.startswith(prefix) for pin in pins]
        right = [pin for pin in found if pin[0] == side and where(pin[1], pin[2])]
        check.expect(found and len(right) == len(found), f"{prefix}* on the {side} edge, {len(right)} of {len(found)}")
    layers = {pin[3] for pins in sides.values() for pin in pins}
    check.expect(layers <= SIGNAL_LAYERS, f"pins on {' '.join(sorted(layers))}, within M1 to M7")
    share = split - core[0]
    check.expect(0.5 <= share / (core[2] - core[0]) <= 0.65, f"receive part takes {100 * share / (core[2] - core[0]):.0f}% of the width")

    print("Layers")
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"signal routing on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    check.expect(signoff.get("routing", {}).get("top_layer", "M7") == "M7", "sign-off holds signals to M7")
    supply_layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            if net.getWire() is not None:
                wire_layers = routed_layers(net.getWire())
                if not wire_layers <= SIGNAL_LAYERS:
                    check.expect(False, f"net {net.getName()} routed above M7")
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    supply_layers.setdefault(net.getName(), set()).add(box.getTechLayer().getName())
    for name in ("VDD", "VSS"):
        found = supply_layers.get(name, set())
        check.expect({"M8", "M9"} <= found <= SUPPLY_LAYERS, f"{name} straps on {' '.join(sorted(found))}, mesh on M8 and M9")

    print("Bump feed points")
    m9 = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            m9[net.getName()] = [box_um(box, dbu) for wire in net.getSWires() for box in wire.getWires()
                                 if not box.isVia() and box.getTechLayer().getName() == "M9"]
    sources = signoff.get("power", {}).get("sources", {})
    for name in ("VDD", "VSS"):
        points = sources.get(name, [])
        off = [p for p in points if not any(b[0] <= p[1] <= b[2] and b[1] <= p[2] <= b[3] for b in m9.get(name, []))]
        check.expect(points and not off, f"{len(points)} {name} feed points in the sign-off configuration lie on its M9 straps ({len(off)} do not)")

    print("Scan chains")
    roots = {}
    flops = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("SDFH")}
    chained = set()
    chain_ports = sorted((t.getName() for t in block.getBTerms() if t.getName().startswith("scan_in")),
                         key=lambda n: int(re.search(r"\d+", n).group()))
    for port in chain_ports:
        index = re.search(r"\d+", port).group()
        net = block.findBTerm(port).getNet()
        length, domains, end = 0, set(), None
        while net is not None and length <= len(flops):
            kind, found = next_hop(net, f"scan_out[{index}]")
            if kind == "flop":
                chained.add(found.getName())
                domains.add(clock_root(found.findITerm("CLK").getNet(), roots))
                length += 1
                net = found.findITerm("QN").getNet()
            else:
                end = kind
                break
        ok = end == "port" and length > 0 and len(domains) == 1
        check.expect(ok, f"chain {index}: {length} flops on {' '.join(sorted(domains)) or 'no clock'}, "
                         f"{'reaches' if end == 'port' else 'does not reach'} scan_out[{index}]")
    missing = set(flops) - chained
    check.expect(flops and not missing, f"all {len(flops)} scan flops on a chain ({len(missing)} are not)")

    print("Vt mix")
    flavours = [re.search(r"_ASAP7_75t_([A-Z]+)$", inst.getMaster().getName()) for inst in cells]
    flavours = [match.group(1) for match in flavours if match]
    slvt = flavours.count("SL") / max(len(flavours), 1)
    check.expect(slvt <= SLVT_SHARE, f"SLVT {100 * slvt:.1f}% of {len(flavours)} cells, at most {100 * SLVT_SHARE:.0f}%")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
