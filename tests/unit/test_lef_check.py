import re

from delphinium_eco import checks
from delphinium_eco.config import Cells, Config, Corner, Design, Mode

LIBERTY = {
    "slow": {"BUFx2_R", "BUFx2_L", "NAND2x1_R", "NAND2x1_L", "HB1xp67_L", "fakeram"},
    "fast": {"BUFx2_R", "BUFx2_L", "NAND2x1_R", "NAND2x1_L", "HB1xp67_L", "fakeram"},
}
LEF = {"BUFx2_R", "NAND2x1_R", "fakeram", "TAPCELL_R"}


def config(allowed=("*_R", "*_L"), dont_use=(), lef=()):
    corners = [Corner(name, name, [f"/kit/{name}.lib"], f"/in/{name}.spef", "/kit/rc.rules")
               for name in LIBERTY]
    return Config(path="/blocks/l2/eco.toml", design=Design("/in/6_final.odb", "/in/6_final.v", list(lef)),
                  corners=corners, modes=[Mode("func", ["/in/func.sdc"])],
                  cells=Cells(allowed=list(allowed), dont_use=list(dont_use), delay_cells=["HB*"], buffers=["BUF*"]))


class Session:
    """The Liberty cells of each corner as the timer lists them, and the masters of the database's libraries."""

    def __init__(self, masters):
        self.library_names = {f"/kit/{name}.lib": name for name in LIBERTY}
        self.masters = masters

    def tcl(self, command):
        library = re.search(r"foreach library \{\{(\w+)\}\}", command).group(1)
        return "\n".join(sorted(LIBERTY[library]))

    def library_masters(self):
        return sorted(self.masters)


def test_allowed_cells_without_lef_are_found_at_each_corner():
    found = checks.placeable_without_lef(config().cells, LIBERTY, LEF)
    assert found == {"slow": ["BUFx2_L", "HB1xp67_L", "NAND2x1_L"], "fast": ["BUFx2_L", "HB1xp67_L", "NAND2x1_L"]}


def test_dont_use_and_cells_outside_allowed_need_no_lef():
    cells = config(allowed=("*_R",)).cells
    assert checks.placeable_without_lef(cells, LIBERTY, LEF) == {}
    cells = config(dont_use=("*_L",)).cells
    assert checks.placeable_without_lef(cells, LIBERTY, LEF) == {}


def test_a_cell_with_lef_and_no_liberty_is_no_fault():
    assert checks.placeable_without_lef(config(allowed=("*_R",)).cells, LIBERTY, LEF | {"INVx1_R"}) == {}


def test_check_names_the_master_and_the_corner():
    faults = checks.lef_faults(config(dont_use=("BUF*", "NAND*")), Session(LEF))
    assert faults == [
        "/blocks/l2/eco.toml: cell HB1xp67_L has Liberty at corner slow and no LEF macro in /in/6_final.odb, "
        "and cells.allowed lets the tool place it",
        "/blocks/l2/eco.toml: cell HB1xp67_L has Liberty at corner fast and no LEF macro in /in/6_final.odb, "
        "and cells.allowed lets the tool place it",
    ]


def test_check_counts_many_masters_and_names_the_lef_files():
    faults = checks.lef_faults(config(lef=["/kit/extra.lef"]), Session(LEF))
    assert len(faults) == 2
    assert faults[0].startswith("/blocks/l2/eco.toml: 3 cells have Liberty at corner slow and no LEF macro in "
                                "/in/6_final.odb or design.lef")
    assert faults[0].endswith(": BUFx2_L, HB1xp67_L, NAND2x1_L")


def test_check_passes_when_every_placeable_cell_has_lef():
    assert checks.lef_faults(config(), Session(LEF | {"BUFx2_L", "NAND2x1_L", "HB1xp67_L"})) == []
