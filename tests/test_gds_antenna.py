import json
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "gds_antenna" / "gds_antenna.py"
TECH_LEF = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
PLATFORM_TECH_LEF = Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
LAYERS = {"diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20),
          "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
          "met3": (70, 20), "via3": (70, 44), "met4": (71, 20)}

# gate of 0.15 x 0.5 um, so 0.075 um2, with its contact at (0.5, 1.1)
GATE_AREA = 0.075

# limit of the kit's side-area rule for a diffusion of 0.25 um2:
# 2609 + (0.25 - 0.0225) * (11600 - 2609) / (22.5 - 0.0225)
DIODE_LIMIT = 2700.0


class Case:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("TOP")
        self.cell = self.top

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(self.layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))

    # further shapes go into a new cell, placed in the top at each offset
    def unit(self, name, offsets):
        self.cell = self.layout.create_cell(name)
        for x, y in offsets:
            self.top.insert(db.DCellInstArray(self.cell.cell_index(), db.DTrans(x, y)))

    def gate(self):
        self.box("diff", 0.0, 0.0, 1.0, 0.5)
        self.box("poly", 0.425, -0.2, 0.575, 1.2)
        self.box("poly", 0.3, 0.9, 0.7, 1.3)
        self.box("licon", 0.415, 1.015, 0.585, 1.185)
        self.box("li1", 0.3, 0.9, 0.7, 1.3)
        self.box("mcon", 0.415, 1.015, 0.585, 1.185)

    # a diffusion of 0.25 um2 (or a tap) contacted up to met1 at (x + 0.25, 1.1)
    def junction(self, x, layer="diff"):
        self.box(layer, x, 0.85, x + 0.5, 1.35)
        self.box("licon", x + 0.165, 1.015, x + 0.335, 1.185)
        self.box("li1", x, 0.85, x + 0.5, 1.35)
        self.box("mcon", x + 0.165, 1.015, x + 0.335, 1.185)

    # pads and cuts from met1 up to met3 at (x, 1.1)
    def stack_to_met3(self, x):
        for metal in ("met1", "met2"):
            self.box(metal, x - 0.2, 0.9, x + 0.2, 1.3)
        self.box("via", x - 0.075, 1.025, x + 0.075, 1.175)
        self.box("via2", x - 0.1, 1.0, x + 0.1, 1.2)

    def write(self, folder, name="case.gds"):
        path = folder / name
        self.layout.write(str(path))
        return path


def run_check(gds, folder, top="TOP", tech_lef=TECH_LEF):
    output = folder / "antenna.json"
    report = folder / "antenna.txt"
    command = [os.environ.get("PYTHON_EXE", sys.executable), str(CHECK), str(gds), "--top", top,
               "--tech-lef", str(tech_lef), "--json", str(output), "--report", str(report)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, json.loads(output.read_text()), result.stdout + result.stderr


def met1_wire(case, length):
    case.box("met1", 0.3, 1.0, 0.3 + length, 1.2)


@pytest.mark.parametrize("tech_lef", [TECH_LEF, PLATFORM_TECH_LEF], ids=["kit", "platform"])
def test_long_met1_wire_without_diffusion_fails(tmp_path, tech_lef):
    case = Case()
    case.gate()
    met1_wire(case, 100.0)
    code, result, output = run_check(case.write(tmp_path), tmp_path, tech_lef=tech_lef)

    side = 0.35 * 2 * (100.0 + 0.2)
    assert code == 1, output
    assert [violation["layer"] for violation in result["violations"]] == ["met1"]
    violation = result["violations"][0]
    assert violation["ratio"] == pytest.approx(side / GATE_AREA, abs=1e-3)
    assert violation["limit"] == 400.0
    assert violation["gate_area"] == pytest.approx(GATE_AREA)
    assert violation["diff_area"] == 0.0
    assert violation["side_area"] == pytest.approx(side, abs=1e-4)
    assert violation["gates"] == [[0.5, 0.25]]
    assert violation["gate_count"] == 1
    assert len(violation["points"]) == 1
    assert 0.3 < violation["points"][0][0] < 100.3 and 1.0 < violation["points"][0][1] < 1.2
    assert (tmp_path / "antenna.txt").read_text().startswith("met1")


def test_diode_joined_at_met1_raises_the_limit(tmp_path):
    case = Case()
    case.gate()
    case.junction(10.0)
    met1_wire(case, 100.0)
    code, result, output = run_check(case.write(tmp_path), tmp_path)
    assert code == 0, output
    assert result["violations"] == []
    assert result["clusters_judged"]["met1"] == 1

    # ratio 2,801.9 is over the diode's limit
    case = Case()
    case.gate()
    case.junction(10.0)
    met1_wire(case, 300.0)
    code, result, output = run_check(case.write(tmp_path), tmp_path)
    assert code == 1, output
    violation = result["violations"][0]
    assert violation["layer"] == "met1"
    assert violation["diff_area"] == pytest.approx(0.25)
    assert violation["limit"] == pytest.approx(DIODE_LIMIT, abs=1e-3)
    assert violation["ratio"] == pytest.approx(0.35 * 2 * 300.2 / GATE_AREA, abs=1e-3)


def test_cut_area_over_its_ratio_fails(tmp_path):
    case = Case()
    case.gate()
    case.box("li1", 0.3, 0.9, 4.5, 1.3)
    for index in range(1, 8):
        case.box("mcon", 0.415 + 0.5 * index, 1.015, 0.585 + 0.5 * index, 1.185)
    code, result, output = run_check(case.write(tmp_path), tmp_path)

    # eight contacts of 0.17 x 0.17 um against the kit's ratio of 3
    cut = 8 * 0.17 * 0.17
    assert code == 1, output
    assert [violation["layer"] for violation in result["violations"]] == ["mcon"]
    violation = result["violations"][0]
    assert violation["cut_area"] == pytest.approx(cut, abs=1e-6)
    assert violation["ratio"] == pytest.approx(cut / GATE_AREA, abs=1e-3)
    assert violation["limit"] == 3.0


def test_two_met4_pieces_joined_through_met3_are_summed(tmp_path):
    case = Case()
    case.gate()
    case.stack_to_met3(0.5)
    case.box("met3", 0.3, 0.95, 5.3, 1.25)
    case.box("via3", 0.4, 1.0, 0.6, 1.2)
    case.box("via3", 5.0, 1.0, 5.2, 1.2)
    case.box("met4", -12.0, 0.95, 0.7, 1.25)
    case.box("met4", 4.9, 0.95, 17.6, 1.25)
    code, result, output = run_check(case.write(tmp_path), tmp_path)

    # each piece is 12.7 x 0.3 um, 20.8 um2 of side area and 277 alone
    piece = 0.8 * 2 * (12.7 + 0.3)
    assert code == 1, output
    assert [violation["layer"] for violation in result["violations"]] == ["met4"]
    violation = result["violations"][0]
    assert violation["ratio"] == pytest.approx(2 * piece / GATE_AREA, abs=1e-3)
    assert violation["side_area"] == pytest.approx(2 * piece, abs=1e-4)
    assert violation["limit"] == 400.0


def test_diffusion_joined_through_met4_counts_from_met4_only(tmp_path):
    case = Case()
    case.gate()
    case.stack_to_met3(0.5)
    case.box("met3", 0.3, 0.95, 20.3, 1.25)
    case.box("via3", 20.0, 1.0, 20.2, 1.2)
    case.box("met4", 19.9, 0.95, 49.9, 1.25)
    case.junction(45.0)
    case.stack_to_met3(45.25)
    case.box("met3", 45.05, 0.9, 45.45, 1.3)
    case.box("via3", 45.15, 1.0, 45.35, 1.2)
    code, result, output = run_check(case.write(tmp_path), tmp_path)

    # met3 fails against 400; met4 (646.4) passes against the diode's limit
    assert code == 1, output
    assert [violation["layer"] for violation in result["violations"]] == ["met3"]
    violation = result["violations"][0]
    assert violation["ratio"] == pytest.approx(0.8 * 2 * (20.0 + 0.3) / GATE_AREA, abs=1e-3)
    assert violation["diff_area"] == 0.0
    assert violation["limit"] == 400.0
    assert result["clusters_judged"]["met4"] == 1


def test_cluster_with_a_tap_is_skipped_as_supply(tmp_path):
    case = Case()
    case.gate()
    case.junction(10.0, layer="tap")
    met1_wire(case, 100.0)
    code, result, output = run_check(case.write(tmp_path), tmp_path)
    assert code == 0, output
    assert result["violations"] == []
    assert result["supply_clusters_skipped"]["met1"] == 1
    assert result["clusters_judged"]["met1"] == 0


def test_cluster_inside_a_placed_cell_is_reported_at_each_placement(tmp_path):
    case = Case()
    case.unit("UNIT", [(0.0, 0.0), (0.0, 50.0)])
    case.gate()
    met1_wire(case, 100.0)
    code, result, output = run_check(case.write(tmp_path), tmp_path)
    assert code == 1, output
    assert sorted(violation["gates"][0][1] for violation in result["violations"]) == [0.25, 50.25]
    assert {violation["cluster"] for violation in result["violations"]} == {"UNIT:$1"}
    assert all(violation["occurrences"] == 2 for violation in result["violations"])
    assert result["violation_count"] == 2
    assert result["clusters_judged"]["met1"] == 2
    assert result["macro_instances"] == 0


def test_gate_in_a_cell_and_wire_in_the_top_form_one_cluster(tmp_path):
    case = Case()
    met1_wire(case, 100.0)
    case.unit("CELL", [(0.0, 0.0)])
    case.gate()
    code, result, output = run_check(case.write(tmp_path), tmp_path)
    assert code == 1, output
    violation = result["violations"][0]
    assert violation["cluster"].startswith("TOP:")
    assert violation["ratio"] == pytest.approx(0.35 * 2 * 100.2 / GATE_AREA, abs=1e-3)


def test_limit_follows_the_pwl_and_holds_past_the_last_point():
    sys.path.insert(0, str(CHECK.parent))
    import gds_antenna
    points = [(0.0, 400.0), (0.0125, 400.0), (0.0225, 2609.0), (22.5, 11600.0)]
    assert gds_antenna.pwl_limit(points, 0.0) == 400.0
    assert gds_antenna.pwl_limit(points, 0.0175) == pytest.approx(1504.5)
    assert gds_antenna.pwl_limit(points, 0.25) == pytest.approx(DIODE_LIMIT)
    assert gds_antenna.pwl_limit(points, 40.0) == 11600.0
    assert gds_antenna.pwl_limit([(0.0, 6.0)], 3.0) == 6.0


def test_missing_top_cell_is_an_error(tmp_path):
    case = Case()
    case.gate()
    met1_wire(case, 100.0)
    code, result, output = run_check(case.write(tmp_path), tmp_path, top="NOT_THERE")
    assert code == 2, output
    assert "NOT_THERE" in result["error"]
    assert "violations" not in result


def edited_tech_lef(folder, layer, pattern, replacement):
    text = TECH_LEF.read_text()
    block = re.search(rf"^LAYER {layer}\s*\n.*?^END {layer}\s*\n", text, re.S | re.M)
    edited = block.group(0).replace(pattern, replacement)
    assert edited != block.group(0)
    path = folder / "edited.tlef"
    path.write_text(text[:block.start()] + edited + text[block.end():])
    return path


def test_routing_layer_without_thickness_is_an_error(tmp_path):
    case = Case()
    case.gate()
    met1_wire(case, 100.0)
    tech_lef = edited_tech_lef(tmp_path, "met2", "THICKNESS 0.35 ;", "")
    code, result, output = run_check(case.write(tmp_path), tmp_path, tech_lef=tech_lef)
    assert code == 2, output
    assert "met2" in result["error"] and "THICKNESS" in result["error"]


def test_unreadable_rule_is_an_error(tmp_path):
    case = Case()
    case.gate()
    met1_wire(case, 100.0)
    tech_lef = edited_tech_lef(tmp_path, "met3", "( 0.0125 400 )", "( 0.0125 )")
    code, result, output = run_check(case.write(tmp_path), tmp_path, tech_lef=tech_lef)
    assert code == 2, output
    assert "met3" in result["error"]
