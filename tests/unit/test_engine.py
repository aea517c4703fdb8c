import copy
import io
import json
import re
from pathlib import Path

import pytest

from teco.accept import Margins
from teco.config import Config
from teco.engine import Engine, Library, choosable_masters, family_of, split_master
from teco.parasitics import Estimator, ParasiticModel
from teco.placement import Placement

SITE = 54
ROW_HEIGHT = 270
ROW_X = 1080
ROW_Y = 1080
SLOW = "func:slow"
FAST = "func:fast"
FACTORS = {"slow": 2.0, "fast": 1.0}
VT = {"R": 1.0, "L": 0.85, "SL": 0.72}
VT_LEAKAGE = {"R": 1e-9, "L": 3e-9, "SL": 9e-9}

# Fake cell library: sites, intrinsic delay ps, drive
CELLS = {"BUFx2": (4, 8.0, 2.0), "BUFx4": (6, 8.0, 4.0), "BUFx8": (9, 8.0, 8.0),
         "AND2x2": (5, 10.0, 2.0), "AND2x4": (7, 10.0, 4.0),
         "HB1xp67": (4, 15.0, 0.67), "HB2xp67": (5, 22.0, 0.67),
         "DFFHQNx1": (20, 12.0, 1.0), "TAPCELL": (1, 0.0, 1.0)}
CLOCK_TO_Q = 12.0
SETUP_TIME = 5.0
HOLD_TIME = 2.0
SLEW_LIMIT = 80.0


def master_name(cell, flavor="R"):
    return f"{cell}_ASAP7_75t_{flavor}"


def cell_of(master):
    base, flavor = split_master(master)
    return base, flavor or "R"


def pin_cap(corner, master, pin):
    base, _ = cell_of(master)
    if base.startswith("DFF"):
        return 0.6 if pin == "D" else 0.8
    if base.startswith("TAPCELL"):
        return 0.0
    drive = CELLS[base][2]
    return 0.5 * drive if pin in ("A", "B") else 0.0


# TCL WORDS
def tcl_split(text):
    """Words of one Tcl command or list, for the subset the engine writes."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char == "{":
            depth = 0
            start = index + 1
            while True:
                char = text[index]
                if char == "\\":
                    index += 2
                    continue
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
            continue
        word = []
        while index < len(text) and not text[index].isspace():
            if text[index] == "\\":
                following = text[index + 1]
                word.append({"n": "\n", "t": "\t", "r": "\r"}.get(following, following))
                index += 2
                continue
            word.append(text[index])
            index += 1
        words.append("".join(word))
    return words


# BLOCK BUILDER
class Block:
    def __init__(self, sites=160, rows=6, flavors=("R", "L", "SL")):
        self.sites = sites
        self.rows = [{"name": f"ROW_{index}", "x": ROW_X, "y": ROW_Y + index * ROW_HEIGHT, "sites": sites,
                      "orient": "R0" if index % 2 == 0 else "MX"} for index in range(rows)]
        self.masters = {}
        for cell, (width, _, drive) in CELLS.items():
            for flavor in (flavors if cell not in ("TAPCELL", "DFFHQNx1") else ("R",)):
                self.add_master(master_name(cell, flavor), cell, width)
        self.insts = []
        self.nets = {}
        self.ports = []

    def add_master(self, name, cell, width):
        pins = {}
        # Pin shapes move with the size, not with the flavor
        offset = width * 3
        if cell.startswith("DFF"):
            names = {"D": "INPUT", "CLK": "INPUT", "QN": "OUTPUT"}
        elif cell.startswith("AND2"):
            names = {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}
        elif cell.startswith("TAPCELL"):
            names = {}
        else:
            names = {"A": "INPUT", "Y": "OUTPUT"}
        for index, (pin, direction) in enumerate(names.items()):
            x0 = 10 + offset + 40 * index
            pins[pin] = {"dir": direction, "shapes": [["M1", x0, 100, x0 + 18, 170]]}
        self.masters[name] = {"width": width * SITE, "height": ROW_HEIGHT, "area_um2": width * SITE * ROW_HEIGHT / 1e6,
                              "physical": cell.startswith("TAPCELL"), "macro": False, "pins": pins}

    def cell(self, name, master, site, row=0, flags=(), status="PLACED"):
        self.insts.append({"name": name, "master": master, "x": ROW_X + site * SITE,
                           "y": ROW_Y + row * ROW_HEIGHT, "orient": self.rows[row]["orient"], "status": status,
                           "width": self.masters[master]["width"], "height": ROW_HEIGHT, "halo": None,
                           "flags": list(flags), "pins": {}})

    def port(self, name, direction):
        self.ports.append({"name": name, "dir": direction, "x": ROW_X, "y": ROW_Y})

    def net(self, name, pins, flags=()):
        record = {"name": name, "flags": list(flags), "length_um": 5.0, "pins": []}
        for item in pins:
            if "/" not in item:
                port = next(port for port in self.ports if port["name"] == item)
                record["pins"].append({"inst": None, "pin": item, "x": port["x"], "y": port["y"],
                                       "dir": port["dir"]})
                port["net"] = name
                continue
            inst_name, pin = item.rsplit("/", 1)
            inst = next(entry for entry in self.insts if entry["name"] == inst_name)
            shape = self.masters[inst["master"]]["pins"][pin]["shapes"][0]
            record["pins"].append({"inst": inst_name, "pin": pin, "x": inst["x"] + (shape[1] + shape[3]) // 2,
                                   "y": inst["y"] + (shape[2] + shape[4]) // 2,
                                   "dir": self.masters[inst["master"]]["pins"][pin]["dir"]})
            inst["pins"][pin] = name
        self.nets[name] = record

    def register(self, name, site, row=0):
        self.cell(name, master_name("DFFHQNx1"), site, row, flags=("sink",))
        self.nets.setdefault("clk", {"name": "clk", "flags": ["clock"], "length_um": 50.0, "pins": []})

    def clock(self):
        """Clock net to every register, flagged as the dump does."""
        if not any(port["name"] == "clk" for port in self.ports):
            self.port("clk", "INPUT")
        pins = ["clk"] + [f"{inst['name']}/CLK" for inst in self.insts if "sink" in inst["flags"]]
        self.net("clk", pins, flags=("clock",))

    def build(self):
        return copy.deepcopy({
            "dbu": 1000, "site": {"name": "asap7sc7p5t", "width": SITE, "height": ROW_HEIGHT},
            "die": [0, 0, 2 * ROW_X + self.sites * SITE, 2 * ROW_Y + len(self.rows) * ROW_HEIGHT],
            "core": [ROW_X, ROW_Y, ROW_X + self.sites * SITE, ROW_Y + len(self.rows) * ROW_HEIGHT],
            "rows": self.rows, "blockages": [], "regions": [], "masters": self.masters,
            "insts": self.insts, "nets": list(self.nets.values()), "ports": self.ports})


# FAKE WORKERS
class FakeRefusal(Exception):
    pass


class FakeWorker:
    """One scene's timer: the worker protocol over a small delay model."""

    def __init__(self, scene, dump, latency, period, input_delay=0.0, output_delay=0.0, unescape=False):
        self.scene = scene
        self.corner = scene.split(":")[1]
        self.factor = FACTORS[self.corner]
        self.latency = dict(latency)
        self.period = period
        self.input_delay = input_delay
        self.output_delay = output_delay
        self.masters = dump["masters"]
        self.state = {"insts": {inst["name"]: {"master": inst["master"], "x": inst["x"], "y": inst["y"],
                                               "pins": dict(inst["pins"])} for inst in dump["insts"]},
                      "nets": {net["name"]: [(pin["inst"], pin["pin"]) for pin in net["pins"]]
                               for net in dump["nets"]},
                      "annotations": {}}
        self.ports = {port["name"]: port["dir"] for port in dump["ports"]}
        self.saved = None
        self.commands = []
        self.refuse = set()
        # A timer may report names without the database's escapes
        self.unescape = unescape

    # PROTOCOL
    def execute(self, line):
        self.commands.append(line)
        words = tcl_split(line)
        name, args = words[0], words[1:]
        handler = getattr(self, name.replace("::", "_"))
        return handler(*args)

    def eco_begin(self, ident):
        assert self.saved is None, "transaction already open"
        self.saved = copy.deepcopy(self.state)
        return {}

    def eco_commit(self):
        assert self.saved is not None
        self.saved = None
        return {}

    def eco_undo(self):
        assert self.saved is not None
        self.state = self.saved
        self.saved = None
        return {}

    def eco_swap(self, inst, master):
        assert self.saved is not None
        assert master in self.masters
        self.state["insts"][inst]["master"] = master
        return {}

    def eco_move(self, inst, x, y, orient):
        assert self.saved is not None
        self.state["insts"][inst].update(x=int(x), y=int(y))
        return {}

    def eco_insert_buffer(self, name, master, net, new_net, loads, x, y, orient):
        assert self.saved is not None
        assert name not in self.state["insts"] and new_net not in self.state["nets"]
        loads = tcl_split(loads)
        pins = self.state["nets"][net]
        moved = []
        for load in loads:
            inst, pin = load.rsplit("/", 1)
            assert (inst, pin) in pins, f"{load} not on {net}"
            moved.append((inst, pin))
            self.state["insts"][inst]["pins"][pin] = new_net
        self.state["nets"][net] = [item for item in pins if item not in moved] + [(name, "A")]
        self.state["nets"][new_net] = [(name, "Y")] + moved
        self.state["insts"][name] = {"master": master, "x": int(x), "y": int(y), "pins": {"A": net, "Y": new_net}}
        return {}

    def eco_parasitics(self, net, pi, elmore):
        assert self.saved is not None
        if net in self.refuse:
            raise FakeRefusal(f"net {net} has 0 drivers")
        values = [float(value) for value in tcl_split(pi)]
        assert len(values) == 3 and min(values) >= 0.0
        self.state["annotations"][net] = values
        return {}

    # TIMING MODEL
    def base(self, inst):
        return cell_of(self.state["insts"][inst]["master"])

    def direction(self, inst, pin):
        if inst is None:
            return "OUTPUT" if self.ports[pin] == "INPUT" else "INPUT"
        return self.masters[self.state["insts"][inst]["master"]]["pins"][pin]["dir"]

    def load_cap(self, net):
        total = 0.0
        for inst, pin in self.state["nets"][net]:
            if inst is not None and self.direction(inst, pin) == "INPUT":
                total += pin_cap(self.corner, self.state["insts"][inst]["master"], pin)
        return total

    def delay(self, inst):
        base, flavor = self.base(inst)
        _, intrinsic, drive = CELLS[base]
        net = self.state["insts"][inst]["pins"].get("Y")
        load = self.load_cap(net) if net else 0.0
        return self.factor * VT[flavor] * (intrinsic + 2.0 * load / drive)

    def is_register(self, inst):
        return inst is not None and self.base(inst)[0].startswith("DFF")

    def is_endpoint(self, inst, pin):
        if inst is None:
            return self.ports.get(pin) == "OUTPUT"
        return self.is_register(inst) and pin == "D"

    def full(self, inst, pin):
        name = pin if inst is None else f"{inst}/{pin}"
        return name.replace("\\", "") if self.unescape else name

    def split(self, name):
        if name in self.ports:
            return None, name
        inst, pin = name.rsplit("/", 1)
        if inst not in self.state["insts"]:
            inst = next(other for other in self.state["insts"] if other.replace("\\", "") == inst)
        return inst, pin

    def driver(self, net):
        for inst, pin in self.state["nets"][net]:
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def fanin(self, inst, pin):
        """Previous timing node and arc delay of a pin."""
        if self.direction(inst, pin) == "INPUT" and inst is not None or (inst is None and self.ports[pin] == "OUTPUT"):
            net = self.state["insts"][inst]["pins"][pin] if inst is not None else self.port_net(pin)
            source = self.driver(net)
            return [(source, 0.0)] if source else []
        if inst is None:
            return []
        if self.is_register(inst):
            return []
        delay = self.delay(inst)
        return [((inst, other), delay) for other in sorted(self.state["insts"][inst]["pins"])
                if self.direction(inst, other) == "INPUT"]

    def port_net(self, port):
        for net, pins in sorted(self.state["nets"].items()):
            if (None, port) in pins:
                return net
        return None

    def fanout(self, inst, pin):
        if inst is None and self.ports[pin] == "OUTPUT":
            return []
        if inst is not None and self.direction(inst, pin) == "INPUT":
            if self.is_register(inst):
                return []
            if "Y" not in self.state["insts"][inst]["pins"]:
                return []
            return [((inst, "Y"), self.delay(inst))]
        net = self.state["insts"][inst]["pins"][pin] if inst is not None else self.port_net(pin)
        return [(item, 0.0) for item in self.state["nets"][net] if item != (inst, pin)]

    def arrival(self, node, memo):
        if node in memo:
            return memo[node]
        inst, pin = node
        if inst is None and self.ports[pin] == "INPUT":
            value = (self.input_delay, self.input_delay)
        elif self.is_register(inst) and pin == "QN":
            launch = self.latency.get(inst, 0.0) + CLOCK_TO_Q * self.factor
            value = (launch, launch)
        else:
            sources = self.fanin(inst, pin)
            if not sources:
                value = None
            else:
                found = [(self.arrival(source, memo), delay) for source, delay in sources]
                found = [(value, delay) for value, delay in found if value is not None]
                value = (max(value[0] + delay for value, delay in found),
                         min(value[1] + delay for value, delay in found)) if found else None
        memo[node] = value
        return value

    def required(self, node):
        inst, pin = node
        if inst is None:
            return self.period - self.output_delay, self.output_delay
        capture = self.latency.get(inst, 0.0)
        return self.period + capture - SETUP_TIME * self.factor, capture + HOLD_TIME

    def backward(self, node, memo):
        if node in memo:
            return memo[node]
        memo[node] = None
        if self.is_endpoint(*node):
            value = self.required(node)
        else:
            found = [(self.backward(item, memo), delay) for item, delay in self.fanout(*node)]
            found = [(value, delay) for value, delay in found if value is not None]
            value = (min(value[0] - delay for value, delay in found),
                     max(value[1] - delay for value, delay in found)) if found else None
        memo[node] = value
        return value

    def endpoints(self):
        found = []
        for inst in sorted(self.state["insts"]):
            if self.is_register(inst) and "D" in self.state["insts"][inst]["pins"]:
                found.append((inst, "D"))
        for port in sorted(self.ports):
            if self.ports[port] == "OUTPUT":
                found.append((None, port))
        return found

    def slacks(self, node, memo):
        arrival = self.arrival(node, memo)
        if arrival is None:
            return None, None
        setup, hold = self.required(node)
        return setup - arrival[0], arrival[1] - hold

    def q_master_restores(self):
        return {}

    def q_restore_extracted(self, net):
        self.state["annotations"].pop(net, None)
        return {}

    def q_summary(self):
        memo = {}
        setup = []
        hold = []
        for node in self.endpoints():
            slack_setup, slack_hold = self.slacks(node, memo)
            if slack_setup is not None:
                setup.append(slack_setup)
                hold.append(slack_hold)
        drv = self.q_drv()["drv"]
        return {"wns_ps": min([0.0] + setup), "tns_ps": sum(min(0.0, value) for value in setup),
                "worst_setup_ps": min(setup, default=0.0), "hold_wns_ps": min([0.0] + hold),
                "hold_tns_ps": sum(min(0.0, value) for value in hold),
                "setup_violations": sum(1 for value in setup if value < 0.0),
                "hold_violations": sum(1 for value in hold if value < 0.0),
                "slew_violations": sum(1 for item in drv if item["kind"] == "slew"),
                "cap_violations": sum(1 for item in drv if item["kind"] == "cap"), "fanout_violations": 0}

    def q_endpoints(self, kind, limit):
        memo = {}
        found = []
        for node in self.endpoints():
            slack_setup, slack_hold = self.slacks(node, memo)
            if slack_setup is None:
                continue
            found.append({"pin": self.full(*node), "slack": slack_setup if kind == "setup" else slack_hold})
        found.sort(key=lambda item: (item["slack"], item["pin"]))
        return {"endpoints": found[:int(limit)]}

    def q_cone(self, pins):
        memo = {}
        reached = set()
        pending = [self.split(pin) for pin in tcl_split(pins)]
        seen = set()
        while pending:
            node = pending.pop()
            if node in seen:
                continue
            seen.add(node)
            if self.is_endpoint(*node):
                reached.add(node)
            pending += [item for item, _ in self.fanout(*node)]
        table = {}
        for node in sorted(reached, key=lambda item: self.full(*item)):
            slack_setup, slack_hold = self.slacks(node, memo)
            if slack_setup is not None:
                table[self.full(*node)] = {"setup": slack_setup, "hold": slack_hold}
        return {"endpoints": table}

    def pin_record(self, node, memo, back):
        arrival = self.arrival(node, memo)
        required = self.backward(node, back)
        record = {"setup": None, "hold": None}
        if arrival is not None and required is not None:
            record["setup"] = required[0] - arrival[0]
            record["hold"] = arrival[1] - required[1]
        inst, pin = node
        if inst is not None and self.direction(inst, pin) == "OUTPUT":
            net = self.state["insts"][inst]["pins"][pin]
            load = self.load_cap(net)
            drive = CELLS[self.base(inst)[0]][2]
            record.update(slew=self.factor * 4.0 * load / drive, slew_limit=SLEW_LIMIT, cap=load,
                          cap_limit=20.0 * drive)
        return record

    def q_pins(self, pins, what="all"):
        memo = {}
        back = {}
        return {"pins": {pin: self.pin_record(self.split(pin), memo, back) for pin in tcl_split(pins)}}

    def q_drv(self, guard="0"):
        memo = {}
        back = {}
        found = []
        for inst in sorted(self.state["insts"]):
            for pin in sorted(self.state["insts"][inst]["pins"]):
                if self.direction(inst, pin) != "OUTPUT" or self.base(inst)[0].startswith("DFF"):
                    continue
                record = self.pin_record((inst, pin), memo, back)
                for kind in ("slew", "cap"):
                    if record[kind] > record[f"{kind}_limit"] * (1.0 - float(guard)):
                        found.append({"pin": f"{inst}/{pin}", "kind": kind, "value": record[kind],
                                      "limit": record[f"{kind}_limit"]})
        return {"drv": found}

    def q_paths(self, pin, kind, count):
        memo = {}
        end = self.split(pin)
        setup_required, hold_required = self.required(end)
        paths = []

        def walk(node, trail):
            sources = self.fanin(*node)
            if not sources:
                paths.append(list(reversed(trail)))
                return
            for source, _ in sources:
                walk(source, trail + [source])

        walk(end, [end])
        result = []
        for nodes in paths:
            arrival = self.arrival(nodes[0], memo)
            if arrival is None:
                continue
            time = arrival[0]
            points = [{"pin": self.full(*nodes[0]), "arrival": time}]
            for previous, node in zip(nodes, nodes[1:]):
                delay = dict((source, value) for source, value in self.fanin(*node))[previous]
                time += delay
                points.append({"pin": self.full(*node), "arrival": time})
            slack = setup_required - time if kind == "setup" else time - hold_required
            result.append({"slack": slack, "points": points})
        result.sort(key=lambda item: (item["slack"], [point["pin"] for point in item["points"]]))
        return {"paths": result[:int(count)]}

    def q_survey(self, guard):
        memo = {}
        back = {}
        found = {}
        for inst in sorted(self.state["insts"]):
            for pin in sorted(self.state["insts"][inst]["pins"]):
                if self.direction(inst, pin) != "OUTPUT":
                    continue
                record = self.pin_record((inst, pin), memo, back)
                if record["setup"] is not None and record["setup"] < float(guard):
                    found[self.full(inst, pin)] = record["setup"]
        return {"pins": found}

    def q_cells(self, pins):
        memo = {}
        back = {}
        table = {}
        for name in tcl_split(pins):
            inst, pin = self.split(name)
            record = self.pin_record((inst, pin), memo, back)
            arrival = self.arrival((inst, pin), memo)
            inputs = {}
            for other in sorted(self.state["insts"][inst]["pins"]):
                if self.direction(inst, other) != "INPUT":
                    continue
                if self.is_register(inst) and other == "CLK":
                    launch = self.latency.get(inst, 0.0)
                    inputs[other] = {"late": launch, "early": launch, "slew": 5.0}
                    continue
                value = self.arrival((inst, other), memo)
                inputs[other] = {"late": value[0] if value else None, "early": value[1] if value else None,
                                 "slew": 5.0}
            table[name] = {"setup": record["setup"], "hold": record["hold"],
                           "late": arrival[0] if arrival else None, "early": arrival[1] if arrival else None,
                           "slew": record.get("slew"), "load": record.get("cap"), "inputs": inputs}
        return {"cells": table}

    def q_leakage(self):
        total = sum(VT_LEAKAGE[self.base(inst)[1]] for inst in self.state["insts"])
        return {"total": total, "macro": 0.0}

    def q_netcap(self, nets):
        table = {}
        for net in tcl_split(nets):
            if net in self.state["annotations"]:
                c_near, _, c_far = self.state["annotations"][net]
                table[net] = c_near + c_far
            else:
                table[net] = self.load_cap(net)
        return {"nets": table}

    def q_write_def(self, path):
        Path(path).write_text(json.dumps(self.state["insts"], sort_keys=True))
        return {}


class FakePool:
    def __init__(self, dump, scenes, latency, period, **options):
        self.workers = {scene: FakeWorker(scene, dump, latency, period, **options) for scene in scenes}
        self.now = 0.0
        self.step = 0.01

    def clock(self):
        return self.now

    def broadcast(self, command, strict=True):
        self.now += self.step
        return {scene: self.answer(worker, command, strict) for scene, worker in sorted(self.workers.items())}

    def call(self, scene, command, strict=True):
        self.now += self.step
        return self.answer(self.workers[scene], command, strict)

    @staticmethod
    def answer(worker, command, strict):
        try:
            return worker.execute(command)
        except FakeRefusal as error:
            if strict:
                raise
            return {"message": str(error), "error": True}

    def close(self):
        pass


# SET-UP
def make_config(**changes_to):
    values = dict(path=Path("teco.toml"), odb=Path("block.odb"), verilog=Path("block.v"),
                  liberty={"slow": [], "fast": []}, lef=[], spef={"slow": "", "fast": ""},
                  sdc={"func": ""}, scenes=[("func", "slow"), ("func", "fast")], setup_corner="slow",
                  hold_corners=["fast"], fillers=["FILLER*", "DECAP*"], physical_only=["TAPCELL*"],
                  dont_touch_nets=[], delay_masters=[master_name("HB1xp67"), master_name("HB2xp67")],
                  buffer_masters=[master_name("BUFx2"), master_name("BUFx4")], families=["*"],
                  cap_sites=20, window_rows=3, area_growth=0.5, minutes=30.0, margins=Margins())
    values.update(changes_to)
    return Config(**values)


def spef_header(path):
    path.write_text('*SPEF "IEEE 1481-1998"\n*DESIGN "block"\n*DIVIDER /\n*DELIMITER :\n'
                    '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n')
    return str(path)


def make_engine(tmp_path, block, latency, period, config=None, **options):
    config = config or make_config()
    dump = block.build()
    pool = FakePool(dump, config.scene_names(), latency, period, **options)
    placement = Placement.from_dump(dump, config.cap_sites, config.window_rows, config.window_um)
    spef = spef_header(tmp_path / "empty.spef")
    model = ParasiticModel(dump, {"slow": spef, "fast": spef},
                           {"slow": Estimator("slow", 0.002, 0.2), "fast": Estimator("fast", 0.001, 0.18)}, pin_cap)
    log = io.StringIO()
    engine = Engine(config, dump, pool, placement, model, log=log, clock=pool.clock)
    return engine, pool, log


def hold_pair(block, first, second, row=0, site=0, net_flags=()):
    """Two registers with a direct connection, so the path is as short as it gets."""
    block.register(first, site, row)
    block.register(second, site + 80, row)
    block.net(f"{first}_q", [f"{first}/QN", f"{second}/D"], flags=net_flags)


def setup_chain(block, name, stages, row, cell="BUFx2"):
    block.register(f"{name}_launch", 0, row)
    block.register(f"{name}_capture", 130, row)
    previous = f"{name}_launch/QN"
    for index in range(stages):
        inst = f"{name}_{index}"
        block.cell(inst, master_name(cell), 24 + 12 * index, row)
        block.net(f"{name}_n{index}", [previous, f"{inst}/A"])
        previous = f"{inst}/Y"
    block.net(f"{name}_n{stages}", [previous, f"{name}_capture/D"])


def search_only(monkeypatch):
    """Leave the setup batches out, for tests of the per-path search alone."""
    from teco.setup_pass import SetupBatches
    monkeypatch.setattr(SetupBatches, "vt_step", lambda self: None)
    monkeypatch.setattr(SetupBatches, "size_step", lambda self: None)


def final_slack(pool, scene, kind, endpoint):
    table = pool.workers[scene].q_endpoints(kind, 1000)["endpoints"]
    return next(item["slack"] for item in table if item["pin"] == endpoint)


# LIBRARY
def test_family_and_flavor_names():
    assert family_of("BUFx12f_ASAP7_75t_R") == "BUF"
    assert family_of("BUFx2_ASAP7_75t_SL") == "BUF"
    assert family_of("NAND2xp33_ASAP7_75t_L") == "NAND2"
    assert family_of("A2O1A1Ixp33_ASAP7_75t_R") == "A2O1A1I"
    assert family_of("TAPCELL_ASAP7_75t_R") is None
    assert split_master("HB1xp67_ASAP7_75t_SL") == ("HB1xp67", "SL")


def test_library_steps_and_sizes():
    block = Block()
    library = Library(block.build()["masters"])
    assert library.flavor_step(master_name("BUFx2"), +1) == master_name("BUFx2", "L")
    assert library.flavor_step(master_name("BUFx2", "SL"), +1) is None
    assert library.flavor_step(master_name("BUFx2", "SL"), -1) == master_name("BUFx2", "L")
    assert library.upsizes(master_name("BUFx2"), 2) == [master_name("BUFx4"), master_name("BUFx8")]
    assert library.downsize(master_name("BUFx4", "L")) == master_name("BUFx2", "L")
    assert library.same_shapes(master_name("BUFx2"), master_name("BUFx2", "SL"))
    assert not library.same_shapes(master_name("BUFx2"), master_name("BUFx4"))


def test_choosable_masters_cover_flavors_and_sizes_in_use():
    block = Block()
    setup_chain(block, "a", 1, 0)
    block.clock()
    chosen = choosable_masters(block.build(), make_config())
    assert master_name("BUFx8", "SL") in chosen
    assert master_name("HB1xp67") in chosen
    assert not any(name.startswith("DFF") for name in chosen)
    assert not any(name.startswith("AND2") for name in chosen)


def test_registers_add_their_other_flavors_at_their_own_size_only():
    block = Block()
    setup_chain(block, "a", 1, 0)
    block.clock()
    dump = block.build()
    register = master_name("DFFHQNx1")
    for flavor in ("L", "SL"):
        dump["masters"][master_name("DFFHQNx1", flavor)] = copy.deepcopy(dump["masters"][register])
    dump["masters"]["DFFHQNx2_ASAP7_75t_SL"] = copy.deepcopy(dump["masters"][register])
    chosen = choosable_masters(dump, make_config())
    assert master_name("DFFHQNx1", "L") in chosen
    assert master_name("DFFHQNx1", "SL") in chosen
    assert "DFFHQNx2_ASAP7_75t_SL" not in chosen


# LOOP
def test_start_without_drv_goes_on_to_hold_and_stops_after_an_empty_round(tmp_path):
    block = Block()
    hold_pair(block, "r1", "r2")
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {"r2": 30.0}, 400.0)
    assert final_slack(pool, FAST, "hold", "r2/D") < -15.0
    engine.run()

    assert all(not state.drv for state in engine.start_state.values())
    assert engine.pass_counts["hold"]["commits"] >= 1
    assert engine.rounds >= 2
    assert re.search(rf"round {engine.rounds} pass check commits 0", log.getvalue())
    assert engine.pass_counts["drv"]["commits"] == 0
    assert final_slack(pool, FAST, "hold", "r2/D") >= Margins().hold_ps
    assert not [item for item in engine.left if item["kind"] == "hold"]


def test_clean_block_stops_after_one_round(tmp_path):
    block = Block()
    setup_chain(block, "a", 2, 0)
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {}, 400.0)
    engine.run()
    assert engine.rounds == 1
    assert engine.commits == 0
    assert engine.changes.text() == "# teco change list\n"
    assert engine.left == []


def test_round_that_commits_runs_another(tmp_path):
    block = Block()
    hold_pair(block, "r1", "r2")
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {"r2": 30.0}, 400.0)
    engine.run()
    rounds = [int(found) for found in re.findall(r"round (\d+) pass check commits", log.getvalue())]
    assert rounds == list(range(1, engine.rounds + 1))
    last = [line for line in log.getvalue().splitlines() if line.startswith(f"round {engine.rounds} pass")]
    assert all(line.endswith("commits 0") for line in last)


# SETUP
def test_setup_pass_stops_at_a_fifth_of_the_start_tns(tmp_path):
    block = Block(rows=6)
    for row in range(5):
        setup_chain(block, f"c{row}", 4, row)
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {}, 90.0)
    start = pool.workers[SLOW].q_summary()["tns_ps"]
    assert start < -40.0
    # A batch may pass the goal in one commit; no commit may follow once the goal is met
    before_commits = []
    add = engine.changes.add
    engine.changes.add = lambda ident, edits: (before_commits.append(engine.tns[SLOW]["setup"]), add(ident, edits))
    engine.run()

    assert before_commits and all(value < 0.2 * start for value in before_commits)
    assert engine.setup_goal_met()
    left = [item for item in engine.left if item["kind"] == "setup" and item["scene"] == SLOW]
    assert all(item["reason"] == "setup_goal" for item in left)
    assert engine.edit_counts["swap"] >= 1


def test_vt_swap_touches_no_net_and_resize_touches_every_net_of_the_cell(tmp_path):
    block = Block()
    setup_chain(block, "a", 3, 0)
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {}, 100.0)
    engine.start()
    worker = pool.workers[SLOW]

    # One candidate for each flavor ahead, LVT and SLVT
    swap = engine.size_candidates("a_1", up=0, toward=+1)
    assert [item.action for item in swap] == ["swap", "swap"]
    outcomes = engine.evaluate("setup", (SLOW, "a_capture/D"), swap, pass_name="setup")
    assert outcomes[0].touched == []
    assert not any(line.startswith("eco::parasitics") for line in worker.commands)
    engine.close_open(None)

    worker.commands.clear()
    resize = [item for item in engine.size_candidates("a_1", up=1) if item.action == "resize"]
    outcomes = engine.evaluate("setup", (SLOW, "a_capture/D"), resize, pass_name="setup")
    annotated = sorted(tcl_split(line)[1] for line in worker.commands if line.startswith("eco::parasitics"))
    assert set(annotated) >= {"a_n1", "a_n2"}
    engine.close_open(None)


# HOLD
def test_hold_reservation_keeps_area_for_hold(tmp_path, monkeypatch):
    search_only(monkeypatch)

    def build():
        block = Block(rows=6)
        hold_pair(block, "h1", "h2", row=4)
        for row in range(3):
            setup_chain(block, f"c{row}", 3, row, cell="AND2x2")
        block.clock()
        return block

    def run(reserve):
        block = build()
        # AND2 has no faster flavor here, so setup can only upsize and spend area
        block.masters = {name: master for name, master in block.masters.items()
                         if not (name.startswith("AND2") and not name.endswith("_R"))}
        # Room for one hold cell and one upsize
        config = make_config(area_growth=0.034)
        engine, pool, log = make_engine(tmp_path, block, {"h2": 20.0}, 60.0, config=config)
        if not reserve:
            monkeypatch.setattr(engine, "reserve_hold", lambda: None)
        engine.run()
        return engine, pool, log

    engine, pool, log = run(reserve=True)
    assert "hold reserve" in log.getvalue()
    assert engine.hold_reserve_area > 0.0 or engine.pass_counts["hold"]["commits"] > 0
    assert final_slack(pool, FAST, "hold", "h2/D") >= Margins().hold_ps
    assert engine.area_used <= engine.area_budget + 1e-9

    greedy, greedy_pool, _ = run(reserve=False)
    assert greedy.pass_counts["setup"]["commits"] > engine.pass_counts["setup"]["commits"]
    assert final_slack(greedy_pool, FAST, "hold", "h2/D") < Margins().hold_ps


def test_setup_pass_leaves_a_third_of_the_time_to_hold(tmp_path, monkeypatch):
    search_only(monkeypatch)
    block = Block(rows=6)
    hold_pair(block, "h1", "h2", row=5)
    for row in range(5):
        setup_chain(block, f"c{row}", 4, row)
    block.clock()
    config = make_config(minutes=1.0)
    engine, pool, log = make_engine(tmp_path, block, {"h2": 25.0}, 100.0, config=config)
    pool.step = 0.25
    engine.run()
    text = log.getvalue()
    assert engine.pass_counts["hold"]["commits"] >= 1
    assert final_slack(pool, FAST, "hold", "h2/D") >= Margins().hold_ps
    assert any(item["reason"] == "time_budget" for item in engine.left if item["kind"] == "setup")


def test_dont_touch_endpoint_net_is_fixed_one_stage_upstream(tmp_path):
    block = Block()
    block.register("r1", 0)
    block.register("r2", 80)
    block.cell("u1", master_name("BUFx2"), 40)
    block.net("n1", ["r1/QN", "u1/A"])
    block.net("n2", ["u1/Y", "r2/D"], flags=("dont_touch",))
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {"r2": 40.0}, 400.0)
    assert final_slack(pool, FAST, "hold", "r2/D") < -5.0
    engine.run()

    assert final_slack(pool, FAST, "hold", "r2/D") >= Margins().hold_ps
    text = engine.changes.text()
    assert re.search(r"^eco::insert_buffer teco_delay_\d+ HB\S+ n1 teco_net_\d+ \{u1/A\}", text, re.M)
    assert " n2 " not in text
    assert "eco::swap u1 " not in text
    assert not [item for item in engine.left if item["kind"] == "hold"]


def test_hold_endpoint_is_unfixable_only_when_every_point_is_ruled_out(tmp_path):
    block = Block(rows=6)

    # Every point on a dont-touch net
    hold_pair(block, "a1", "a2", row=0, net_flags=("dont_touch",))

    # Endpoint without setup room, the other point on a dont-touch net
    block.register("b1", 0, 2)
    block.register("b2", 120, 2)
    block.register("b0", 0, 3)
    block.cell("b_and", master_name("AND2x2"), 100, 2)
    block.net("b_short", ["b1/QN", "b_and/A"], flags=("dont_touch",))
    previous = "b0/QN"
    for index in range(3):
        block.cell(f"b_slow{index}", master_name("BUFx2"), 30 + 12 * index, 3)
        block.net(f"b_long{index}", [previous, f"b_slow{index}/A"])
        previous = f"b_slow{index}/Y"
    block.net("b_long3", [previous, "b_and/B"])
    block.net("b_out", ["b_and/Y", "b2/D"])

    # An open point whose trials fail, here for want of area
    hold_pair(block, "c1", "c2", row=5)
    block.clock()

    config = make_config(area_growth=0.0)
    engine, pool, log = make_engine(tmp_path, block, {"a2": 30.0, "b2": 30.0, "c2": 30.0}, 90.0, config=config)
    slow_setup = final_slack(pool, SLOW, "setup", "b2/D")
    assert 0.0 < slow_setup < 20.0
    engine.run()

    left = {item["endpoint"]: item for item in engine.left if item["kind"] == "hold" and item["scene"] == FAST}
    assert set(left) == {"a2/D", "b2/D", "c2/D"}

    assert left["a2/D"]["unfixable"] is True
    assert left["a2/D"]["reason"] == "dont_touch"
    assert [point["point"] for point in left["a2/D"]["figures"]["points"]] == ["a2/D"]

    assert left["b2/D"]["unfixable"] is True
    assert left["b2/D"]["reason"] == "setup_headroom"
    codes = {point["point"]: point["code"] for point in left["b2/D"]["figures"]["points"]}
    assert codes == {"b2/D": "setup_headroom", "b_and/A": "dont_touch"}
    headroom = next(point for point in left["b2/D"]["figures"]["points"] if point["point"] == "b2/D")
    assert headroom["setup_slack_ps"] - headroom["setup_guard_ps"] < headroom["hold_need_ps"]

    # Area is no proof: the endpoint stays a failure of the run
    assert left["c2/D"]["unfixable"] is False
    assert left["c2/D"]["reason"] == "area_budget"
    assert [point["code"] for point in left["c2/D"]["figures"]["points"]] == ["area_budget"]


def test_no_room_rules_a_point_out(tmp_path):
    block = Block(sites=60, rows=1)
    block.register("r1", 0)
    block.register("r2", 40)
    block.cell("fill_a", master_name("BUFx2"), 20, flags=("dont_touch",))
    block.cell("fill_b", master_name("BUFx2"), 24, flags=("dont_touch",))
    block.cell("fill_c", master_name("BUFx2"), 28, flags=("dont_touch",))
    block.cell("fill_d", master_name("BUFx2"), 32, flags=("dont_touch",))
    block.cell("fill_e", master_name("BUFx2"), 36, flags=("dont_touch",))
    block.net("n1", ["r1/QN", "r2/D"])
    block.clock()
    config = make_config(window_rows=0)
    engine, pool, log = make_engine(tmp_path, block, {"r2": 30.0}, 400.0, config=config)
    engine.run()
    left = {item["endpoint"]: item for item in engine.left if item["kind"] == "hold" and item["scene"] == FAST}
    assert left["r2/D"]["reason"] == "no_room"
    assert left["r2/D"]["unfixable"] is True
    point = left["r2/D"]["figures"]["points"][0]
    assert point["code"] == "no_room" and point["cap_sites"] == 20


# DRV
def test_drv_pass_upsizes_or_buffers_a_heavy_net(tmp_path):
    block = Block(rows=4)
    block.register("r1", 0, 0)
    block.cell("drv", master_name("BUFx2"), 30, 0)
    block.net("n0", ["r1/QN", "drv/A"])
    loads = []
    for index in range(6):
        name = f"load{index}"
        block.cell(name, master_name("BUFx8"), 20 + 16 * index, 2)
        loads.append(f"{name}/A")
    block.net("heavy", ["drv/Y"] + loads)
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {}, 400.0)
    assert [item["kind"] for item in pool.workers[SLOW].q_drv()["drv"]] == ["slew"]
    engine.start()
    engine.explain()
    assert [(item["kind"], item["endpoint"]) for item in engine.left if item["scene"] == SLOW] == [("slew", "drv/Y")]
    assert engine.left[0]["slack_ps"] < 0.0 and engine.left[0]["figures"]
    engine.run()
    assert engine.pass_counts["drv"]["commits"] >= 1
    assert not pool.workers[SLOW].q_drv()["drv"]
    assert not [item for item in engine.left if item["kind"] in ("slew", "cap", "fanout")]


# DETERMINISM AND BOOKKEEPING
def test_two_runs_give_identical_change_lists(tmp_path):
    texts = []
    for attempt in range(2):
        block = Block(rows=6)
        hold_pair(block, "h1", "h2", row=5)
        for row in range(3):
            setup_chain(block, f"c{row}", 4, row)
        block.clock()
        folder = tmp_path / str(attempt)
        folder.mkdir()
        engine, pool, log = make_engine(folder, block, {"h2": 25.0}, 100.0)
        engine.run()
        texts.append(engine.changes.text())
    assert texts[0] == texts[1]
    assert texts[0].count("eco::begin") >= 2


def test_workers_and_master_agree_after_every_commit(tmp_path):
    block = Block(rows=6)
    hold_pair(block, "h1", "h2", row=5)
    for row in range(2):
        setup_chain(block, f"c{row}", 4, row)
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {"h2": 25.0}, 100.0)
    engine.run()
    assert engine.commits >= 2
    assert engine.placement.check() == []
    for scene, worker in pool.workers.items():
        assert worker.saved is None
        for name, inst in engine.netlist.insts.items():
            assert worker.state["insts"][name]["master"] == inst.master
            assert (worker.state["insts"][name]["x"], worker.state["insts"][name]["y"]) == (inst.x, inst.y)
    replayed = [line for line in engine.changes.text().splitlines()[1:]]
    sent = [line for line in pool.workers[SLOW].commands if line.startswith("eco::") and
            not line.startswith("eco::parasitics")]
    committed = []
    group = []
    for line in sent:
        if line.startswith("eco::begin"):
            group = [line]
        elif line == "eco::undo":
            group = []
        elif line == "eco::commit":
            # a restore transaction carries annotations only, so it has no edit to replay
            if len(group) > 1:
                committed += group + [line]
            group = []
        else:
            group.append(line)
    assert committed == replayed


def test_netcap_mismatch_stops_the_run(tmp_path):
    from teco.engine import InternalError
    block = Block()
    hold_pair(block, "r1", "r2")
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {"r2": 30.0}, 400.0)
    original = FakeWorker.q_netcap

    def skewed(self, nets):
        reply = original(self, nets)
        return {"nets": {name: value + 0.05 for name, value in reply["nets"].items()}}

    for worker in pool.workers.values():
        worker.q_netcap = skewed.__get__(worker)
    with pytest.raises(InternalError, match="capacitance"):
        engine.run()


def test_refused_trial_is_undone_and_rejected(tmp_path):
    block = Block()
    hold_pair(block, "r1", "r2")
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {"r2": 30.0}, 400.0)
    for worker in pool.workers.values():
        worker.refuse.add("r1_q")
    engine.run()
    assert engine.commits == 0
    assert "reject worker" in log.getvalue()
    for worker in pool.workers.values():
        assert worker.saved is None
        assert worker.state["nets"]["r1_q"] == [("r1", "QN"), ("r2", "D")]
    assert engine.placement.check() == []
    left = next(item for item in engine.left if item["endpoint"] == "r2/D" and item["scene"] == FAST)
    assert left["unfixable"] is False


@pytest.mark.parametrize("unescape", [False, True])
def test_escaped_database_names_meet_the_timer_names(tmp_path, unescape):
    block = Block(rows=4)
    hold_pair(block, r"q\[0\]", r"q\[1\]")
    hold_pair(block, r"q\[2\]", r"q\[3\]", row=2, net_flags=("dont_touch",))
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {r"q\[1\]": 30.0, r"q\[3\]": 30.0}, 400.0, unescape=unescape)
    engine.run()
    fixed = "q[1]/D" if unescape else r"q\[1\]/D"
    assert final_slack(pool, FAST, "hold", fixed) >= Margins().hold_ps
    assert re.search(r"^eco::insert_buffer \S+ \S+ \S+ \S+ \{\{q\\\[1\\\]/D\}\}", engine.changes.text(), re.M)
    assert r"q\[1\]/D" in engine.predicted[FAST]
    left = [item for item in engine.left if item["kind"] == "hold" and item["scene"] == FAST]
    assert [item["endpoint"] for item in left] == [r"q\[3\]/D"]
    assert [point["point"] for point in left[0]["figures"]["points"]] == [r"q\[3\]/D"]
    assert left[0]["unfixable"] is True


def test_report_lists_predicted_endpoints_near_edits(tmp_path):
    block = Block()
    hold_pair(block, "r1", "r2")
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {"r2": 30.0}, 400.0)
    engine.run()
    assert "r2/D" in engine.predicted[FAST]
    assert all(line.startswith(("trial", "commit", "round", "start", "hold reserve", "delay calibration", "survey",
                                "what-if", "batch", "vt window", "size batch", "leakage"))
               for line in log.getvalue().splitlines())
    lines = [line for line in log.getvalue().splitlines() if line.startswith("trial")]
    assert len(lines) == engine.trials + engine.cache_hits
    assert sum(line.endswith("(cached)") for line in lines) == engine.cache_hits


def test_inserts_with_different_load_sets_get_different_names(tmp_path):
    block = Block(rows=6)
    block.register("l", 0, 0)
    block.cell("drv", master_name("BUFx2"), 30, 0)
    block.net("l_q", ["l/QN", "drv/A"])
    loads = []
    for index in range(6):
        block.register(f"c{index}", 40 * (index % 3), 1 + index // 3)
        loads.append(f"c{index}/D")
    block.net("fan", ["drv/Y"] + loads)
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {}, 400.0)
    first = engine.buffer_candidate(master_name("HB1xp67"), "fan", ["c0/D", "c1/D", "c2/D", "c3/D"], role="delay")
    second = engine.buffer_candidate(master_name("HB1xp67"), "fan", ["c0/D", "c3/D", "c4/D", "c5/D"], role="delay")
    assert first.loads != second.loads
    assert first.name != second.name


def test_sizes_follow_drive_strength_not_area():
    masters = {}
    for base, width, area in (("XNOR2xp5", 6, 0.16), ("XNOR2x1", 12, 0.29), ("XNOR2x2", 9, 0.22)):
        masters[f"{base}_ASAP7_75t_R"] = {"width": width, "area_um2": area, "pins": {"A": {}, "B": {}, "Y": {}}}
    library = Library(masters)
    assert library.upsizes("XNOR2x1_ASAP7_75t_R", 2) == ["XNOR2x2_ASAP7_75t_R"]
    assert library.upsizes("XNOR2x2_ASAP7_75t_R", 2) == []
    assert library.downsize("XNOR2x2_ASAP7_75t_R") == "XNOR2x1_ASAP7_75t_R"
