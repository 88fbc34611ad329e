import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DRIFT_SET = ROOT / "signoff" / "drift_set.py"
sys.path.insert(0, str(ROOT))
from delphinium_eco import changes  # noqa: E402

# net kinds of the small design, with the clock of the alt mode on n_alt
KINDS = {
    "n1": "signal", "n2": "signal", "n3": "signal", "n4": "signal", "n5": "signal", "n6": "signal",
    "n7": "signal", "n8": "signal", "n9": "signal", "n10": "signal",
    "q\\[3\\]": "signal", "n_alt": "signal", "clk_leaf": "clock", "rst_n": "port", "sram_a0": "macro",
    "VDD": "supply", "dangling": "floating",
}

# check, endpoint, slack in ps, nets of the cells on its worst path
PATHS = [
    ("setup", "r1/D", -30.0, "n1 n2 clk_leaf rst_n"),
    ("hold", "r2/D", -12.0, "n3 n_alt sram_a0"),
    ("setup", "r3/D", 5.0, "n4 q\\[3\\] VDD dangling"),
    ("hold", "r1/D", 15.0, "n5"),
    ("setup", "r4/D", 19.0, "n6 n7 n8"),
    ("setup", "r5/D", 25.0, "n9"),
]


def write_table(path, header, rows, footer=""):
    lines = ["\t".join(header), *("\t".join(row) for row in rows), f"# end {len(rows)}{footer}"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def write_scene(folder, scene, paths=PATHS, kinds=KINDS, below=40):
    base = Path(folder) / scene
    endpoints = sorted({endpoint for _, endpoint, _, _ in paths})
    write_table(base.with_suffix(".tsv"), ("endpoint", "setup_ns", "hold_ns"), [(name, "0.1", "0.1") for name in endpoints])
    write_table(base.with_suffix(".paths.tsv"), ("check", "endpoint", "slack_ns", "nets"),
                [(check, endpoint, f"{slack / 1000:.6f}", nets) for check, endpoint, slack, nets in paths], f" below_ps {below}")
    write_table(base.with_suffix(".nets.tsv"), ("net", "kind"), sorted(kinds.items()))


class DriftSet(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name)
        self.slacks = self.root / "slacks"
        self.out = self.root / "changes.tcl"

    def tearDown(self):
        self.folder.cleanup()

    def run_set(self, *extra):
        done = subprocess.run([sys.executable, str(DRIFT_SET), "--slacks", str(self.slacks), "--design", "core_small",
                               "--dbu", "4000", "--out", str(self.out), *extra], capture_output=True, text=True)
        return done.returncode, done.stdout + done.stderr

    def two_modes(self):
        write_scene(self.slacks, "func/SS")
        write_scene(self.slacks, "alt/SS", kinds=KINDS | {"n_alt": "clock"})

    def test_signal_nets_of_near_endpoints(self):
        self.two_modes()
        status, text = self.run_set("--share", "1")
        self.assertEqual(status, 0, text)
        written = changes.read_change_list(str(self.out))
        self.assertEqual((written.design, written.dbu, written.edits, len(written.commits)), ("core_small", 4000, [], 1))
        # r5 is above the window, n_alt is a clock in alt, and the rest are held by the tool
        self.assertEqual(written.rerouted[1], sorted(["n1", "n2", "n3", "n4", "n5", "n6", "n7", "n8", "q\\[3\\]"]))
        self.assertIn("endpoints below 20 ps: 4, taken worst first: 4", text)

    def test_cap_takes_worst_endpoints_whole(self):
        self.two_modes()
        # 11 signal nets, so a share of 0.5 caps at 5: r1 (n1 n2 n5), then r2 (n3), and r3 would make 6
        status, text = self.run_set("--share", "0.5")
        self.assertEqual(status, 0, text)
        self.assertEqual(changes.read_change_list(str(self.out)).rerouted[1], ["n1", "n2", "n3", "n5"])
        self.assertIn("taken worst first: 2", text)
        self.assertIn("signal nets 11, cap 5", text)

    def test_same_list_twice(self):
        self.two_modes()
        self.assertEqual(self.run_set("--share", "1")[0], 0)
        first = self.out.read_text()
        self.assertEqual(self.run_set("--share", "1")[0], 0)
        self.assertEqual(self.out.read_text(), first)

    def test_missing_scene_tables_fail(self):
        write_scene(self.slacks, "func/SS")
        (self.slacks / "func" / "SS.paths.tsv").unlink()
        status, text = self.run_set()
        self.assertEqual(status, 1)
        self.assertIn("SS.paths.tsv: missing", text)
        self.assertFalse(self.out.exists())

    def test_no_scene_fails(self):
        self.slacks.mkdir()
        status, text = self.run_set()
        self.assertEqual(status, 1)
        self.assertIn("holds no scene table", text)

    def test_unparsed_line_fails(self):
        write_scene(self.slacks, "func/SS")
        path = self.slacks / "func" / "SS.paths.tsv"
        lines = path.read_text().splitlines()
        lines.insert(2, "setup\tr9/D\t-0.001")
        lines[-1] = f"# end {len(lines) - 2} below_ps 40"
        path.write_text("\n".join(lines) + "\n")
        status, text = self.run_set()
        self.assertEqual(status, 1)
        self.assertIn("SS.paths.tsv:3: cannot parse the line", text)

    def test_unknown_kind_fails(self):
        write_scene(self.slacks, "func/SS", kinds=KINDS | {"n9": "analog"})
        status, text = self.run_set()
        self.assertEqual(status, 1)
        self.assertIn("unknown net kind analog", text)

    def test_short_path_limit_fails(self):
        write_scene(self.slacks, "func/SS", below=10)
        status, text = self.run_set()
        self.assertEqual(status, 1)
        self.assertIn("short of the 20 ps window", text)

    def test_cut_off_table_fails(self):
        write_scene(self.slacks, "func/SS")
        path = self.slacks / "func" / "SS.nets.tsv"
        path.write_text("\n".join(path.read_text().splitlines()[:-1]) + "\n")
        status, text = self.run_set()
        self.assertEqual(status, 1)
        self.assertIn("cut off", text)

    def test_path_net_not_listed_fails(self):
        write_scene(self.slacks, "func/SS", kinds={name: kind for name, kind in KINDS.items() if name != "n7"})
        status, text = self.run_set()
        self.assertEqual(status, 1)
        self.assertIn("net n7 of its path is not in the net tables", text)


if __name__ == "__main__":
    unittest.main()
