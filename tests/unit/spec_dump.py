import copy

# ASAP7 SITE AND ROW, DBU 1000
DBU = 1000
SITE = 54
ROW_HEIGHT = 270
ROW_X = 1080
ROW_Y = 1080

PIN_BOX = (10, 100, 30, 170)


def std_pins(box=PIN_BOX):
    x0, y0, x1, y1 = box
    return {
        "A": {"dir": "INPUT", "shapes": [["M1", x0, y0, x1, y1]]},
        "Y": {"dir": "OUTPUT", "shapes": [["M1", x0, y0, x1, y1]]},
    }


class DumpBuilder:
    """Synthetic design dump in the layout of the specification's dump format."""

    def __init__(self, rows=1, sites=200, row_x=ROW_X, row_y=ROW_Y, orients=("R0", "MX")):
        self.row_x = row_x
        self.sites = sites
        self.rows = [
            {"name": f"ROW_{index}", "x": row_x, "y": row_y + index * ROW_HEIGHT,
             "sites": sites, "orient": orients[index % len(orients)]}
            for index in range(rows)
        ]
        self.masters = {}
        self.insts = []
        self.nets = {}
        self.blockages = []
        self.regions = []
        self.ports = []

    # GEOMETRY
    def x(self, site):
        return self.row_x + site * SITE

    def y(self, row):
        return self.rows[row]["y"]

    def row_end(self):
        return self.row_x + self.sites * SITE

    # MASTERS
    def add_master(self, name, width, height, physical=False, pins=None):
        self.masters[name] = {
            "width": width, "height": height,
            "area_um2": width * height / (DBU * DBU),
            "physical": physical,
            "pins": copy.deepcopy(pins if pins is not None else ({} if physical else std_pins())),
        }
        return name

    def std(self, sites, rows=1):
        name = f"STD{sites}_{rows}ROW"
        if name not in self.masters:
            self.add_master(name, sites * SITE, rows * ROW_HEIGHT)
        return name

    # INSTANCES
    def cell(self, name, site, width=4, row=0, flags=(), status="PLACED", master=None,
             orient=None, rows=1, x=None):
        if master is None:
            master = self.std(width, rows)
        elif master not in self.masters:
            self.add_master(master, width * SITE, rows * ROW_HEIGHT)
        self.insts.append({
            "name": name, "master": master, "x": self.x(site) if x is None else x, "y": self.y(row),
            "orient": orient or self.rows[row]["orient"], "status": status,
            "halo": None, "flags": list(flags), "pins": {},
        })
        return name

    def pack(self, prefix, first_site, last_site, width=4, row=0):
        names = []
        site = first_site
        while site + width <= last_site:
            names.append(self.cell(f"{prefix}_{len(names)}", site, width, row))
            site += width
        return names

    def tap(self, name, site, row=0):
        if "TAPCELL_ASAP7_75t_R" not in self.masters:
            self.add_master("TAPCELL_ASAP7_75t_R", SITE, ROW_HEIGHT, physical=True)
        return self.cell(name, site, 1, row, flags=("physical",), status="FIXED",
                         master="TAPCELL_ASAP7_75t_R")

    def filler(self, name, site, width=1, row=0, decap=False):
        master = f"DECAPx{width}_ASAP7_75t_R" if decap else f"FILLERx{width}_ASAP7_75t_R"
        if master not in self.masters:
            self.add_master(master, width * SITE, ROW_HEIGHT, physical=True)
        return self.cell(name, site, width, row, flags=("physical", "filler"), master=master)

    def macro(self, name, x, y, width, height, halo):
        master = f"fakeram_{width}x{height}"
        if master not in self.masters:
            self.add_master(master, width, height, pins={})
        self.insts.append({
            "name": name, "master": master, "x": x, "y": y, "orient": "R0",
            "status": "FIXED", "halo": list(halo) if halo is not None else None,
            "flags": ["macro"], "pins": {},
        })
        return name

    # BLOCKAGES, REGIONS, NETS
    def blockage(self, box, soft=False):
        self.blockages.append({"box": list(box), "soft": soft})

    def region(self, name, boxes):
        self.regions.append({"name": name, "boxes": [list(box) for box in boxes]})

    def connect(self, net, inst, pin, flags=()):
        record = self.nets.setdefault(net, {"name": net, "flags": list(flags), "length_um": 0.0,
                                            "pins": []})
        for flag in flags:
            if flag not in record["flags"]:
                record["flags"].append(flag)
        inst_record = next(item for item in self.insts if item["name"] == inst)
        master = self.masters[inst_record["master"]]
        shape = master["pins"][pin]["shapes"][0]
        record["pins"].append({
            "inst": inst, "pin": pin,
            "x": inst_record["x"] + (shape[1] + shape[3]) // 2,
            "y": inst_record["y"] + (shape[2] + shape[4]) // 2,
            "dir": master["pins"][pin]["dir"],
        })
        inst_record["pins"][pin] = net

    def build(self):
        x1 = self.row_end()
        y1 = self.rows[-1]["y"] + ROW_HEIGHT
        return copy.deepcopy({
            "dbu": DBU,
            "site": {"name": "asap7sc7p5t", "width": SITE, "height": ROW_HEIGHT},
            "die": [0, 0, x1 + self.row_x, y1 + self.rows[0]["y"]],
            "core": [self.row_x, self.rows[0]["y"], x1, y1],
            "rows": self.rows,
            "blockages": self.blockages,
            "regions": self.regions,
            "masters": self.masters,
            "insts": self.insts,
            "nets": list(self.nets.values()),
            "ports": self.ports,
        })
