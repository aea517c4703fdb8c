import random
import time
from pathlib import Path

import numpy as np
import pytest

from teco import spef
from teco.spef import Conn, SpefError, SpefNet

CASES = Path(__file__).resolve().parents[1] / "cases" / "spef"
LADDER = CASES / "ladder.spef"
UNITS = CASES / "units.spef"
STYLE = CASES / "openrcx_style.spef"

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
"""


def write(tmp_path, text, name="t.spef"):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


# HAND-COMPUTED NETS

def test_names_units_and_index():
    data = spef.read(str(LADDER))
    assert sorted(data.nets) == ["data[3]", "n_branch", "n_ladder"]
    assert "data\\[3\\]" in data
    assert data.cap_scale == 1.0 and data.res_scale == 1.0
    assert data.declared_cap("n_ladder") == pytest.approx(9.0)

    converted = spef.read(str(UNITS))
    assert converted.cap_scale == pytest.approx(1e3)
    assert converted.res_scale == pytest.approx(1e-3)
    for name in data.nets:
        ours, theirs = data.nets[name], converted.nets[name]
        assert theirs.wire_cap() == pytest.approx(ours.wire_cap())
        assert theirs.total_cap == pytest.approx(ours.total_cap)
        assert [c.cap for c in theirs.conns] == pytest.approx([c.cap for c in ours.conns])
        assert [r for *_, r in theirs.res] == pytest.approx([r for *_, r in ours.res])


def test_ladder_pi_and_elmore():
    net = spef.read(str(LADDER)).nets["n_ladder"]
    assert net.driver().name == "u_drv/Y"
    assert [c.name for c in net.loads()] == ["u_load/A"]
    assert net.wire_cap() == pytest.approx(9.0)
    assert net.conns[1].cap == pytest.approx(0.6)    # *L is kept, never added

    # Moments at the driver: y1 = 9, y2 = -228, y3 = 7248
    c_near, r, c_far = net.pi()
    assert c_near + c_far == pytest.approx(9.0, abs=1e-12)
    assert c_far == pytest.approx(228 ** 2 / 7248)
    assert r == pytest.approx(7248 ** 2 / 228 ** 3)
    # 2 * (3 + 5) + 4 * 5
    assert net.elmore() == {"u_load/A": pytest.approx(36.0)}

    # 2 fF of pin: y1 = 11, y2 = -396, y3 = 17328, Elmore 2 * 10 + 4 * 7
    c_near, r, c_far = net.pi({"u_load/A": 2.0})
    assert c_near + c_far == pytest.approx(11.0, abs=1e-12)
    assert c_far == pytest.approx(396 ** 2 / 17328)
    assert r == pytest.approx(17328 ** 2 / 396 ** 3)
    assert net.elmore({"u_load/A": 2.0})["u_load/A"] == pytest.approx(48.0)


def test_coupling_from_far_side_and_escapes():
    data = spef.read(str(LADDER))
    net = data.nets["data[3]"]
    assert net.driver().name == "u_core/u_reg/Y"
    assert net.driver().inst == "u_core/u_reg"
    assert net.wire_cap() == pytest.approx(3.5)
    assert dict(net.caps)["data[3]:2"] == pytest.approx(1.5)
    # 1 * 2.5 + 1 * 1.5 + 1 * 0
    assert net.elmore() == {"u_load/B": pytest.approx(4.0)}

    # The same coupling seen from n_ladder lands on its own node
    assert dict(data.nets["n_ladder"].caps)["n_ladder:1"] == pytest.approx(3.0)


def test_port_driver_and_branches():
    net = spef.read(str(LADDER)).nets["n_branch"]
    assert net.driver().name == "in_port"
    assert net.driver().inst is None
    elmore = net.elmore()
    # Trunk 1 * 5, then 2 * 2 and 3 * 2
    assert elmore == {"u_left/A": pytest.approx(9.0), "u_right/A": pytest.approx(11.0)}
    assert sum(net.pi()[::2]) == pytest.approx(6.0)


def test_extractor_layout():
    """Trailing blanks, escaped dots, zero caps and couplings named from either side."""
    data = spef.read(str(STYLE))
    assert sorted(data.nets) == ["ctrl.state[1]", "n_b"]
    net = data.nets["ctrl.state[1]"]
    assert net.driver().name == "_410_/Y"
    assert net.wire_cap() == pytest.approx(net.total_cap) == pytest.approx(3.1)
    assert dict(net.caps)["ctrl.state[1]:2"] == pytest.approx(0.7)
    assert net.elmore() == {"_411_/A": pytest.approx(0.40), "_412_/B": pytest.approx(0.47)}

    other = data.nets["n_b"]
    assert other.wire_cap() == pytest.approx(other.total_cap) == pytest.approx(1.2)
    assert other.elmore() == {"_413_/A": pytest.approx(0.17)}


def test_scaling_is_linear():
    net = spef.read(str(LADDER)).nets["n_branch"]
    plain = net.reduce()
    scaled = net.reduce(cap_scale=2.0, res_scale=3.0)
    assert scaled.pi[0] == pytest.approx(2.0 * plain.pi[0])
    assert scaled.pi[1] == pytest.approx(3.0 * plain.pi[1])
    assert scaled.pi[2] == pytest.approx(2.0 * plain.pi[2])
    for pin, delay in plain.elmore.items():
        assert scaled.elmore[pin] == pytest.approx(6.0 * delay)


def test_parallel_resistors_loops_and_floating_nodes(tmp_path):
    text = HEADER + """
*D_NET n 6
*CONN
*I d:Y O
*I l:A I
*CAP
1 n:1 1
2 n:2 1
3 l:A 2
4 n:9 2
*RES
1 d:Y n:1 2
2 d:Y n:1 2
3 n:1 n:2 1
4 n:2 l:A 1
5 n:1 l:A 4
6 n:2 n:2 7
*END
"""
    net = spef.read(write(tmp_path, text)).nets["n"]
    reduced = net.reduce()
    # Parallel pair is 1 kohm; n:1 to l:A closes one loop; n:9 floats
    assert reduced.loops == 1
    assert reduced.floating == pytest.approx(2.0)
    assert sum(reduced.pi[::2]) == pytest.approx(6.0)
    assert reduced.total_cap == pytest.approx(6.0)
    elmore = reduced.elmore["l/A"]
    assert elmore in (pytest.approx(1 * 4 + 1 * 3 + 1 * 2), pytest.approx(1 * 4 + 4 * 2))


def test_capacitive_net_and_empty_reduction(tmp_path):
    text = HEADER + """
*D_NET n 3
*CONN
*I d:Y O
*I l:A I
*CAP
1 d:Y 1
2 l:A 2
*END
"""
    net = spef.read(write(tmp_path, text)).nets["n"]
    assert net.pi() == pytest.approx((3.0, 0.0, 0.0))
    assert net.elmore() == {"l/A": 0.0}


def test_subset_keeps_only_named_nets():
    data = spef.read(str(LADDER), {"n_branch", "data\\[3\\]"})
    assert sorted(data.nets) == ["data[3]", "n_branch"]
    assert "n_ladder" not in data
    with pytest.raises(KeyError):
        data.nets["n_ladder"]


# BAD INPUT

BAD = {
    "no header": ("*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*D_NET n 1\n*END\n", "no \\*SPEF"),
    "bad unit": (HEADER.replace("1 FF", "1 XF") + "*D_NET n 1\n*END\n", "bad unit"),
    "no unit": (HEADER.replace("*R_UNIT 1 KOHM\n", "") + "*D_NET n 1\n*END\n", "R_UNIT"),
    "reduced net": (HEADER + "*R_NET n 1\n*END\n", "R_NET is not supported"),
    "missing map": (HEADER + "*NAME_MAP\n*1 n\n*D_NET *2 1\n*END\n", "name map has no"),
    "duplicate": (HEADER + "*D_NET n 1\n*END\n*D_NET n 1\n*END\n", "twice"),
}


@pytest.mark.parametrize("case", sorted(BAD))
def test_bad_files_fail_at_read(tmp_path, case):
    text, message = BAD[case]
    with pytest.raises(SpefError, match=message):
        spef.read(write(tmp_path, text))


BAD_NETS = {
    "no end": ("*D_NET n 1\n*CONN\n*I d:Y O\n*CAP\n1 d:Y 1\n", "no \\*END"),
    "cap line": ("*D_NET n 1\n*CONN\n*I d:Y O\n*CAP\n1 d:Y one\n*END\n", "capacitor"),
    "res line": ("*D_NET n 1\n*CONN\n*I d:Y O\n*RES\n1 d:Y n:1\n*END\n", "resistor"),
    "foreign coupling": ("*D_NET n 1\n*CONN\n*I d:Y O\n*CAP\n1 m:1 k:2 1\n*END\n",
                         "neither node"),
    "direction": ("*D_NET n 1\n*CONN\n*I d:Y X\n*END\n", "direction"),
    "triplet": ("*D_NET n 1\n*CONN\n*I d:Y O\n*CAP\n1 d:Y 1:2:3\n*END\n", "capacitor"),
}


@pytest.mark.parametrize("case", sorted(BAD_NETS))
def test_bad_nets_fail_at_parse(tmp_path, case):
    body, message = BAD_NETS[case]
    data = spef.read(write(tmp_path, HEADER + body))
    with pytest.raises(SpefError, match=message):
        data.nets["n"]


# DRIVER STAGE DELAY

def _ramp_delays(conductance, cap, drive, r_drive, rises):
    """50% delays at the drive node behind a linear driver, one per input ramp time."""
    conductance = conductance.copy()
    conductance[drive, drive] += 1.0 / r_drive
    scale = 1.0 / np.sqrt(cap)
    rates, vectors = np.linalg.eigh(conductance * scale[:, None] * scale[None, :])
    weight = scale[drive] ** 2 * vectors[drive] ** 2 / r_drive / rates
    delays = []
    for rise in rises:
        def ramp(t):
            t = max(t, 0.0)
            return weight @ (t / rise - (1.0 - np.exp(-rates * t)) / (rates * rise))

        def voltage(t):
            return ramp(t) - ramp(t - rise)

        low, high = 0.0, rise
        while voltage(high) < 0.5:
            high *= 2.0
        for _ in range(60):
            middle = (low + high) / 2.0
            low, high = (middle, high) if voltage(middle) < 0.5 else (low, middle)
        delays.append(high - rise / 2.0)
    return delays


def _network(net):
    count = len(net.nodes)
    conductance = np.zeros((count, count))
    for a, b, r in net.resistors:
        conductance[a, a] += 1.0 / r
        conductance[b, b] += 1.0 / r
        conductance[a, b] -= 1.0 / r
        conductance[b, a] -= 1.0 / r
    return conductance, np.array(net.node_cap), net.driver().node


def _pi_network(pi):
    c_near, r, c_far = pi
    return np.array([[1.0, -1.0], [-1.0, 1.0]]) / r, np.array([c_near, c_far]), 0


def line_net(segments, resistance, capacitance, load):
    tokens = ["d:Y"] + [f"w:{i}" for i in range(1, segments)] + ["l:A"]
    caps = ([capacitance / segments / 2] + [capacitance / segments] * (segments - 1)
            + [capacitance / segments / 2 + load])
    resistors = [(i, i + 1, resistance / segments) for i in range(segments)]
    conns = [Conn("d/Y", "O", 0.0, "d", "Y", 0), Conn("l/A", "I", 0.0, "l", "A", segments)]
    return SpefNet("w", sum(caps), conns, tokens, caps, resistors)


def test_pi_keeps_driver_stage_delay_within_one_percent():
    """Stated tolerance: 1% of the 50% delay at the driver, for wire resistance up to
    the driver's, 10 to 100 ps ramps (ASAP7-like 0.032 kohm and 0.17 fF per um)."""
    rises = (10.0, 30.0, 100.0)
    worst = 0.0
    for length in (5, 20, 50, 100, 200, 400):
        net = line_net(60, 0.0323 * length, 0.173 * length, 2.0)
        for r_drive in (0.5, 1.0, 2.0, 5.0, 10.0, 20.0):
            if 0.0323 * length > r_drive:
                continue
            full = _ramp_delays(*_network(net), r_drive, rises)
            reduced = _ramp_delays(*_pi_network(net.pi()), r_drive, rises)
            worst = max(worst, max(abs(p - f) / f for p, f in zip(reduced, full)))
    assert worst < 0.01


def test_pi_stage_delay_on_hand_written_ladder():
    net = spef.read(str(LADDER)).nets["n_ladder"]
    for r_drive in (10.0, 20.0):
        full = _ramp_delays(*_network(net), r_drive, [30.0])
        reduced = _ramp_delays(*_pi_network(net.pi()), r_drive, [30.0])
        assert reduced == pytest.approx(full, rel=0.01)


def test_pi_misses_shielding_of_a_strong_driver():
    """Known limit: a long resistive wire behind a strong driver with a fast edge."""
    net = line_net(60, 0.0323 * 400, 0.173 * 400, 2.0)
    full = _ramp_delays(*_network(net), 0.5, [10.0])[0]
    reduced = _ramp_delays(*_pi_network(net.pi()), 0.5, [10.0])[0]
    assert reduced > 1.5 * full


# SIZE

def _synthetic(path, nets, seed=1):
    rng = random.Random(seed)
    lines = [HEADER.replace("1 FF", "1 PF").replace("1 KOHM", "1 OHM"), "*NAME_MAP"]
    lines += [f"*{i + 1} net_{i}" for i in range(nets)]
    lines += [f"*{nets + i + 1} u_{i}" for i in range(nets)]
    totals = {}
    for i in range(nets):
        internal = rng.randint(2, 30)
        caps = [rng.uniform(1e-5, 2e-4) for _ in range(internal)]
        totals[f"net_{i}"] = sum(caps) * 1e3
        lines += [f"*D_NET *{i + 1} {sum(caps):.9g}", "*CONN", f"*I *{nets + i + 1}:Y O *L 0",
                  f"*I *{nets + (i + 1) % nets + 1}:A I *L 0.0006", "*CAP"]
        lines += [f"{k + 1} *{i + 1}:{k + 1} {c:.9g}" for k, c in enumerate(caps)]
        lines += ["*RES", f"1 *{nets + i + 1}:Y *{i + 1}:1 10"]
        lines += [f"{k + 2} *{i + 1}:{k + 1} *{i + 1}:{k + 2} 10" for k in range(internal - 1)]
        lines += [f"{internal + 1} *{i + 1}:{internal} *{nets + (i + 1) % nets + 1}:A 10", "*END"]
    Path(path).write_text("\n".join(lines) + "\n")
    return totals


def test_synthetic_file_reads_every_net(tmp_path):
    path = tmp_path / "synthetic.spef"
    totals = _synthetic(path, 3000)
    start = time.perf_counter()
    data = spef.read(str(path))
    for name, total in totals.items():
        net = data.nets[name]
        assert net.wire_cap() == pytest.approx(total, rel=1e-6)
        assert sum(net.pi()[::2]) == pytest.approx(total, rel=1e-6)
    # About 1 MB; the parse runs near 20 MB/s, so this is a loose bound
    assert time.perf_counter() - start < 20.0
