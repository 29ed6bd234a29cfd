import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "own_checks"
SRAM_LIB = "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
FOUR_STATE_FILES = ["design.json", "designs", "rtl", "tb/models", "scripts/four_state", "scripts/scan_flush",
                    "tests/cases/clip_directed"]

# the forwarding table's bank rotation before it took an unsigned piece index
UNSIGNED_ROTATION = """    logic [1:0] piece;
    for (int b = 0; b < 4; b++) begin
      piece = 2'(b - int'(tail[1:0]));
      bank_addr[b] = push_addr[piece];
      bank_data[b] = push_data[piece];
"""
SIGNED_ROTATION = """    for (int b = 0; b < 4; b++) begin
      bank_addr[b] = push_addr[2'(b - int'(tail[1:0]))];
      bank_data[b] = push_data[2'(b - int'(tail[1:0]))];
"""


def run(command, **settings):
    environment = dict(os.environ)
    environment.update({name: str(value) for name, value in settings.items()})
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def run_four_state(root, work):
    return run(["python3", str(root / "scripts/four_state/four_state.py"), "manatee_hsr", "--rtl", "--work", str(work)])


def run_sta(script, report_dir, **settings):
    flat = {
        "TOP_NETLIST": CASES / "manatee_hsr.v",
        "LANE_NETLIST": CASES / "hsr_lane.v",
        "TOP_SPEF": CASES / "manatee_hsr.spef",
        "LANE_SPEF": CASES / "hsr_lane.spef",
        "SDC": CASES / "manatee_hsr.sdc",
        "SRAM_LIB": Path(os.environ["PDK_ROOT"]) / SRAM_LIB,
        "REPORT_DIR": report_dir,
    }
    flat.update(settings)
    return run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", f"scripts/{script}.tcl"], **flat)


def run_openroad(script, database):
    return run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", f"scripts/{script}.tcl"],
               DATABASES=database)


@pytest.fixture(scope="module")
def databases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("databases")
    built = {}
    for name in ("good", "padded", "crowded"):
        built[name] = folder / f"{name}.odb"
        status, output = run(["openroad", "-no_init", "-no_splash", "-exit", str(CASES / "def_to_db.tcl")],
                             DEF=CASES / f"{name}.def", OUTPUT=built[name])
        assert status == 0 and built[name].exists(), output
    return built


@pytest.mark.parametrize("corner", ["slow", "fast"])
def test_flat_timing_passes(tmp_path, corner):
    status, output = run_sta("flat_timing", tmp_path, CORNER=corner)
    assert status == 0, output
    assert "flat_timing: pass" in output
    assert (tmp_path / f"flat_func_{corner}.rpt").exists()


def test_flat_timing_groups_lane_boundary(tmp_path):
    status, output = run_sta("flat_timing", tmp_path)
    assert status == 0, output
    assert "Path Group: lane_boundary" in (tmp_path / "flat_func_slow.rpt").read_text()


def test_flat_timing_port_reference_leaves_out_lanes(tmp_path):
    status, output = run_sta("flat_timing", tmp_path, SDC=CASES / "manatee_hsr_mean.sdc")
    assert status == 0, output
    assert "port reference of clk: mean arrival at 6 spine registers" in output
    assert "flat_timing: pass" in output


def test_flat_timing_fails_on_unnarrowed_reference(tmp_path):
    status, output = run_sta("flat_timing", tmp_path, SDC=CASES / "manatee_hsr_unnarrowed.sdc")
    assert status != 0
    assert "not narrowed to the spine's registers" in output


def test_flat_timing_fails_on_late_path(tmp_path):
    status, output = run_sta("flat_timing", tmp_path, TOP_SPEF=CASES / "manatee_hsr_late.spef")
    assert status != 0
    assert "FAIL setup slack" in output


def test_flat_timing_fails_on_missing_net(tmp_path):
    status, output = run_sta("flat_timing", tmp_path, TOP_SPEF=CASES / "manatee_hsr_missing.spef")
    assert status != 0
    assert "loads without parasitics" in output


def test_flat_timing_fails_on_missing_file(tmp_path):
    status, output = run_sta("flat_timing", tmp_path, LANE_SPEF=CASES / "absent.spef")
    assert status != 0
    assert "missing" in output


def test_clock_figures_pass(tmp_path):
    status, output = run_sta("clock_figures", tmp_path)
    assert status == 0, output
    assert "clock_figures: pass" in output


def test_clock_figures_fail_on_tap_spread(tmp_path):
    status, output = run_sta("clock_figures", tmp_path, TOP_SPEF=CASES / "manatee_hsr_skewed.spef")
    assert status != 0
    assert "FAIL tap spread" in output


def test_hold_share_passes(databases):
    status, output = run_openroad("hold_share", databases["good"])
    assert status == 0, output
    assert "hold_share: pass" in output


def test_hold_share_fails_over_limit(databases):
    status, output = run_openroad("hold_share", databases["padded"])
    assert status != 0
    assert "hold buffers take" in output


def test_hold_share_fails_on_missing_database(tmp_path):
    status, output = run_openroad("hold_share", tmp_path / "absent.odb")
    assert status != 0
    assert "missing" in output


def test_utilization_passes(databases):
    status, output = run_openroad("utilization", databases["good"])
    assert status == 0, output
    assert "utilization: pass" in output


def test_utilization_fails_over_limit(databases):
    status, output = run_openroad("utilization", databases["crowded"])
    assert status != 0
    assert "of the core is used" in output


def test_four_state_rtl_passes(tmp_path):
    status, output = run_four_state(ROOT, tmp_path)
    assert status == 0, output
    assert len(re.findall(r"^[0-3] +(\d+ +){8}pass$", output, re.M)) == 4, output
    assert "four state: PASS" in output


def test_four_state_fails_on_signed_bank_index(tmp_path):
    copy = tmp_path / "copy"
    for name in FOUR_STATE_FILES:
        if (ROOT / name).is_dir():
            shutil.copytree(ROOT / name, copy / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / name, copy / name)
    table = copy / "rtl/hsr_write_table.sv"
    text = table.read_text()
    assert UNSIGNED_ROTATION in text
    table.write_text(text.replace(UNSIGNED_ROTATION, SIGNED_ROTATION))

    status, output = run_four_state(copy, tmp_path / "work")
    assert status == 1, output
    assert re.search(r"^span_ready +clk +never +x at cycle", output, re.M), output
    assert "not every span beat was accepted" in output
    assert "four state: FAIL" in output
