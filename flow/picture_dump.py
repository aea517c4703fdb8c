import argparse
import fnmatch
import json
import os
import sys
import traceback

import odb

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP"}
PHYSICAL_NAMES = ("TAPCELL*", "FILLER*", "DECAP*")


def box(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


def kind(master):
    if master.isBlock():
        return "macro"
    name = master.getName()
    if str(master.getType()) in PHYSICAL_TYPES or any(fnmatch.fnmatchcase(name, glob) for glob in PHYSICAL_NAMES):
        return "physical"
    return "std"


def load(options):
    # The readers abort the process on a missing file, so each one is looked for first.
    for path in [options.odb or options.def_path, *options.lef]:
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if options.odb:
        odb.read_db(db, options.odb)
    else:
        for path in options.lef:
            odb.read_lef(db, path)
        if db.getTech() is None:
            raise RuntimeError("no LEF holds the technology")
        if odb.read_def(db.getTech(), options.def_path) is None:
            raise RuntimeError(f"DEF {options.def_path} was not read")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("the database holds no block")
    return db, chip.getBlock()


def dump(block):
    insts = []
    halos = {}
    unplaced = 0
    for inst in block.getInsts():
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced += 1
            continue
        insts.append([inst.getName(), kind(inst.getMaster()), *box(inst.getBBox())])
        halo = inst.getHalo()
        if halo is not None:
            halos[inst.getName()] = box(halo)
    return {"block": block.getName(), "dbu": block.getDbUnitsPerMicron(),
            "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
            "rows": [box(row.getBBox()) for row in block.getRows()],
            "insts": insts, "halos": halos, "unplaced": unplaced}


def main(argv):
    parser = argparse.ArgumentParser(prog="picture_dump.py")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args(argv)
    if options.def_path and not options.lef:
        parser.error("--def needs --lef")
    db, block = load(options)
    result = dump(block)
    with open(options.out, "w") as stream:
        json.dump(result, stream, separators=(",", ":"))
    del db


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Exception as error:
        traceback.print_exc()
        print(f"picture_dump: {error}", file=sys.stderr)
        sys.stdout.flush()
        sys.exit(1)
