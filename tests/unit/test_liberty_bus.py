import os
from pathlib import Path

import pytest

from delphinium_eco.liberty import Library, parse_liberty, read_liberty
from small_design import near

PS = 1e-12
FF = 1e-15
NS = 1e-9

SRAM = """
library (bus_sram) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01, 0.1");
    index_2 ("0.001, 0.01");
  }
  lu_table_template (check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.01, 0.1");
    index_2 ("0.01, 0.1");
  }
  type (word_16) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }
  type (address_4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  cell (SRAM_16x16) {
    area : 1200;
    pin (A_CLK) {
      direction : input;
      capacitance : 0.004;
      clock : true;
    }
    bus (A_ADDR) {
      bus_type : address_4;
      direction : input;
      capacitance : 0.0077;
      max_transition : 0.6;
      pin (A_ADDR[2]) {
        capacitance : 0.0083;
        max_transition : 0.5;
        timing () {
          related_pin : "A_CLK";
          timing_type : setup_rising;
          rise_constraint (check_2x2) {
            values ("0.3, 0.3", "0.3, 0.3");
          }
          fall_constraint (check_2x2) {
            values ("0.3, 0.3", "0.3, 0.3");
          }
        }
      }
      pin (A_ADDR[3:0]) {
      }
      timing () {
        related_pin : "A_CLK";
        timing_type : setup_rising;
        rise_constraint (check_2x2) {
          values ("0.2, 0.2", "0.2, 0.2");
        }
        fall_constraint (check_2x2) {
          values ("0.2, 0.2", "0.2, 0.2");
        }
      }
      timing () {
        related_pin : "A_CLK";
        timing_type : hold_rising;
        rise_constraint (check_2x2) {
          values ("0.1, 0.1", "0.1, 0.1");
        }
        fall_constraint (check_2x2) {
          values ("0.1, 0.1", "0.1, 0.1");
        }
      }
    }
    bus (A_DIN) {
      bus_type : word_16;
      direction : input;
      capacitance : 0.0029;
      max_transition : 0.5952;
      pin (A_DIN[15:0]) {
      }
      timing () {
        related_pin : "A_CLK";
        timing_type : setup_rising;
        rise_constraint (check_2x2) {
          values ("0.15, 0.15", "0.15, 0.15");
        }
        fall_constraint (check_2x2) {
          values ("0.15, 0.15", "0.15, 0.15");
        }
      }
      timing () {
        related_pin : "A_CLK";
        timing_type : hold_rising;
        rise_constraint (check_2x2) {
          values ("0.05, 0.05", "0.05, 0.05");
        }
        fall_constraint (check_2x2) {
          values ("0.05, 0.05", "0.05, 0.05");
        }
      }
    }
    bus (A_DOUT) {
      bus_type : word_16;
      direction : output;
      capacitance : 0;
      max_capacitance : 0.064;
      max_transition : 0.4;
      pin (A_DOUT[0]) {
        max_capacitance : 0.032;
        timing () {
          related_pin : "A_CLK";
          timing_type : rising_edge;
          timing_sense : non_unate;
          cell_rise (delay_2x2) {
            values ("0.7, 0.7", "0.7, 0.7");
          }
          cell_fall (delay_2x2) {
            values ("0.7, 0.7", "0.7, 0.7");
          }
          rise_transition (delay_2x2) {
            values ("0.03, 0.03", "0.03, 0.03");
          }
          fall_transition (delay_2x2) {
            values ("0.03, 0.03", "0.03, 0.03");
          }
        }
      }
      pin (A_DOUT[15:0]) {
      }
      timing () {
        related_pin : "A_CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("0.5, 0.5", "0.5, 0.5");
        }
        cell_fall (delay_2x2) {
          values ("0.5, 0.5", "0.5, 0.5");
        }
        rise_transition (delay_2x2) {
          values ("0.02, 0.02", "0.02, 0.02");
        }
        fall_transition (delay_2x2) {
          values ("0.02, 0.02", "0.02, 0.02");
        }
      }
    }
  }
}
"""


def sram():
    return Library(parse_liberty(SRAM, source="bus_sram.lib")).cell("SRAM_16x16")


def kit_file(variable, *parts):
    # a missing kit fails the test, because a skipped check reads as a pass
    root = os.environ.get(variable)
    if not root:
        pytest.fail(f"{variable} is not set, so {'/'.join(parts)} cannot be found")
    path = Path(root, *parts)
    if not path.is_file():
        pytest.fail(f"{path} does not exist")
    return path


def clock_to_output(cell, pin):
    return cell.arc("A_CLK", pin).delay(0.05 * NS, 0.005e-12)[0]


# inline bus

def test_a_bit_of_an_output_bus_takes_the_limits_of_the_bus():
    pin = sram().pins["A_DOUT[8]"]
    assert pin.direction == "output"
    assert pin.capacitance == 0.0
    assert pin.max_capacitance == near(64 * FF)
    assert pin.max_transition == near(400 * PS)


def test_a_bit_of_an_input_bus_takes_its_capacitance_and_slew_limit():
    cell = sram()
    pin = cell.pins["A_DIN[3]"]
    assert pin.direction == "input"
    assert pin.capacitance == near(2.9 * FF)
    assert pin.max_transition == near(595.2 * PS)
    assert cell.pin_cap("A_DIN[15]") == near(2.9 * FF)


def test_every_bit_of_a_bus_is_a_pin_of_the_cell():
    cell = sram()
    for name in ("A_DOUT[8]", "A_DOUT[15]", "A_DIN[0]", "A_DIN[3]", "A_ADDR[1]"):
        assert name in cell.pins
        assert cell.pins.get(name) is not None


def test_a_bit_of_an_output_bus_has_the_clock_arc_of_the_bus():
    cell = sram()
    arcs = cell.arcs_to("A_DOUT[8]")
    assert [(arc.related_pin, arc.timing_type) for arc in arcs] == [("A_CLK", "rising_edge")]
    assert cell.arc("A_CLK", "A_DOUT[8]") is arcs[0]
    assert clock_to_output(cell, "A_DOUT[8]") == near(500 * PS)


def test_a_bit_of_an_input_bus_has_the_setup_and_hold_checks_of_the_bus():
    checks = sram().checks("A_DIN[3]")
    assert sorted((arc.related_pin, arc.timing_type) for arc in checks) == [
        ("A_CLK", "hold_rising"), ("A_CLK", "setup_rising")]
    setup = [arc for arc in checks if arc.timing_type == "setup_rising"][0]
    assert setup.constraint(0.05 * NS, 0.05 * NS) == near(150 * PS)


def test_a_pin_written_for_one_bit_takes_precedence_over_its_bus():
    cell = sram()
    assert cell.pins["A_DOUT[0]"].max_capacitance == near(32 * FF)
    assert cell.pins["A_DOUT[1]"].max_capacitance == near(64 * FF)
    assert cell.pins["A_DOUT[0]"].direction == "output"
    assert [arc.pin for arc in cell.arcs_to("A_DOUT[0]")] == ["A_DOUT[0]"]
    assert clock_to_output(cell, "A_DOUT[0]") == near(700 * PS)
    assert clock_to_output(cell, "A_DOUT[1]") == near(500 * PS)

    assert cell.pins["A_ADDR[2]"].capacitance == near(8.3 * FF)
    assert cell.pins["A_ADDR[2]"].max_transition == near(500 * PS)
    assert cell.pins["A_ADDR[1]"].capacitance == near(7.7 * FF)
    assert cell.pins["A_ADDR[1]"].max_transition == near(600 * PS)
    own = cell.checks("A_ADDR[2]")
    assert [arc.timing_type for arc in own] == ["setup_rising"]
    assert own[0].constraint(0.05 * NS, 0.05 * NS) == near(300 * PS)
    assert sorted(arc.timing_type for arc in cell.checks("A_ADDR[1]")) == ["hold_rising", "setup_rising"]


def test_a_bit_of_a_bus_that_the_cell_lacks_is_no_pin():
    cell = sram()
    for name in ("B_DOUT[8]", "A_DATA[3]", "DOUT[8]"):
        assert name not in cell.pins
        assert cell.pins.get(name) is None
        with pytest.raises(KeyError):
            cell.pins[name]
    assert cell.arcs_to("B_DOUT[8]") == []
    assert cell.arc("A_CLK", "B_DOUT[8]") is None
    assert cell.checks("B_DIN[3]") == []


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="the pin table maps any index onto a pin of the stem's name, so a bit past the "
                          "bus's range and a bracketed scalar pin both read as pins")
def test_a_bit_outside_the_bus_or_of_a_scalar_pin_is_no_pin():
    cell = sram()
    for name in ("A_DOUT[16]", "A_ADDR[4]", "A_CLK[0]"):
        assert name not in cell.pins
        with pytest.raises(KeyError):
            cell.pins[name]


# kit libraries

IHP_SRAM = ("ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib", "RM_IHPSG13_1P_4096x16_c3_bm_bist_slow_1p08V_125C.lib")


def test_the_ihp_sram_answers_for_each_bit_of_its_buses():
    cell = read_liberty(str(kit_file("PDK_ROOT", *IHP_SRAM)))["RM_IHPSG13_1P_4096x16_c3_bm_bist"]

    dout = cell.pins["A_DOUT[8]"]
    assert "A_DOUT[8]" in cell.pins
    assert dout.direction == "output"
    assert dout.max_capacitance == near(64 * FF)
    assert dout.capacitance == 0.0
    assert dout.max_transition == cell.pins["A_DOUT"].max_transition
    arcs = cell.arcs_to("A_DOUT[8]")
    assert [(arc.related_pin, arc.timing_type) for arc in arcs] == [("A_CLK", "rising_edge")]
    assert cell.arc("A_CLK", "A_DOUT[8]") is arcs[0]
    # first point of the read arc's cell_rise, which is slower than its cell_fall there
    assert arcs[0].delay(8 * PS, 0.8 * FF)[0] == near(8.8937 * NS)

    din = cell.pins["A_DIN[3]"]
    assert din.direction == "input"
    assert din.capacitance == near(2.90547 * FF)
    assert din.max_transition == near(595.2 * PS)
    assert sorted((arc.related_pin, arc.timing_type) for arc in cell.checks("A_DIN[3]")) == [
        ("A_CLK", "hold_rising"), ("A_CLK", "setup_rising")]

    # the address bus lists eleven of its twelve bits with a capacitance of their own
    assert cell.pins["A_ADDR[3]"].capacitance == near(8.3133 * FF)
    assert cell.pins["A_ADDR[11]"].capacitance == near(7.7013 * FF)
    assert cell.pins["A_ADDR[11]"].max_transition == near(595.2 * PS)

    assert "A_DATA[3]" not in cell.pins
    with pytest.raises(KeyError):
        cell.pins["A_DATA[3]"]


def fakeram(folder):
    path = folder / "fakeram7_256x32.lib"
    if not path.is_file():
        pytest.fail(f"{path} does not exist")
    return read_liberty(str(path))["fakeram7_256x32"]


def test_the_asap7_fakeram_answers_for_each_bit_of_its_buses(asap7_nldm):
    cell = fakeram(asap7_nldm)

    read = cell.pins["rd_out[5]"]
    assert "rd_out[31]" in cell.pins
    assert read.direction == "output"
    assert read.max_capacitance == near(500 * FF)
    arcs = cell.arcs_to("rd_out[5]")
    assert [(arc.related_pin, arc.timing_type) for arc in arcs] == [("clk", "rising_edge")]
    assert cell.arc("clk", "rd_out[5]") is arcs[0]
    assert arcs[0] is cell.arcs_to("rd_out")[0]

    for name in ("wd_in[7]", "addr_in[3]"):
        assert cell.pins[name].direction == "input"
        assert cell.pins[name].capacitance == near(5 * FF)
        assert sorted((arc.related_pin, arc.timing_type) for arc in cell.checks(name)) == [
            ("clk", "hold_rising"), ("clk", "setup_rising")]

    assert "rd_data[5]" not in cell.pins
    assert cell.arcs_to("rd_data[5]") == []


def test_the_asap7_fakeram_read_arc_keeps_its_delay_and_slew(asap7_nldm):
    arc = fakeram(asap7_nldm).arc("clk", "rd_out[5]")
    assert arc.delay(9 * PS, 5 * FF)[0] == near(218 * PS)
    assert arc.delay(9 * PS, 500 * FF)[1] == near(227 * PS)
