import dataclasses
import types

from delphinium_eco import run
from delphinium_eco.estimate import Policy, Predictor
from delphinium_eco.model import DesignView
from delphinium_eco.split import Split

from small_design import SmallDesign, inverter, scenes
from test_estimate import corner_libraries


@dataclasses.dataclass
class OneCorner:
    corners: list
    modes: list

    def scenes(self):
        names = {corner.name for corner in self.corners}
        return [scene for scene in scenes() if scene.corner in names]


def one_corner_config():
    return OneCorner([types.SimpleNamespace(name="slow", role="slow")], [types.SimpleNamespace(name="func")])


def test_the_facade_answers_every_design_view_question_from_the_main_session():
    libraries = corner_libraries([inverter("INVx1_R", 1.0, 30), inverter("INVx1_L", 1.0, 20)],
                                 [inverter("INVx1_R", 1.0, 12), inverter("INVx1_L", 1.0, 10)])
    design = SmallDesign(libraries)
    for name in ("u0", "u1", "u2"):
        design.add(name, "INVx1_R")
    design.connect("n0", "u0/Y", ["u1/A"])
    design.connect("n1", "u1/Y", ["u2/A"])
    design.times = {}
    split = Split(one_corner_config(), local_type=lambda config: design)
    try:
        for name in vars(DesignView):
            if not name.startswith("_") and callable(getattr(DesignView, name)):
                assert getattr(type(split), name, None) is not getattr(DesignView, name), name
        predictor = Predictor(run._view(split), libraries, Policy(vt_groups=(("_R", "_L"),)))
        candidate, problems = predictor.master_change("u1", "INVx1_L", scenes())
        assert problems == []
        assert candidate.delay["slow"] < 0.0
        assert split.net_of("u1/A") == "n0"
        assert split.master_of("u1") == "INVx1_R"
    finally:
        split.close()
