from collections import defaultdict

from spec_dump import DumpBuilder

CORNER = "slow"
R_PER_UM = 0.002  # kohm
C_PER_UM = 0.2  # fF

BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
INVERTER_LVT = "INVx1_ASAP7_75t_L"
INVERTER_WIDE = "INVx2_ASAP7_75t_R"

PIN_CAPS = {(BUFFER, "A"): 0.6, (INVERTER, "A"): 0.8, (INVERTER_LVT, "A"): 0.7,
            (INVERTER_WIDE, "A"): 1.1}


# SPEF
def spef_text(nets):
    """SPEF with one D_NET per entry: name, conns [(node, dir)], caps {node: fF}, res [(a, b, kohm)]."""
    lines = [
        '*SPEF "IEEE 1481-1998"', '*DESIGN "block"', '*DATE "Thu Jan  1 00:00:00 1970"',
        '*VENDOR "teco"', '*PROGRAM "unit tests"', '*VERSION "1.0"', '*DESIGN_FLOW "PIN_CAP NONE"',
        "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "",
    ]
    for net in nets:
        total = sum(net["caps"].values())
        lines += [f"*D_NET {net['name']} {total:.6g}", "*CONN"]
        lines += [f"*I {node} {direction}" for node, direction in net["conns"]]
        lines.append("*CAP")
        lines += [f"{index} {node} {cap:.6g}" for index, (node, cap) in enumerate(net["caps"].items(), 1)]
        lines.append("*RES")
        lines += [f"{index} {a} {b} {r:.6g}" for index, (a, b, r) in enumerate(net["res"], 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def two_node(name, driver, load, c_near, r, c_far):
    return {"name": name, "conns": [(driver, "O"), (load, "I")],
            "caps": {driver: c_near, load: c_far}, "res": [(driver, load, r)]}


# REFERENCE REDUCTION
def reference_reduction(net, root):
    """Pi model by the first three admittance moments, and Elmore delay per node."""
    neighbors = defaultdict(list)
    for a, b, r in net["res"]:
        neighbors[a].append((b, r))
        neighbors[b].append((a, r))
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, r in neighbors[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    caps = {node: net["caps"].get(node, 0.0) for node in order}

    def downstream(weights):
        total = dict(weights)
        for node in reversed(order[1:]):
            total[parent[node][0]] += total[node]
        return total

    def voltage_moment(weights):
        below = downstream(weights)
        moment = {root: 0.0}
        for node in order[1:]:
            up, r = parent[node]
            moment[node] = moment[up] + r * below[node]
        return moment

    first = voltage_moment(caps)
    second = voltage_moment({node: caps[node] * first[node] for node in order})
    y1 = sum(caps.values())
    y2 = -sum(caps[node] * first[node] for node in order)
    y3 = sum(caps[node] * second[node] for node in order)
    c_far = y2 * y2 / y3
    r = -y3 * y3 / (y2 ** 3)
    return (y1 - c_far, r, c_far), first


# DUMP
def wire_dump(nets):
    """nets: name -> list of (inst, master, pin, x); each net on its own row."""
    builder = DumpBuilder(rows=len(nets), sites=3000)
    builder.add_master(INVERTER_WIDE, 5 * 54, 270, pins={
        "A": {"dir": "INPUT", "shapes": [["M1", 160, 100, 180, 170]]},
        "Y": {"dir": "OUTPUT", "shapes": [["M1", 10, 100, 30, 170]]},
    })
    for master in (BUFFER, INVERTER, INVERTER_LVT):
        builder.add_master(master, 4 * 54, 270)
    for row, (net, pins) in enumerate(sorted(nets.items())):
        for inst, master, pin, x in pins:
            builder.cell(inst, 0, row=row, master=master, x=x)
            builder.connect(net, inst, pin)
    return builder.build()


def pin_cap_table(scale=1.0):
    def pin_cap(corner, master, pin):
        return PIN_CAPS.get((master, pin), 0.0) * scale
    return pin_cap


# MODEL ADAPTER
def estimators():
    from teco import parasitics
    return {CORNER: parasitics.Estimator(r_per_um=R_PER_UM, c_per_um=C_PER_UM)}


def build_model(tmp_path, dump, spef_nets, pin_cap):
    from teco.parasitics import ParasiticModel
    path = tmp_path / f"{CORNER}.spef"
    path.write_text(spef_text(spef_nets))
    return ParasiticModel(dump, {CORNER: str(path)}, estimators(), pin_cap)


def annotation(model, net):
    pi, elmore = model.annotation(net, CORNER)
    return tuple(pi), dict(elmore)


def net_cap(model, net):
    return model.net_cap(net, CORNER)


def elmore_of(elmore, inst, pin):
    for key in (f"{inst}/{pin}", (inst, pin), f"{inst}:{pin}"):
        if key in elmore:
            return elmore[key]
    raise KeyError(f"{inst}/{pin} not in {sorted(map(str, elmore))}")


def begin(model):
    model.begin()


def commit(model):
    model.commit()


def undo(model):
    model.rollback()


def insert_buffer(model, name, master, net, new_net, loads, x, y, orient="R0"):
    model.insert_buffer(name, master, net, new_net, loads, x, y, orient)


def swap(model, inst, master):
    model.swap(inst, master)


def move(model, inst, x, y, orient="R0"):
    model.move(inst, x, y, orient)
