#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CELL_MODELS = Path(__file__).resolve().parent / "clock_gate_cells.v"
LEVEL = "hsr_lane"
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SLANG_OPTIONS = "-D SYNTHESIS --compat vcs --ignore-assertions --no-implicit-memories"
UNDEFINED = re.compile(r"(\d+)'([01xzm-]*[xz][01xzm-]*)")


class CheckError(Exception):
    pass


def design_sources():
    design = json.loads((ROOT / "designs" / f"{LEVEL}.json").read_text())
    if design.get("top") != LEVEL:
        raise CheckError(f"designs/{LEVEL}.json describes {design.get('top')}")
    sources = []
    for pattern in design["files"]:
        for path in sorted(ROOT.glob(pattern)) or [ROOT / pattern]:
            if not path.is_file():
                raise CheckError(f"missing source {path}")
            name = path.relative_to(ROOT).as_posix()
            if name not in sources:
                sources.append(name)
    return sources


def quoted(path):
    return '"' + str(path) + '"'


def prepare_script(sources, netlist, liberty, work):
    return f"""
# reference from the RTL, read as synthesis reads it
read_verilog {quoted(CELL_MODELS)}
read_slang --top {LEVEL} {SLANG_OPTIONS} {' '.join(sources)}
hierarchy -check -top {LEVEL}
proc
flatten
hierarchy -top {LEVEL}
delete t:$scopeinfo
opt_clean
check -assert
write_rtlil {quoted(work / 'reference.il')}

# every X becomes a value the solver picks anew in each cycle, so that no X is a don't-care
setundef -undriven -anyseq

# gated clocks become enables and enables become multiplexers
formalff -declockgate
dffunmap
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr
select -assert-none t:$*ff* t:$dff %d
select -assert-none t:$dff r:CLK_POLARITY=0 %i
select -assert-none t:$dff %x:+[CLK] t:$dff %d w:clk %d
splitnets -ports
tee -q -o {quoted(work / 'reference_registers.txt')} select -list t:$dff %co:+[Q] w:* %i
rename {LEVEL} gold
design -stash gold

# netlist with the cell functions of the Liberty
read_liberty -ignore_miss_func {quoted(liberty)}
read_verilog {quoted(CELL_MODELS)}
read_verilog {quoted(netlist)}
hierarchy -check -top {LEVEL}
proc
flatten
hierarchy -top {LEVEL}

# net names from inside the cells and numbered nets must not stand for a named net
rename -hide w:* a:hdlname %i
rename -hide w:_*_
delete t:$scopeinfo
opt_clean
check -assert
write_rtlil {quoted(work / 'netlist.il')}
formalff -declockgate
dffunmap
opt_clean
select -assert-none t:$dlatch t:$_DLATCH_* t:$_DLATCHSR_* t:$_SR_*
select -assert-none t:$*ff* t:$_*FF* %u t:$_DFF_P_ %d
select -assert-none t:$_DFF_P_ %x:+[C] t:$_DFF_P_ %d w:clk %d
splitnets -ports
tee -q -o {quoted(work / 'netlist_registers.txt')} select -list t:$_DFF_P_ %co:+[Q] w:* %i
rename {LEVEL} gate
design -stash gate

# points of equal name
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
write_rtlil {quoted(work / 'equiv.il')}
"""


def prove_script(work):
    return f"""
read_rtlil {quoted(work / 'equiv.il')}
equiv_simple -nogroup -seq 1
tee -o {quoted(work / 'status.txt')} equiv_status
"""


def run_yosys(name, text, work, timeout):
    script = work / f"{name}.ys"
    script.write_text(text.lstrip())
    log = work / f"{name}.log"
    started = time.time()
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=ROOT,
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=timeout)
    except OSError as error:
        raise CheckError(f"cannot run yosys: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} stopped after {timeout} s, see {log}")
    if result.returncode != 0:
        text = log.read_text(errors="replace") if log.is_file() else result.stderr
        tail = "\n".join(line for line in text.strip().splitlines()[-12:] if line != "ezsat")
        raise CheckError(f"{name} failed with code {result.returncode}, see {log}\n{tail}")
    return time.time() - started


def undefined_count(width, bits):
    # a constant of one repeated state is written with that state alone
    if len(bits) == 1:
        return width
    return bits.count("x") + bits.count("z")


def undefined_bits(path):
    # constant X and Z bits on connections, by source line and cell type
    places = defaultdict(int)
    source = None
    cell = None
    for line in path.read_text().splitlines():
        text = line.strip()
        if text.startswith("attribute "):
            if text.startswith("attribute \\src "):
                source = text.split('"')[1].split("|")[0]
            continue
        if text.startswith("cell "):
            cell = (text.split()[1], source)
        elif text == "end":
            cell = None
        elif text.startswith("connect "):
            bits = sum(undefined_count(int(match.group(1)), match.group(2)) for match in UNDEFINED.finditer(text))
            if bits:
                kind, where = cell if cell else ("assign", None)
                where = re.sub(r"\.\d+-[\d.]+$", "", where or "unknown")
                places[(where, kind)] += bits
        source = None
    return places


def register_names(path):
    names = set()
    for line in path.read_text().splitlines():
        if "/" in line:
            names.add(line.split("/", 1)[1].strip())
    return names


def matched_nets(log):
    # the nets each side gave to a point, as printed by equiv_make
    gold, gate, points, undriven = set(), set(), 0, []
    pattern = re.compile(r"^Presumably equivalent wires: \S+ \((.*)\), \S+ \((.*)\) -> \S+$")
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("Setting undriven nets to undef: "):
            undriven.append(line.split(": ", 1)[1])
        match = pattern.match(line)
        if not match:
            continue
        points += 1
        for side, text, suffix in ((gold, match.group(1), "_gold"), (gate, match.group(2), "_gate")):
            for name in re.findall(r"\\(\S+)" + suffix + r"\b", text):
                side.add(name)
    return gold, gate, points, undriven


def used_nets(path, names):
    # names of the given nets that some cell reads or drives
    wanted = {name.split()[0] for name in names}
    used = set()
    cell = False
    for line in path.read_text().splitlines():
        text = line.strip()
        if text.startswith("cell "):
            cell = True
        elif text == "end":
            cell = False
        elif cell and text.startswith("connect "):
            for token in re.findall(r"\\\S+", text):
                if token in wanted:
                    used.add(token)
    return used


def proof_status(path):
    text = path.read_text()
    found = re.search(r"Found (\d+) \$equiv cells", text)
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not found or not counts:
        raise CheckError(f"no equivalence status in {path}")
    unproven = []
    for line in text.splitlines():
        match = re.match(r"\s*Unproven \$equiv \S+: (\S+) (\S+)", line)
        if match:
            unproven.append(match.group(1).lstrip("\\").removesuffix("_gold"))
    total, proven, left = int(found.group(1)), int(counts.group(1)), int(counts.group(2))
    if proven + left != total or len(unproven) != left:
        raise CheckError(f"cannot read the equivalence status in {path}")
    return total, proven, unproven


def revision():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
        dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "designs"], cwd=ROOT, capture_output=True, text=True)
    except OSError:
        return "unknown"
    if head.returncode != 0:
        return "unknown (not a git tree)"
    return head.stdout.strip() + (" with changes in rtl or designs" if dirty.stdout.strip() else "")


def source_order(item):
    (where, kind), count = item
    name, _, line = where.rpartition(":")
    return (name, int(line) if line.isdigit() else 0, kind)


def print_names(title, names, limit=40):
    if not names:
        return
    print(f"{title} ({len(names)}):")
    for name in sorted(names)[:limit]:
        print(f"  {name}")
    if len(names) > limit:
        print(f"  ... {len(names) - limit} more, see the logs")


def main():
    parser = argparse.ArgumentParser(description=f"register-for-register equivalence of the {LEVEL} RTL and a {LEVEL} netlist")
    parser.add_argument("netlist", type=Path, help=f"gate-level netlist of {LEVEL}")
    parser.add_argument("--work", type=Path, help=f"scripts and logs (default build/release_equivalence/{LEVEL})")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for each Yosys run (default 14400)")
    arguments = parser.parse_args()
    netlist = arguments.netlist.resolve()
    work = (arguments.work or ROOT / "build/release_equivalence" / LEVEL).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        if not netlist.is_file():
            raise CheckError(f"missing netlist {netlist}")
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        liberty = Path(pdk) / LIBERTY
        if not liberty.is_file():
            raise CheckError(f"missing Liberty {liberty}")
        sources = design_sources()

        prepare_seconds = run_yosys("prepare", prepare_script(sources, netlist, liberty, work), work, arguments.timeout)
        reference_x = undefined_bits(work / "reference.il")
        netlist_x = undefined_bits(work / "netlist.il")
        reference_registers = register_names(work / "reference_registers.txt")
        netlist_registers = register_names(work / "netlist_registers.txt")
        gold_nets, gate_nets, points, undriven = matched_nets(work / "prepare.log")
        if not reference_registers or not netlist_registers or not points:
            raise CheckError(f"no registers or no points found, see {work / 'prepare.log'}")

        loaded = used_nets(work / "equiv.il", undriven)
        prove_seconds = run_yosys("prove", prove_script(work), work, arguments.timeout)
        total, proven, unproven = proof_status(work / "status.txt")
    except CheckError as error:
        print(f"error: {error}")
        print("release equivalence: FAIL")
        return 1

    # report
    print(f"{LEVEL} RTL at {revision()}")
    print(f"netlist {netlist}")
    print()
    unmatched_reference = reference_registers - gold_nets
    unmatched_netlist = netlist_registers - gate_nets
    print(f"{'flip-flop bits':<22} {'RTL':>8} {'netlist':>8}")
    print(f"{'total':<22} {len(reference_registers):>8} {len(netlist_registers):>8}")
    print(f"{'matched by name':<22} {len(reference_registers) - len(unmatched_reference):>8} {len(netlist_registers) - len(unmatched_netlist):>8}")
    print()
    print_names("RTL flip-flops without a netlist flip-flop of their name", unmatched_reference)
    print_names("netlist flip-flops without an RTL net of their name", unmatched_netlist)

    bits = sum(reference_x.values())
    lines = len({where for where, kind in reference_x})
    print(f"X in the RTL: {bits} constant bits on {lines} source lines, each an unconstrained input in every cycle")
    if reference_x:
        print(f"  {'source':<36} {'cell':<10} {'bits':>5}")
        for (where, kind), count in sorted(reference_x.items(), key=source_order):
            print(f"  {where:<36} {kind:<10} {count:>5}")
    netlist_bits = sum(netlist_x.values())
    print(f"X in the netlist: {netlist_bits} constant bits")
    print_names("nets with a load left undriven in the equivalence module", [name for name in undriven if name.split()[0] in loaded])
    print_names("nets without a load left undriven in the equivalence module", [name for name in undriven if name.split()[0] not in loaded])
    print()
    print(f"{'points':<10} {'proven':>8} {'unproven':>9}")
    print(f"{total:<10} {proven:>8} {len(unproven):>9}")
    print_names("unproven points", unproven)
    print()
    print(f"prepare {prepare_seconds:.0f} s, proof {prove_seconds:.0f} s, logs in {work}")

    failed = bool(unproven) or bool(loaded) or netlist_bits > 0
    print(f"release equivalence: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
