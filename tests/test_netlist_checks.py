import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
NETLISTS = ROOT / "tests/cases/netlists"
SCAN_FLUSH = ROOT / "scripts/scan_flush/scan_flush.py"
FOUR_STATE = ROOT / "scripts/four_state/four_state.py"


def run(script, level, netlists, work):
    command = [sys.executable, str(script), level, *map(str, netlists), "--work", str(work)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def rows(output):
    table = {}
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0].isdigit():
            table[int(fields[0])] = fields
        elif fields and fields[0].isidentifier() and len(fields) >= 4:
            table[fields[0]] = fields
    return table


# scan flush on the lane
def test_lane_chains_shift(tmp_path):
    code, output = run(SCAN_FLUSH, "hsr_lane", [NETLISTS / "lane_good.v"], tmp_path)
    assert code == 0, output
    assert "0 on no chain" in output
    table = rows(output)
    assert table[0][1:3] == ["5", "0"] and table[0][-1] == "pass", output
    assert table[1][1:3] == ["5", "0"] and table[1][-1] == "pass", output
    assert "scan flush: PASS" in output


@pytest.mark.parametrize("netlist, message", [
    ("lane_broken.v", "chain breaks after run_valid_reg"),
    ("lane_swapped.v", "chain ends on scan_out[1]"),
    ("lane_scan_enable.v", "mismatch at shift"),
])
def test_lane_faults_fail(tmp_path, netlist, message):
    code, output = run(SCAN_FLUSH, "hsr_lane", [NETLISTS / netlist], tmp_path)
    assert code == 1, output
    assert message in output
    assert "scan flush: FAIL" in output


def test_broken_chain_leaves_flops_out(tmp_path):
    code, output = run(SCAN_FLUSH, "hsr_lane", [NETLISTS / "lane_broken.v"], tmp_path)
    assert code == 1
    assert "3 on no chain" in output
    for name in ("step_reg", "busy_reg", "data1_reg"):
        assert f"not on a chain: {name}" in output


def test_missing_netlist_fails(tmp_path):
    code, output = run(SCAN_FLUSH, "hsr_lane", [NETLISTS / "absent.v"], tmp_path)
    assert code == 1
    assert "missing netlist" in output


# scan flush across the hierarchy
def test_top_chains_cross_the_lane(tmp_path):
    code, output = run(SCAN_FLUSH, "manatee_hsr", [NETLISTS / "top_good.v", NETLISTS / "lane_good.v"], tmp_path)
    assert code == 0, output
    table = rows(output)
    assert table[0][1:4] == ["8", "1", "u_lane0.scan_in[0]"] and table[0][-1] == "pass", output
    assert table[1][1:4] == ["8", "2", "u_lane0.scan_in[1]"] and table[1][-1] == "pass", output


def test_clock_change_needs_lockup_latch(tmp_path):
    code, output = run(SCAN_FLUSH, "manatee_hsr", [NETLISTS / "top_no_lockup.v", NETLISTS / "lane_good.v"], tmp_path)
    assert code == 1
    assert "no lockup latch from pslverr_reg (pclk) to run_valid_reg (clk)" in output


# four-state reset
def test_lane_controls_known_after_reset(tmp_path):
    code, output = run(FOUR_STATE, "hsr_lane", [NETLISTS / "lane_good.v"], tmp_path)
    assert code == 0, output
    assert "four state: PASS" in output


def test_unreset_control_fails(tmp_path):
    code, output = run(FOUR_STATE, "hsr_lane", [NETLISTS / "lane_unreset.v"], tmp_path)
    assert code == 1, output
    table = rows(output)
    assert table["busy"][2] == "never" and table["busy"][3] == "x", output
    assert table["span_credit"][-1] == "pass"
    assert "four state: FAIL" in output


def test_top_controls_known_after_reset(tmp_path):
    code, output = run(FOUR_STATE, "manatee_hsr", [NETLISTS / "top_good.v", NETLISTS / "lane_good.v"], tmp_path)
    assert code == 0, output
    table = rows(output)
    for name in ("span_ready", "run_valid", "apb_pready", "apb_pslverr"):
        assert table[name][-1] == "pass"
