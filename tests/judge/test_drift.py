import importlib.util
import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

DRIFT = Path(__file__).resolve().parents[2] / "signoff" / "drift.py"


def load():
    spec = importlib.util.spec_from_file_location("drift", DRIFT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def write_scene(folder, scene, rows, end=True):
    """rows: {endpoint: (setup ps or None, hold ps or None)}"""
    path = Path(folder) / f"{scene}.tsv"
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = ["endpoint\tsetup_ns\thold_ns"]
    for endpoint, values in rows.items():
        lines.append("\t".join([endpoint, *("-" if value is None else f"{value / 1000:.6f}" for value in values)]))
    if end:
        lines.append(f"# end {len(rows)}")
    path.write_text("\n".join(lines) + "\n")
    return path


class Drift(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name)
        self.start = self.root / "start"
        self.reference = self.root / "reference"

    def tearDown(self):
        self.folder.cleanup()

    def run_drift(self, *extra):
        done = subprocess.run([sys.executable, str(DRIFT), "--start", str(self.start), "--reference", str(self.reference),
                               "--json", str(self.root / "drift.json"), *extra], capture_output=True, text=True)
        return done.returncode, done.stdout + done.stderr

    def both(self, scene, start, reference):
        write_scene(self.start, scene, start)
        write_scene(self.reference, scene, reference)

    def test_figures(self):
        # setup loses k ps at endpoint k, hold gains 1 ps everywhere
        start = {f"r{index}/D": (50.0, 30.0) for index in range(100)}
        reference = {f"r{index}/D": (50.0 - index, 31.0) for index in range(100)}
        self.both("func/SS", start, reference)
        self.both("func/FF", start, reference)
        status, text = self.run_drift()
        self.assertEqual(status, 0, text)
        figures = json.loads((self.root / "drift.json").read_text())
        setup = figures["scenes"]["func/SS"]["setup"]
        self.assertEqual(setup["count"], 100)
        self.assertAlmostEqual(setup["worst_ps"], -99.0, places=6)
        self.assertAlmostEqual(setup["p95_ps"], -94.05, places=6)
        self.assertEqual(setup["near"]["count"], 0)
        self.assertIsNone(setup["near"]["worst_ps"])
        self.assertAlmostEqual(figures["scenes"]["func/FF"]["hold"]["worst_ps"], 1.0, places=6)
        self.assertEqual(figures["margins"], {"setup_ps": 0.0, "hold_ps": 0.0})
        self.assertIn("func/SS  setup", text)

    def test_margin_rule(self):
        # ten failing endpoints that lose 1.05 to 10.05 ps, among 100; the tail sample is the 30 lowest
        start, reference = {}, {}
        for index in range(100):
            failing = index < 10
            start[f"e{index:03d}"] = (-5.0 if failing else 100.0, 40.0)
            reference[f"e{index:03d}"] = (-5.0 - (index + 1.05) if failing else 100.0, 40.0)
        self.both("func/SS", start, reference)
        status, text = self.run_drift()
        self.assertEqual(status, 0, text)
        basis = json.loads((self.root / "drift.json").read_text())["margin_basis"]["setup"]
        # ten endpoints times one loss in 30 over the margin is 0.33, and two would be 0.67
        self.assertAlmostEqual(basis["margin_ps"], 9.1)
        self.assertEqual(basis["endpoints_within"], 10)
        self.assertAlmostEqual(basis["expected_failures"], 10 / 30)
        self.assertFalse(basis["limited_by_sample"])

    def test_margin_limited_by_sample(self):
        module = load()
        pairs = [(f"e{index}", -5.0, -3.05) for index in range(40)]
        scenes = {"func/SS": {"pairs": {"setup": pairs, "hold": []}}}
        found = module.margin(scenes, "setup", 20.0)
        self.assertAlmostEqual(found["margin_ps"], 3.1)
        self.assertTrue(found["limited_by_sample"])

    def test_few_mismatches_listed(self):
        start = {f"r{index}/D": (10.0, 10.0) for index in range(20)}
        reference = dict(start)
        del reference["r3/D"]
        reference["r4/D"] = (9.0, None)
        self.both("func/SS", start, reference)
        status, text = self.run_drift()
        self.assertEqual(status, 0, text)
        self.assertIn("only in one set: func/SS r3/D", text)
        self.assertIn("func/SS r4/D: timed for hold in the start only", text)

    def test_many_mismatches_fail(self):
        start = {f"r{index}/D": (10.0, 10.0) for index in range(20)}
        reference = {name: values for name, values in start.items() if name not in ("r1/D", "r2/D", "r3/D", "r4/D")}
        self.both("func/SS", start, reference)
        status, text = self.run_drift()
        self.assertEqual(status, 1)
        self.assertIn("4 endpoints are timed in one set only", text)

    def test_missing_scene_fails(self):
        rows = {"r0/D": (10.0, 10.0)}
        self.both("func/SS", rows, rows)
        write_scene(self.start, "alt/SS", rows)
        status, text = self.run_drift()
        self.assertEqual(status, 1)
        self.assertIn("scene alt/SS is missing from the reference", text)
        self.assertFalse((self.root / "drift.json").exists())

    def test_empty_set_fails(self):
        write_scene(self.start, "func/SS", {"r0/D": (10.0, 10.0)})
        self.reference.mkdir()
        status, text = self.run_drift()
        self.assertEqual(status, 1)
        self.assertIn("holds no scene table", text)

    def test_unparsed_line_fails(self):
        rows = {"r0/D": (10.0, 10.0), "r1/D": (12.0, 3.0)}
        self.both("func/SS", rows, rows)
        path = self.reference / "func" / "SS.tsv"
        path.write_text(path.read_text().replace("0.012000", "12 ps"))
        status, text = self.run_drift()
        self.assertEqual(status, 1)
        self.assertIn("SS.tsv:3: cannot parse the line", text)

    def test_cut_off_table_fails(self):
        rows = {"r0/D": (10.0, 10.0)}
        write_scene(self.start, "func/SS", rows)
        write_scene(self.reference, "func/SS", rows, end=False)
        status, text = self.run_drift()
        self.assertEqual(status, 1)
        self.assertIn("cut off", text)

    def test_wrong_count_fails(self):
        rows = {"r0/D": (10.0, 10.0), "r1/D": (10.0, 10.0)}
        self.both("func/SS", rows, rows)
        path = self.start / "func" / "SS.tsv"
        path.write_text(path.read_text().replace("# end 2", "# end 3"))
        status, text = self.run_drift()
        self.assertEqual(status, 1)
        self.assertIn("its last line counts 3", text)


if __name__ == "__main__":
    unittest.main()
