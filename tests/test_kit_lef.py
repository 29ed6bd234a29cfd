"""The run-time copies of the kit's LEF (flow/kit_lef.py): the diode cell's
pin keeps its diffusion and loses its gate area, an input with no gate area
gets the assumed 0.06 um2, and nothing else changes."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "kit_lef.py"
sys.path.insert(0, str(SCRIPT.parent))
import kit_lef  # noqa: E402

CELL_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

CELLS = """VERSION 5.7 ;
MACRO diode_cell
  CLASS CORE ANTENNACELL ;
  PIN DIODE
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.434700 ;
    ANTENNADIFFAREA 0.434700 ;
    PORT
      LAYER li1 ;
        RECT 0 0 1 1 ;
    END
  END DIODE
END diode_cell
MACRO gate_cell
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.126000 ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN X
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.4 ;
  END X
END gate_cell
END LIBRARY
"""


def run(source, tmp_path):
    path = tmp_path / "in.lef"
    path.write_text(source)
    out = tmp_path / "out.lef"
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), str(out)], capture_output=True, text=True)
    return result, out


def test_diode_loses_gate_and_keeps_diffusion():
    text, changes = kit_lef.copy(CELLS)
    diode = text[text.index("MACRO diode_cell"):text.index("END diode_cell")]
    assert "ANTENNAGATEAREA" not in diode
    assert "ANTENNADIFFAREA 0.434700 ;" in diode
    assert ("diode_cell", "DIODE", "gate area dropped") in changes


def test_input_without_gate_gets_assumed_gate():
    text, changes = kit_lef.copy(CELLS)
    pin_b = text[text.index("PIN B"):text.index("END B")]
    assert "ANTENNAGATEAREA 0.06 ;" in pin_b
    pin_a = text[text.index("PIN A"):text.index("END A")]
    assert pin_a.count("ANTENNAGATEAREA") == 1 and "0.126000" in pin_a
    pin_x = text[text.index("PIN X"):text.index("END X")]
    assert "ANTENNAGATEAREA" not in pin_x
    assert sorted(changes) == [("diode_cell", "DIODE", "gate area dropped"), ("gate_cell", "B", "gate area 0.06 given")]


def test_other_lines_unchanged():
    text, _ = kit_lef.copy(CELLS)
    removed = [line for line in CELLS.splitlines() if line not in text.splitlines()]
    added = [line for line in text.splitlines() if line not in CELLS.splitlines()]
    assert removed == ["    ANTENNAGATEAREA 0.434700 ;"]
    assert added == ["    ANTENNAGATEAREA 0.06 ;"]


def test_copy_of_a_copy_fails(tmp_path):
    first, out = run(CELLS, tmp_path)
    assert first.returncode == 0, first.stderr
    again, _ = run(out.read_text(), tmp_path)
    assert again.returncode == 1
    assert "no pin needed a change" in again.stderr


def test_unterminated_pin_fails(tmp_path):
    broken = CELLS.replace("  END B\n", "")
    result, out = run(broken, tmp_path)
    assert result.returncode == 1
    assert "pin B has no END" in result.stderr
    assert not out.exists()


@pytest.mark.skipif(not CELL_LEF.exists(), reason="the kit's cell LEF is not installed")
def test_kit_cells_only_the_diode_changes():
    text, changes = kit_lef.copy(CELL_LEF.read_text())
    assert changes == [("sky130_fd_sc_hd__diode_2", "DIODE", "gate area dropped")]
    assert len(CELL_LEF.read_text().splitlines()) - len(text.splitlines()) == 1


@pytest.mark.skipif(not SRAM_LEF.exists(), reason="the kit's SRAM LEF is not installed")
def test_kit_sram_every_input_gets_a_gate():
    text, changes = kit_lef.copy(SRAM_LEF.read_text())
    inputs = SRAM_LEF.read_text().count("DIRECTION INPUT")
    assert len(changes) == inputs == 59
    assert all(change == "gate area 0.06 given" for _, _, change in changes)
    assert text.count("ANTENNAGATEAREA 0.06 ;") == inputs
