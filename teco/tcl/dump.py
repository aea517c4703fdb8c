import argparse
import fnmatch
import json
import sys
import traceback

import odb
from openroad import Design, Tech

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                  "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "CORE_ANTENNACELL", "COVER", "COVER_BUMP"}
PHYSICAL_NAMES = ("TAPCELL*", "FILLER*", "DECAP*")
FIXED_STATUSES = {"FIRM", "FIXED", "COVER", "LOCKED"}
CLOCK_PIN_NAMES = {"CLK", "CK", "CLOCK", "GCLK"}


def box(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


def master_type(master):
    return str(master.getType()).replace("dbMasterType.", "")


def is_physical(master):
    return master_type(master) in PHYSICAL_TYPES or any(fnmatch.fnmatchcase(master.getName(), glob) for glob in PHYSICAL_NAMES)


def signal(term):
    return term.getSigType() not in ("POWER", "GROUND")


def is_clock_pin(mterm):
    return mterm.getIoType() == "INPUT" and (mterm.getSigType() == "CLOCK" or mterm.getName().upper() in CLOCK_PIN_NAMES)


def iterm_place(iterm):
    geometries = iterm.getGeometries()
    rect = geometries[0][1] if geometries else iterm.getBBox()
    return (rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2


def bterm_place(bterm):
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            return (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2
    return None, None


# MASTERS

def dump_masters(db, dbu):
    masters = {}
    for library in db.getLibs():
        for master in library.getMasters():
            pins = {}
            for mterm in master.getMTerms():
                if not signal(mterm):
                    continue
                shapes = []
                for mpin in mterm.getMPins():
                    for geometry in mpin.getGeometry():
                        layer = geometry.getTechLayer()
                        shapes.append([layer.getName() if layer else None, *box(geometry)])
                pins[mterm.getName()] = {"dir": mterm.getIoType(), "shapes": shapes}
            masters[master.getName()] = {
                "width": master.getWidth(), "height": master.getHeight(),
                "area_um2": master.getWidth() * master.getHeight() / dbu / dbu,
                "physical": is_physical(master), "type": master_type(master),
                "macro": bool(master.isBlock()), "pins": pins}
    return masters


# CLOCK NETWORK
# Nets that reach a clock pin, traced back through buffers, inverters and clock gates to a port or another driver.

def clock_nets(block):
    found = set()
    pending = []
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            pending.append(net)
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and is_clock_pin(iterm.getMTerm()):
                pending.append(iterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in found or not signal(net):
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inputs = [other for other in iterm.getInst().getITerms()
                      if other.isInputSignal() and other.getNet() is not None]
            clocked = [other for other in inputs if is_clock_pin(other.getMTerm())]
            if clocked:
                pending.extend(other.getNet() for other in clocked)
            elif len(inputs) == 1:
                pending.append(inputs[0].getNet())
    return found


def dump(odb_path, fillers, flow_halo):
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    db = tech.getDB()
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    clocks = clock_nets(block)

    # ROWS AND SITE
    rows = []
    site = None
    for row in block.getRows():
        x, y = row.getOrigin()
        rows.append({"name": row.getName(), "x": x, "y": y, "sites": row.getSiteCount(),
                     "orient": row.getOrient(), "site": row.getSite().getName(), "spacing": row.getSpacing()})
        if site is None:
            site = row.getSite()

    # OBSTACLES
    blockages = [{"box": box(blockage.getBBox()), "soft": bool(blockage.isSoft()),
                  "max_density": blockage.getMaxDensity()} for blockage in block.getBlockages()]
    regions = [{"name": region.getName(), "type": str(region.getRegionType()),
                "boxes": [box(boundary) for boundary in region.getBoundaries()]}
               for region in block.getRegions()]

    # INSTANCES
    insts = []
    for inst in block.getInsts():
        master = inst.getMaster()
        status = inst.getPlacementStatus()
        x, y = inst.getLocation()
        flags = []
        pins = {}
        clock_pin_on_tree = False
        input_on_tree = False
        drives_clock = False
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not signal(iterm.getMTerm()):
                continue
            pins[iterm.getMTerm().getName()] = net.getName()
            if net.getName() in clocks:
                if iterm.isOutputSignal():
                    drives_clock = True
                elif is_clock_pin(iterm.getMTerm()):
                    clock_pin_on_tree = True
                else:
                    input_on_tree = True
        if status in FIXED_STATUSES:
            flags.append("fixed")
        if master.isBlock():
            flags.append("macro")
        # A cell that only loads the tree (a dummy load, or a gate that uses the clock as data) is held too.
        sink = clock_pin_on_tree and not drives_clock
        if drives_clock or (input_on_tree and not sink):
            flags.append("clock")
        if sink:
            flags.append("sink")
        if inst.isDoNotTouch():
            flags.append("dont_touch")
        if is_physical(master):
            flags.append("physical")
        if any(fnmatch.fnmatchcase(master.getName(), glob) for glob in fillers):
            flags.append("filler")
        halo = inst.getHalo()
        if halo is not None:
            halo = box(halo)
        elif master.isBlock() and flow_halo:
            halo = [round(flow_halo[0] * dbu), round(flow_halo[1] * dbu)] * 2
        insts.append({"name": inst.getName(), "master": master.getName(), "x": x, "y": y,
                      "orient": inst.getOrient(), "status": status, "width": master.getWidth(),
                      "height": master.getHeight(), "halo": halo, "flags": flags, "pins": pins})

    # NETS
    nets = []
    for net in block.getNets():
        flags = []
        if net.getName() in clocks:
            flags.append("clock")
        if net.isDoNotTouch():
            flags.append("dont_touch")
        if net.isSpecial() or not signal(net):
            flags.append("special")
        wire = net.getWire()
        length = wire.getLength() / dbu if wire is not None else 0.0
        pins = []
        for iterm in net.getITerms():
            if not signal(iterm.getMTerm()):
                continue
            px, py = iterm_place(iterm)
            pins.append({"inst": iterm.getInst().getName(), "pin": iterm.getMTerm().getName(),
                         "x": px, "y": py, "dir": iterm.getIoType()})
        for bterm in net.getBTerms():
            px, py = bterm_place(bterm)
            pins.append({"inst": None, "pin": bterm.getName(), "x": px, "y": py, "dir": bterm.getIoType()})
        nets.append({"name": net.getName(), "flags": flags, "sig_type": net.getSigType(),
                     "length_um": length, "pins": pins})

    ports = []
    for bterm in block.getBTerms():
        px, py = bterm_place(bterm)
        ports.append({"name": bterm.getName(), "dir": bterm.getIoType(), "x": px, "y": py,
                      "net": bterm.getNet().getName() if bterm.getNet() else None})

    result = {
        "dbu": dbu,
        "site": {"name": site.getName(), "width": site.getWidth(), "height": site.getHeight()} if site else None,
        "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
        "rows": rows, "blockages": blockages, "regions": regions,
        "masters": dump_masters(db, dbu), "insts": insts, "nets": nets, "ports": ports,
    }
    # The design refers to the technology, so both must live until the dump is written.
    del design, tech
    return result


def main(argv):
    parser = argparse.ArgumentParser(prog="dump.py")
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--fillers", nargs="*", default=[])
    parser.add_argument("--halo", nargs=2, type=float, metavar=("X_UM", "Y_UM"))
    options = parser.parse_args(argv)
    result = dump(options.odb, options.fillers, options.halo)
    with open(options.out, "w") as stream:
        json.dump(result, stream, separators=(",", ":"))


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Exception as error:
        traceback.print_exc()
        print(f"dump: {error}", file=sys.stderr)
        sys.stdout.flush()
        sys.exit(1)
