import pytest

from spec_parasitics import (BUFFER, INVERTER, INVERTER_LVT, INVERTER_WIDE, PIN_CAPS, annotation,
                             begin, build_model, commit, elmore_of, insert_buffer, move, net_cap,
                             pin_cap_table, reference_reduction, swap, two_node, undo, wire_dump)

ROW_Y = 1080
CAP_TOLERANCE = 0.01
BUFFER_PIN = PIN_CAPS[(BUFFER, "A")]
LOAD_PIN = PIN_CAPS[(INVERTER, "A")]


# NETS
def detour_nets():
    """Two-pin nets from x 10 um, with the SPEF wire against a 0.2 fF/um estimate."""
    return {
        # 60 um, estimate 12 fF, SPEF 20 fF
        "n1": [("drv1", BUFFER, "Y", 10000), ("ld1", INVERTER, "A", 70000)],
        # 50 um, estimate 10 fF, SPEF 8 fF
        "n2": [("drv2", BUFFER, "Y", 10000), ("ld2", INVERTER, "A", 60000)],
        # 50 um, estimate 10 fF, SPEF 40 fF
        "n3": [("drv3", BUFFER, "Y", 10000), ("ld3", INVERTER, "A", 60000)],
        # 50 um, estimate 10 fF, SPEF 2 fF
        "n4": [("drv4", BUFFER, "Y", 10000), ("ld4", INVERTER, "A", 60000)],
    }


def detour_spef():
    return [
        two_node("n1", "drv1:Y", "ld1:A", 10.0, 0.1, 10.0),
        two_node("n2", "drv2:Y", "ld2:A", 4.0, 0.08, 4.0),
        two_node("n3", "drv3:Y", "ld3:A", 20.0, 0.1, 20.0),
        two_node("n4", "drv4:Y", "ld4:A", 1.0, 0.1, 1.0),
    ]


def row_y(net):
    return ROW_Y + 270 * sorted(detour_nets()).index(net)


def detour_model(tmp_path, pin_cap=None):
    return build_model(tmp_path, wire_dump(detour_nets()), detour_spef(),
                       pin_cap or pin_cap_table())


def split(model, net, number, x=15000):
    """Buffer 5 um from the driver that takes over the net's only load."""
    index = net[1:]
    insert_buffer(model, f"teco_buf_{number}", BUFFER, net, f"teco_net_{number}",
                  [f"ld{index}/A"], x, row_y(net))


def total(pi):
    """Pi capacitance, which holds the wire and the pin caps at their present values."""
    return pi[0] + pi[2]


def assert_sane(pi, elmore):
    assert all(value >= 0.0 for value in pi), pi
    assert all(value >= 0.0 for value in elmore.values()), elmore


# UNTOUCHED NETS
def test_untouched_net_keeps_the_spef_and_adds_pin_caps(tmp_path):
    model = detour_model(tmp_path)
    assert net_cap(model, "n1") == pytest.approx(20.0 + LOAD_PIN, abs=CAP_TOLERANCE)
    assert net_cap(model, "n2") == pytest.approx(8.0 + LOAD_PIN, abs=CAP_TOLERANCE)


def test_touched_net_with_unchanged_estimate_is_the_spef_reduction(tmp_path):
    nets = {"n5": [("drv5", BUFFER, "Y", 10000), ("ld5", INVERTER, "A", 70000)]}
    ladder = {"name": "n5", "conns": [("drv5:Y", "O"), ("ld5:A", "I")],
              "caps": {"drv5:Y": 2.0, "n5:1": 6.0, "ld5:A": 4.0},
              "res": [("drv5:Y", "n5:1", 0.05), ("n5:1", "ld5:A", 0.08)]}
    model = build_model(tmp_path, wire_dump(nets), [ladder], pin_cap_table(0.0))
    expected_pi, expected_elmore = reference_reduction(ladder, "drv5:Y")
    assert expected_elmore["ld5:A"] == pytest.approx(0.82)

    # Left 0.27 um and up one row: the Manhattan length stays 60 um
    begin(model)
    move(model, "ld5", 70000 - 270, ROW_Y + 270)
    pi, elmore = annotation(model, "n5")
    assert pi == pytest.approx(expected_pi, rel=1e-3)
    assert elmore_of(elmore, "ld5", "A") == pytest.approx(0.82, rel=1e-3)
    assert net_cap(model, "n5") == pytest.approx(12.0, abs=CAP_TOLERANCE)


# SCALING
def test_moved_pin_scales_the_spef_and_does_not_add(tmp_path):
    model = detour_model(tmp_path, pin_cap_table(0.0))
    begin(model)
    move(model, "ld1", 40000, row_y("n1"))
    pi, elmore = annotation(model, "n1")

    # Half the length: 20 fF x 6/12, never 20 - 12 + 6
    assert pi == pytest.approx((5.0, 0.05, 5.0), rel=0.01)
    # Elmore goes with the square of the length for two pins, never 1.0 - 0.72 + 0.18
    assert elmore_of(elmore, "ld1", "A") == pytest.approx(0.25, rel=0.02)
    assert net_cap(model, "n1") == pytest.approx(10.0, abs=CAP_TOLERANCE)


def test_moved_pin_farther_scales_up_without_a_clamp(tmp_path):
    model = detour_model(tmp_path, pin_cap_table(0.0))
    begin(model)
    move(model, "ld1", 130000, row_y("n1"))
    pi, elmore = annotation(model, "n1")
    assert pi == pytest.approx((20.0, 0.2, 20.0), rel=0.01)
    assert elmore_of(elmore, "ld1", "A") == pytest.approx(4.0, rel=0.02)


def test_ratio_is_not_taken_from_a_tiny_start_estimate(tmp_path):
    nets = {"n7": [("drv7", BUFFER, "Y", 10000), ("ld7", INVERTER, "A", 10200)]}
    spef = [two_node("n7", "drv7:Y", "ld7:A", 0.15, 0.001, 0.15)]
    model = build_model(tmp_path, wire_dump(nets), spef, pin_cap_table(0.0))
    begin(model)
    move(model, "ld7", 13000, ROW_Y)
    pi, elmore = annotation(model, "n7")
    assert_sane(pi, elmore)
    # 0.2 um at the start would give a ratio of 15 and 4.5 fF
    assert total(pi) <= 0.3 * 3.0 / 0.5 + CAP_TOLERANCE


# SPLIT NETS
def test_split_of_a_detoured_net_drops_the_removed_wire(tmp_path):
    model = detour_model(tmp_path)
    begin(model)
    split(model, "n1", 1)

    remaining, remaining_elmore = annotation(model, "n1")
    created, created_elmore = annotation(model, "teco_net_1")
    assert_sane(remaining, remaining_elmore)
    assert_sane(created, created_elmore)

    # 1 fF of stub at a ratio of 20/12, never the 9 fF of an additive correction
    assert total(remaining) == pytest.approx(1.0 * 20.0 / 12.0 + BUFFER_PIN, abs=0.02)
    assert total(created) == pytest.approx(11.0 * 20.0 / 12.0 + LOAD_PIN, abs=0.05)
    # Resistance follows the length left on each side, within the clamp of the correction
    assert 0.5 * 0.1 * 5 / 60 <= remaining[1] <= 2.0 * 0.1 * 5 / 60
    assert 0.5 * 0.1 * 55 / 60 <= created[1] <= 2.0 * 0.1 * 55 / 60
    assert elmore_of(remaining_elmore, "teco_buf_1", "A") < 0.1
    assert 0.0 < elmore_of(created_elmore, "ld1", "A") < 1.0 + 0.1 * LOAD_PIN


def test_split_with_spef_below_the_estimate_is_never_negative(tmp_path):
    model = detour_model(tmp_path)
    begin(model)
    split(model, "n2", 2)

    remaining, remaining_elmore = annotation(model, "n2")
    created, created_elmore = annotation(model, "teco_net_2")
    assert_sane(remaining, remaining_elmore)
    assert_sane(created, created_elmore)
    assert total(remaining) == pytest.approx(0.8 + BUFFER_PIN, abs=0.02)
    assert total(created) == pytest.approx(9.0 * 0.8 + LOAD_PIN, abs=0.05)
    assert net_cap(model, "n2") > 0.0


@pytest.mark.parametrize("net, ratio", [("n3", 2.0), ("n4", 0.5)])
def test_split_correction_ratio_is_clamped(tmp_path, net, ratio):
    model = detour_model(tmp_path)
    begin(model)
    split(model, net, 3)
    remaining, elmore = annotation(model, net)
    assert_sane(remaining, elmore)
    assert total(remaining) == pytest.approx(1.0 * ratio + BUFFER_PIN, abs=0.02)
    assert total(annotation(model, "teco_net_3")[0]) == pytest.approx(9.0 * ratio + LOAD_PIN,
                                                                       abs=0.05)


# PIN CAPACITANCE
def test_pin_caps_go_with_their_pins_on_a_split(tmp_path):
    model = detour_model(tmp_path)
    begin(model)
    split(model, "n1", 1)

    # The load's pin cap leaves with it and the buffer's input arrives
    assert net_cap(model, "n1") == pytest.approx(20.0 / 12.0 + BUFFER_PIN, abs=CAP_TOLERANCE)
    assert net_cap(model, "teco_net_1") == pytest.approx(11.0 * 20.0 / 12.0 + LOAD_PIN,
                                                         abs=CAP_TOLERANCE)
    assert net_cap(model, "n1") == pytest.approx(total(annotation(model, "n1")[0]),
                                                 abs=CAP_TOLERANCE)
    assert net_cap(model, "teco_net_1") == pytest.approx(total(annotation(model, "teco_net_1")[0]),
                                                         abs=CAP_TOLERANCE)


def test_pin_caps_are_not_scaled_with_the_wire(tmp_path):
    model = detour_model(tmp_path)
    begin(model)
    move(model, "ld1", 40000, row_y("n1"))
    assert net_cap(model, "n1") == pytest.approx(10.0 + LOAD_PIN, abs=CAP_TOLERANCE)
    assert total(annotation(model, "n1")[0]) == pytest.approx(10.0 + LOAD_PIN, abs=CAP_TOLERANCE)


def test_vt_swap_changes_the_pin_cap_and_no_wire(tmp_path):
    model = detour_model(tmp_path)
    begin(model)
    swap(model, "ld2", INVERTER_LVT)
    assert net_cap(model, "n2") == pytest.approx(8.0 + PIN_CAPS[(INVERTER_LVT, "A")],
                                                 abs=CAP_TOLERANCE)


def test_resize_with_new_pin_shapes_touches_the_net(tmp_path):
    model = detour_model(tmp_path)
    begin(model)
    swap(model, "ld1", INVERTER_WIDE)
    # Pin A moves 0.15 um farther, so the wire becomes 20 x 60.15/60
    assert net_cap(model, "n1") == pytest.approx(20.0 * 60.15 / 60.0 + PIN_CAPS[(INVERTER_WIDE, "A")],
                                                 abs=CAP_TOLERANCE)


# UNDO AFTER AN EARLIER COMMIT
def committed_split(tmp_path, folder):
    directory = tmp_path / folder
    directory.mkdir()
    model = detour_model(directory)
    begin(model)
    split(model, "n1", 1)
    commit(model)
    return model


def state(model, nets=("n1", "teco_net_1")):
    return {net: (annotation(model, net), net_cap(model, net)) for net in nets}


@pytest.mark.parametrize("master", [INVERTER_WIDE, INVERTER_LVT])
def test_undo_restores_the_annotation_in_force_before_the_trial(tmp_path, master):
    model = committed_split(tmp_path, "trial")
    committed = state(model)
    assert total(committed["n1"][0][0]) == pytest.approx(20.0 / 12.0 + BUFFER_PIN, abs=0.02)

    begin(model)
    swap(model, "ld1", master)
    assert net_cap(model, "teco_net_1") != pytest.approx(committed["teco_net_1"][1], abs=1e-6)
    undo(model)

    restored = state(model)
    for net in committed:
        (pi, elmore), cap = restored[net]
        (pi_before, elmore_before), cap_before = committed[net]
        assert pi == pytest.approx(pi_before, abs=1e-9), net
        assert elmore == pytest.approx(elmore_before, abs=1e-9), net
        assert cap == pytest.approx(cap_before, abs=1e-9), net

    fresh = state(committed_split(tmp_path, "fresh"))
    for net in committed:
        (pi, elmore), cap = restored[net]
        (pi_fresh, elmore_fresh), cap_fresh = fresh[net]
        assert pi == pytest.approx(pi_fresh, abs=1e-9), net
        assert elmore == pytest.approx(elmore_fresh, abs=1e-9), net
        assert cap == pytest.approx(cap_fresh, abs=CAP_TOLERANCE), net


def test_undo_of_a_split_restores_the_spef(tmp_path):
    model = detour_model(tmp_path)
    before = net_cap(model, "n1")
    begin(model)
    split(model, "n1", 1)
    undo(model)
    assert net_cap(model, "n1") == pytest.approx(before, abs=1e-9)
