import gzip
import re

import pytest

from delphinium_eco.liberty import Library, LibertyError, parse_liberty
from small_design import cell_text, kit_table, library_text, near

PS = 1e-12
FF = 1e-15

TABLE_LIBRARY = """
library (units) {
  delay_model : table_lookup;
  time_unit : "%(time)s";
  capacitive_load_unit (1,%(cap)s);
  lu_table_template (delay_3x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("1, 2, 4");
    index_2 ("1, 2, 4");
  }
  cell (BUFTEST) {
    area : 0.5;
    pin (A) {
      direction : input;
      capacitance : %(pin_cap)s;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : %(max_cap)s;
      max_transition : %(max_slew)s;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_3x3) {
          index_1 ("%(slews)s");
          index_2 ("%(loads)s");
          values ("%(row0)s", "%(row1)s", "%(row2)s");
        }
        cell_fall (delay_3x3) {
          index_1 ("%(slews)s");
          index_2 ("%(loads)s");
          values ("%(row0)s", "%(row1)s", "%(row2)s");
        }
        rise_transition (delay_3x3) {
          index_1 ("%(slews)s");
          index_2 ("%(loads)s");
          values ("%(row0)s", "%(row1)s", "%(row2)s");
        }
        fall_transition (delay_3x3) {
          index_1 ("%(slews)s");
          index_2 ("%(loads)s");
          values ("%(row0)s", "%(row1)s", "%(row2)s");
        }
      }
    }
  }
}
"""

# slews 10, 20, 40 ps and loads 1, 2, 4 fF, values in ps
PS_FF = {
    "time": "1ps", "cap": "ff", "pin_cap": "0.5", "max_cap": "46.08", "max_slew": "320",
    "slews": "10, 20, 40", "loads": "1, 2, 4",
    "row0": "10, 14, 22", "row1": "16, 21, 31", "row2": "28, 35, 49",
}

# the same library written in ns and pF
NS_PF = dict(PS_FF, time="1ns", cap="pf", pin_cap="0.0005", max_cap="0.04608", max_slew="0.32",
             slews="0.01, 0.02, 0.04", loads="0.001, 0.002, 0.004",
             row0="0.010, 0.014, 0.022", row1="0.016, 0.021, 0.031", row2="0.028, 0.035, 0.049")


def table_cell(values=PS_FF):
    return parse_liberty(TABLE_LIBRARY % values, source="units.lib")["BUFTEST"]


def rise_delay(cell, slew, load):
    return cell.arc("A", "Y").delay(slew, load)[0]


def test_units_ps_and_ff_become_seconds_and_farads():
    cell = table_cell(PS_FF)
    table = cell.arc("A", "Y").tables["cell_rise"]
    assert cell.pins["A"].capacitance == near(0.5 * FF)
    assert cell.pins["Y"].max_capacitance == near(46.08 * FF)
    assert cell.pins["Y"].max_transition == near(320 * PS)
    assert list(table.index_1) == near([10 * PS, 20 * PS, 40 * PS])
    assert list(table.index_2) == near([1 * FF, 2 * FF, 4 * FF])
    assert table.values[2][2] == near(49 * PS)


def test_units_ns_and_pf_give_the_same_seconds_and_farads():
    ps_cell = table_cell(PS_FF)
    ns_cell = table_cell(NS_PF)
    assert ns_cell.pins["A"].capacitance == near(ps_cell.pins["A"].capacitance)
    assert ns_cell.pins["Y"].max_capacitance == near(46.08 * FF)
    assert ns_cell.pins["Y"].max_transition == near(320 * PS)
    assert rise_delay(ns_cell, 20 * PS, 2 * FF) == near(21 * PS)


def test_lookup_at_a_grid_point_returns_the_table_value():
    cell = table_cell()
    assert rise_delay(cell, 20 * PS, 2 * FF) == near(21 * PS)
    assert rise_delay(cell, 40 * PS, 1 * FF) == near(28 * PS)
    assert rise_delay(cell, 10 * PS, 4 * FF) == near(22 * PS)


def test_lookup_between_points_is_bilinear():
    cell = table_cell()
    # a quarter of the way along both axes of the cell 20..40 ps, 2..4 fF
    # gives 0.5625 * 21 + 0.1875 * 35 + 0.1875 * 31 + 0.0625 * 49 = 27.25 ps
    assert rise_delay(cell, 25 * PS, 2.5 * FF) == near(27.25 * PS)
    # along one axis only, 21 + 0.5 * (31 - 21) = 26 ps
    assert rise_delay(cell, 20 * PS, 3 * FF) == near(26 * PS)


def test_lookup_outside_the_table_extrapolates_linearly():
    cell = table_cell()
    # 3 intervals past 20 ps and 2 fF give 4 * 21 - 6 * 35 - 6 * 31 + 9 * 49 = 129 ps
    assert rise_delay(cell, 80 * PS, 8 * FF) == near(129 * PS)
    # half an interval before 10 ps and 1 fF gives 2.25 * 10 - 0.75 * 16 - 0.75 * 14 + 0.25 * 21 = 5.25 ps
    assert rise_delay(cell, 5 * PS, 0.5 * FF) == near(5.25 * PS)


def test_gzip_file_reads_like_plain_text(tmp_path):
    text = (TABLE_LIBRARY % PS_FF).encode()
    plain = tmp_path / "units.lib"
    packed = tmp_path / "units.lib.gz"
    plain.write_bytes(text)
    packed.write_bytes(gzip.compress(text))
    from_plain = Library.load([str(plain)], cache_dir="")
    from_packed = Library.load([str(packed)], cache_dir="")
    assert set(from_packed.cells) == {"BUFTEST"}
    assert rise_delay(from_packed.cell("BUFTEST"), 25 * PS, 2.5 * FF) == near(
        rise_delay(from_plain.cell("BUFTEST"), 25 * PS, 2.5 * FF))


def test_asap7_gzip_file_matches_its_own_text(asap7_nldm):
    path = asap7_nldm / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
    slews, loads, rows = kit_table(path, "INVx1_ASAP7_75t_R", "cell_rise")
    text = gzip.decompress(path.read_bytes()).decode()
    body = text[text.index("cell (INVx1_ASAP7_75t_R)"):]
    capacitance = float(re.search(r"pin \(A\) \{[^}]*?capacitance : ([0-9.]+);", body).group(1))

    cell = Library.load([str(path)], cache_dir="").cell("INVx1_ASAP7_75t_R")
    table = cell.arc("A", "Y").tables["cell_rise"]
    assert cell.pins["A"].capacitance == near(capacitance * FF)
    assert table.lookup(slews[2] * PS, loads[3] * FF) == near(rows[2][3] * PS)
    assert table.lookup(slews[5] * PS, loads[0] * FF) == near(rows[5][0] * PS)


def test_cut_off_text_is_refused(tmp_path):
    text = TABLE_LIBRARY % PS_FF
    path = tmp_path / "cut.lib"
    path.write_text(text[: text.index("rise_transition")])
    with pytest.raises(LibertyError, match="cut.lib"):
        Library.load([str(path)], cache_dir="")


def test_cut_off_gzip_file_is_refused(tmp_path):
    packed = gzip.compress((TABLE_LIBRARY % PS_FF).encode())
    path = tmp_path / "cut.lib.gz"
    path.write_bytes(packed[: len(packed) // 2])
    with pytest.raises(LibertyError, match="cut.lib.gz"):
        Library.load([str(path)], cache_dir="")


def test_a_function_that_uses_a_pin_twice_gives_its_own_truth_table():
    # an xor reads each input twice, and an operator that worked in place once turned it into an or
    pins = {"A": 0.5, "B": 0.5}
    xor = parse_liberty(library_text([cell_text("XOR2_T", 1.0, pins, {"Y": "(A * !B) + (!A * B)"}, {"A": 10, "B": 10})]))
    either = parse_liberty(library_text([cell_text("OR2_T", 1.0, pins, {"Y": "(A) + (B)"}, {"A": 10, "B": 10})]))
    assert xor["XOR2_T"].footprint[1] == ("Y", (0, 1, 1, 0))
    assert xor["XOR2_T"].footprint != either["OR2_T"].footprint
