import os
import subprocess
from pathlib import Path

from netlist import NetlistError

ROOT = Path(__file__).resolve().parents[2]


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise NetlistError("PDK_ROOT is not set")
    folder = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    files = [folder / "primitives.v", folder / "sky130_fd_sc_hd.v"]
    for path in files:
        if not path.is_file():
            raise NetlistError(f"missing cell models {path}")
    return files


def macro_models(types):
    files = []
    for name in sorted(types):
        if name.startswith(("sky130_fd_sc_hd__", "sky130_ef_sc_hd__")):
            continue
        path = ROOT / "tb/models" / f"{name}.sv"
        if not path.is_file():
            raise NetlistError(f"no simulation model for {name}")
        files.append(path)
    return files


def run_tool(command, work, log):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    except OSError as error:
        raise NetlistError(f"cannot run {command[0]}: {error}")
    text = result.stdout + result.stderr
    (work / log).write_text(text)
    if result.returncode != 0:
        tail = "\n".join(text.strip().splitlines()[-15:])
        raise NetlistError(f"{command[0]} failed with code {result.returncode}, see {work / log}\n{tail}")
    return text
