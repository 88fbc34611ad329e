import re

import pytest

from delphinium_eco.changes import ChangeListError, read_change_list, write_change_list
from delphinium_eco.model import Candidate, Edit

# the change list example of the specification, with its closing line
EXAMPLE = """\
# delphinium-eco change list 1
# design core  dbu 1000  commit 1
eco_vt_swap      1 u_core/alu/_0423_ NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L
eco_resize       2 u_core/_1121_ BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R 10584 43200 R0
eco_insert       3 eco_buf_3 eco_net_3 BUFx2_ASAP7_75t_R u_core/n88 {u_core/_201_/A u_core/_202_/B} 11016 43200 MX
eco_clone        4 eco_clone_4 eco_net_4 u_core/_77_ {u_core/_90_/A u_core/_91_/A} 21384 54000 R0
eco_pin_swap     5 u_core/_301_ A B
eco_commit       1
# end
"""


def refused(tmp_path, text, line=None):
    path = tmp_path / "changes.tcl"
    path.write_text(text)
    with pytest.raises(ChangeListError) as caught:
        read_change_list(str(path))
    message = str(caught.value)
    if line is not None:
        assert re.search(rf"(line\s*{line}\b|:{line}\b)", message), message
    return message


def read_back(path):
    return [edit for edits in read_change_list(str(path)).commits for edit in edits]


def test_specification_example_reads_back(tmp_path):
    path = tmp_path / "changes.tcl"
    path.write_text(EXAMPLE)
    edits = read_back(path)
    assert [edit.commit for edit in edits] == [1] * 5
    assert [edit.candidate.move for edit in edits] == ["vt_swap", "resize", "insert", "clone", "pin_swap"]
    assert edits[2].candidate.loads == ("u_core/_201_/A", "u_core/_202_/B")
    assert tuple(edits[2].candidate.location) == (11016, 43200, "MX")


def every_edit():
    # candidates as the engine makes them, pin swaps naming whole pins
    return [
        Edit(1, 1, Candidate(move="vt_swap", instance="u_core/alu/_0423_",
                             master_from="NAND2x1_ASAP7_75t_R", master_to="NAND2x1_ASAP7_75t_L")),
        Edit(2, 1, Candidate(move="resize", instance="u_core/_1121_", master_from="BUFx2_ASAP7_75t_R",
                             master_to="BUFx4_ASAP7_75t_R", location=(10584, 43200, "R0"))),
        Edit(3, 1, Candidate(move="insert", master_to="BUFx2_ASAP7_75t_R", net="u_core/n88",
                             loads=("u_core/_201_/A", "u_core/_202_/B"), location=(11016, 43200, "MX")),
             new_instance="eco_buf_3", new_net="eco_net_3"),
        Edit(4, 2, Candidate(move="clone", instance="u_core/_77_", master_from="AND2x2_ASAP7_75t_R",
                             master_to="AND2x2_ASAP7_75t_R", loads=("u_core/_90_/A", "u_core/_91_/A"),
                             location=(21384, 54000, "R0")),
             new_instance="eco_clone_4", new_net="eco_net_4"),
        Edit(5, 2, Candidate(move="pin_swap", instance="u_core/_301_", pins=("u_core/_301_/A", "u_core/_301_/B"))),
    ]


def command_lines(text):
    return [line.split() for line in text.splitlines() if line and not line.startswith("#")]


def test_write_and_read_round_trip_every_edit_kind(tmp_path):
    first = tmp_path / "first.tcl"
    write_change_list(str(first), every_edit(), "core", 1000, commits=2)
    text = first.read_text()
    assert text.splitlines()[-1] == "# end"

    lines = command_lines(text)
    assert [line[0] for line in lines] == ["eco_vt_swap", "eco_resize", "eco_insert", "eco_commit",
                                           "eco_clone", "eco_pin_swap", "eco_commit"]
    assert lines[0][1:] == ["1", "u_core/alu/_0423_", "NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_L"]
    assert lines[1][1:] == ["2", "u_core/_1121_", "BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "10584", "43200", "R0"]
    assert lines[5][1:] == ["5", "u_core/_301_", "A", "B"]

    read = read_back(first)
    assert [edit.commit for edit in read] == [1, 1, 1, 2, 2]
    assert [edit.index for edit in read] == [1, 2, 3, 4, 5]
    for edit, original in zip(read, every_edit()):
        expected = original.candidate
        found = edit.candidate
        assert found.move == expected.move
        assert found.instance == expected.instance or expected.move == "insert"
        assert tuple(found.loads) == tuple(expected.loads)
        if expected.move in ("vt_swap", "resize", "insert"):
            assert found.master_to == expected.master_to

    assert (read[2].new_instance, read[2].new_net) == ("eco_buf_3", "eco_net_3")

    second = tmp_path / "second.tcl"
    write_change_list(str(second), read, "core", 1000, commits=2)
    assert second.read_text() == text


def test_list_without_end_line_is_refused(tmp_path):
    refused(tmp_path, EXAMPLE.replace("# end\n", ""))


def test_list_cut_inside_a_commit_is_refused(tmp_path):
    refused(tmp_path, "".join(EXAMPLE.splitlines(keepends=True)[:4]))


def test_unknown_command_is_refused_with_its_line_number(tmp_path):
    lines = EXAMPLE.splitlines(keepends=True)
    lines.insert(4, "eco_teleport     9 u_core/_55_ 0 0\n")
    refused(tmp_path, "".join(lines), line=5)


def test_malformed_line_is_refused_with_its_line_number(tmp_path):
    lines = EXAMPLE.splitlines(keepends=True)
    lines[3] = "eco_resize       2 u_core/_1121_ BUFx2_ASAP7_75t_R\n"
    refused(tmp_path, "".join(lines), line=4)


def test_unbalanced_load_list_is_refused_with_its_line_number(tmp_path):
    lines = EXAMPLE.splitlines(keepends=True)
    lines[4] = lines[4].replace("u_core/_202_/B}", "u_core/_202_/B")
    refused(tmp_path, "".join(lines), line=5)


def test_a_cell_resized_in_two_commits_keeps_each_commits_place(tmp_path):
    first = Edit(1, 1, Candidate(move="resize", instance="u_core/_1121_", master_from="BUFx2_ASAP7_75t_R",
                                 master_to="BUFx3_ASAP7_75t_R", location=(10000, 43200, "R0")))
    second = Edit(2, 2, Candidate(move="resize", instance="u_core/_1121_", master_from="BUFx3_ASAP7_75t_R",
                                  master_to="BUFx4_ASAP7_75t_R", location=(10000, 43200, "R0")))
    placements = {"u_core/_1121_": (10800, 43470, "MX"),
                  (1, "u_core/_1121_"): (10584, 43200, "R0"),
                  (2, "u_core/_1121_"): (10800, 43470, "MX")}
    path = tmp_path / "changes.tcl"
    write_change_list(str(path), [first, second], "core", 1000, placements, 2)
    edits = read_back(path)
    assert [tuple(edit.candidate.location) for edit in edits] == [(10584, 43200, "R0"), (10800, 43470, "MX")]


def test_replay_comparison_names_each_kind_of_difference():
    from delphinium_eco.changes import digest_differences

    run = {"u1": ("BUFx2_ASAP7_75t_R", (100, 200, "R0"), (("A", "n1"), ("Y", "n2"))),
           "u2": ("INVx1_ASAP7_75t_R", (300, 200, "MX"), (("A", "n2"), ("Y", "n3")))}
    assert digest_differences(dict(run), run) == []

    replayed = dict(run)
    replayed["u1"] = ("BUFx3_ASAP7_75t_R", (100, 200, "R0"), run["u1"][2])
    replayed["u2"] = ("INVx1_ASAP7_75t_R", (354, 200, "MX"), (("A", "n2"), ("Y", "n4")))
    replayed["eco_buf_9"] = ("BUFx2_ASAP7_75t_R", (0, 0, "R0"), ())
    lines = digest_differences(replayed, run)
    assert any("only in the replay" in line and "eco_buf_9" in line for line in lines)
    assert any("masters" in line and "u1" in line for line in lines)
    assert any("places" in line and "u2" in line for line in lines)
    assert any("pin nets" in line and "u2" in line for line in lines)

    del replayed["eco_buf_9"], replayed["u1"]
    assert any("only in the run" in line and "u1" in line for line in digest_differences(replayed, run))


def test_a_commit_routed_with_every_other_wire_held_says_so_and_parses_back():
    from delphinium_eco.changes import ChangeListError, format_change_list, parse_change_list

    text = format_change_list([], "core", 1000, commits=2, rerouted={2: ["n1"]}, routes={1: "ordinary", 2: "held"})
    assert "eco_route        2 held" in text
    assert "eco_route        1" not in text
    assert parse_change_list(text).routes == {2: "held"}

    broken = text.replace("eco_route        2 held", "eco_route        2 sideways")
    try:
        parse_change_list(broken)
    except ChangeListError as error:
        assert "eco_route" in str(error)
    else:
        raise AssertionError("an unknown route mode was accepted")


def test_a_route_line_of_a_commit_that_the_list_never_closes_is_refused():
    from delphinium_eco.changes import ChangeListError, format_change_list, parse_change_list

    text = format_change_list([], "core", 1000, commits=1)
    stray = text.replace("# end", "eco_route        2 held\n# end")
    try:
        parse_change_list(stray)
    except ChangeListError as error:
        assert "eco_route 2" in str(error)
    else:
        raise AssertionError("a route line after the last commit was accepted")
