import pytest

from delphinium_eco.session import parse_tcl_list, wire_factors, wire_formula


def test_a_tcl_list_keeps_nested_lists_as_text():
    rows = "{rise min 1e-15 20.0 3e-15 {1e-12 2e-12}} {rise max 1.1e-15 21.0 3.1e-15 {1.5e-12}}"
    items = parse_tcl_list(rows)
    assert len(items) == 2
    fields = parse_tcl_list(items[1])
    assert fields[:2] == ["rise", "max"]
    assert parse_tcl_list(fields[5]) == ["1.5e-12"]


def test_unbalanced_braces_are_refused():
    with pytest.raises(ValueError):
        parse_tcl_list("{rise max 1 2 3 {4}")


def two_pin_net():
    points = {"u1/Y": (0.0, 0.0), "u2/A": (10.0, 0.0)}
    return wire_formula(points, "u1/Y", ["u2/A"], (2.0, 1e-16), {"u2/A": 5e-16})


def test_the_formula_gives_elmore_of_a_line_into_its_pin():
    capacitance, resistance, elmore, pins = two_pin_net()
    assert capacitance == pytest.approx(1e-15)
    assert resistance == pytest.approx(20.0)
    # 20 ohm times (half the wire plus the pin)
    assert elmore["u2/A"] == pytest.approx(20.0 * (0.5e-15 + 5e-16))
    assert pins == pytest.approx(5e-16)


def test_factors_compare_routed_wire_without_pins_and_elmore():
    formula = two_pin_net()
    routed = (0.5e-15, 30.0, 2.0e-15, [4.0e-14])
    cap_factor, delay_factor = wire_factors(formula, routed)
    # routed wire is 2.5 fF less the 0.5 fF pin, against 1 fF estimated
    assert cap_factor == pytest.approx(2.0)
    assert delay_factor == pytest.approx(4.0e-14 / 2.0e-14)


def test_factors_stay_within_their_bounds():
    formula = two_pin_net()
    assert wire_factors(formula, (1e-15, 1.0, 1e-13, [1e-10])) == (4.0, 4.0)
    assert wire_factors(formula, (1e-17, 1.0, 5.0e-16 + 1e-18, [1e-18])) == (0.5, 0.5)


def test_a_net_without_measurable_wire_gives_no_factors():
    formula = two_pin_net()
    assert wire_factors(formula, (1e-16, 1.0, 4e-16, [1e-14])) is None
    assert wire_factors(formula, (1e-15, 1.0, 2e-15, [0.0])) is None
