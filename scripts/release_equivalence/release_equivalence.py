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

# Each X becomes an input of its own in every cycle. A proof then holds for any
# value of it, so no X is a don't-care.
setundef -undriven -anyseq

# gated clocks become enables and enables become multiplexers
formalff -declockgate
dffunmap
simplemap t:$dff
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$_DLATCH_*
select -assert-none t:$*ff* t:$_*FF* %u t:$_DFF_P_ %d
select -assert-none t:$_DFF_P_ %x:+[C] t:$_DFF_P_ %d w:clk %d
splitnets -ports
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
rename {LEVEL} gate
design -stash gate

# points of equal name
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
write_rtlil {quoted(work / 'equiv.il')}

# flip-flops whose output, or a net of the same signal, has a point
cd equiv
select -set rtl_flops t:$_DFF_P_ c:*_gold %i
select -set netlist_flops t:$_DFF_P_ c:*_gate %i
tee -q -o {quoted(work / 'rtl_flops.txt')} select -count @rtl_flops
tee -q -o {quoted(work / 'netlist_flops.txt')} select -count @netlist_flops
tee -q -o {quoted(work / 'rtl_unmatched.txt')} select -list @rtl_flops t:$equiv %ci:+[A] %a %ci:+[Q] %d %co:+[Q] w:* %i
tee -q -o {quoted(work / 'netlist_unmatched.txt')} select -list @netlist_flops t:$equiv %ci:+[B] %a %ci:+[Q] %d %co:+[Q] w:* %i
"""


def miter_script(work):
    return f"""
read_rtlil {quoted(work / 'equiv.il')}
tee -o {quoted(work / 'points.txt')} equiv_status

# one output per point, high when the two sides differ
equiv_miter -cmp miter
hierarchy -top miter
cd miter
delete -port o:* o:cmp_* %d
chtype -set $ne w:cmp_* %a %ci1 t:$eq %i
select -assert-none w:cmp_* %a %ci1 t:$eq %i
cd

# readers of a point on either side see its RTL value
equiv_remove -gold
select -assert-none t:$equiv
techmap
aigmap
opt_clean
write_aiger -map {work / 'miter.map'} {quoted(work / 'miter.aig')}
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


def flop_count(path):
    match = re.match(r"\s*(\d+) objects", path.read_text())
    if not match:
        raise CheckError(f"no count in {path}")
    return int(match.group(1))


def flop_names(path, suffix):
    names = set()
    for line in path.read_text().splitlines():
        if "/" in line:
            names.add(line.split("/", 1)[1].strip().removesuffix(suffix))
    return names


def undriven_nets(log):
    return [line.split(": ", 1)[1] for line in log.read_text(errors="replace").splitlines()
            if line.startswith("Setting undriven nets to undef: ")]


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


def run_abc(name, commands, work, timeout):
    log = work / f"{name}.log"
    try:
        result = subprocess.run(["yosys-abc", "-c", "; ".join(commands)], cwd=work,
                                capture_output=True, text=True, timeout=timeout)
    except OSError as error:
        raise CheckError(f"cannot run yosys-abc: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} stopped after {timeout} s")
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0 or re.search(r"^Error|has failed", text, re.M):
        raise CheckError(f"{name} failed, see {log}")
    return text


def aiger_outputs(path):
    data = path.read_bytes()
    header, _, rest = data.partition(b"\n")
    fields = header.split()
    if fields[0] != b"aig" or int(fields[3]) != 0:
        raise CheckError(f"{path} is not a combinational binary AIGER")
    count = int(fields[4])
    return [int(line) for line in rest.split(b"\n")[:count]]


def point_names(work):
    names = {}
    for line in (work / "miter.map").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "output":
            names[int(fields[1])] = fields[3].removeprefix("cmp_")
    if sorted(names) != list(range(len(names))):
        raise CheckError("miter outputs are not numbered from zero")
    return [names[index] for index in range(len(names))]


def point_count(work):
    text = (work / "points.txt").read_text()
    found = re.search(r"Found (\d+) \$equiv cells", text)
    if not found:
        raise CheckError(f"no point count in {work / 'points.txt'}")
    return int(found.group(1))


def prove(work, count, timeout):
    # A point proven with N cycles of context holds whenever every point held in the N cycles
    # before. Where synthesis merged or renamed an RTL register, the points after it need two.
    miter = quoted(work / "miter.aig")
    status = {}
    for depth in (1, 2):
        open_points = [index for index in range(count) if index not in status]
        if not open_points:
            break
        swept = work / f"swept_{depth}.aig"
        run_abc(f"sweep_{depth}", [f"read_aiger {miter}", f"frames -F {depth + 1}", "comb",
                                   f"cone -O {depth * count} -R {count}", "strash", "&get", "&fraig -n", "&put",
                                   f"write_aiger {quoted(swept)}"], work, timeout)
        literals = aiger_outputs(swept)
        if len(literals) != count:
            raise CheckError(f"{swept} has {len(literals)} outputs, not {count}")
        candidates = []
        for index in open_points:
            if literals[index] == 0:
                status[index] = depth
            else:
                candidates.append(index)

        # what sweeping left, one point at a time
        for first in range(0, len(candidates), 200):
            batch = candidates[first:first + 200]
            commands = []
            for index in batch:
                commands += [f"read_aiger {quoted(swept)}", f"cone -O {index} -R 1", "strash", "iprove"]
            text = run_abc(f"points_{depth}_{first // 200}", commands, work, timeout)
            verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", text, re.M)
            if len(verdicts) != len(batch):
                raise CheckError(f"cannot read the verdicts in {work / f'points_{depth}_{first // 200}.log'}")
            for index, verdict in zip(batch, verdicts):
                if verdict == "UNSATISFIABLE":
                    status[index] = depth
                elif depth == 2:
                    status[index] = "counterexample" if verdict == "SATISFIABLE" else "undecided"
    return status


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


def print_names(title, names, limit=40, rest="the logs"):
    if not names:
        return
    print(f"{title} ({len(names)}):")
    for name in sorted(names)[:limit]:
        print(f"  {name}")
    if len(names) > limit:
        print(f"  ... {len(names) - limit} more in {rest}")


def main():
    parser = argparse.ArgumentParser(description=f"register-for-register equivalence of the {LEVEL} RTL and an {LEVEL} netlist")
    parser.add_argument("netlist", type=Path, help=f"gate-level netlist of {LEVEL}")
    parser.add_argument("--work", type=Path, help=f"scripts and logs (default build/release_equivalence/{LEVEL})")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for each Yosys or ABC run (default 14400)")
    arguments = parser.parse_args()
    netlist = arguments.netlist.resolve()
    work = (arguments.work or ROOT / "build/release_equivalence" / LEVEL).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        # some Yosys and ABC options take a path only without quotes
        if re.search(r"\s", str(work)):
            raise CheckError(f"the work folder {work} has white space in its path")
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
        rtl_flops = flop_count(work / "rtl_flops.txt")
        netlist_flops = flop_count(work / "netlist_flops.txt")
        rtl_unmatched = flop_names(work / "rtl_unmatched.txt", "_gold")
        netlist_unmatched = flop_names(work / "netlist_unmatched.txt", "_gate")
        undriven = undriven_nets(work / "prepare.log")
        if not rtl_flops or not netlist_flops:
            raise CheckError(f"no flip-flops found, see {work / 'prepare.log'}")

        loaded = used_nets(work / "equiv.il", undriven)
        started = time.time()
        run_yosys("miter", miter_script(work), work, arguments.timeout)
        names = point_names(work)
        count = len(names)

        # equiv_miter leaves out the points whose two sides are the same net or constant
        identical = point_count(work) - count
        if identical < 0 or count == 0:
            raise CheckError(f"the miter has {count} outputs for {point_count(work)} points")
        status = prove(work, count, arguments.timeout)
        prove_seconds = time.time() - started
    except CheckError as error:
        print(f"error: {error}")
        print("release equivalence: FAIL")
        return 1

    # report
    print(f"{LEVEL} RTL at {revision()}")
    print(f"netlist {netlist}")
    print()
    print(f"{'flip-flops':<22} {'RTL':>8} {'netlist':>8}")
    print(f"{'total':<22} {rtl_flops:>8} {netlist_flops:>8}")
    print(f"{'with a point':<22} {rtl_flops - len(rtl_unmatched):>8} {netlist_flops - len(netlist_unmatched):>8}")
    print()
    print_names("RTL flip-flops without a point", rtl_unmatched)
    print_names("netlist flip-flops without a point", netlist_unmatched)

    bits = sum(reference_x.values())
    lines = len({where for where, kind in reference_x})
    print(f"X in the RTL: {bits} constant bits on {lines} source lines, each an unconstrained input in every cycle")
    if reference_x:
        print(f"  {'source':<36} {'cell':<10} {'bits':>5}")
        for (where, kind), place_bits in sorted(reference_x.items(), key=source_order):
            print(f"  {where:<36} {kind:<10} {place_bits:>5}")
    netlist_bits = sum(netlist_x.values())
    print(f"X in the netlist: {netlist_bits} constant bits")
    print_names("nets with a load left undriven in the equivalence module", [name for name in undriven if name.split()[0] in loaded])
    print_names("nets without a load left undriven in the equivalence module", [name for name in undriven if name.split()[0] not in loaded])
    print()
    verdicts = {1: "one cycle", 2: "two cycles"}
    with open(work / "point_status.txt", "w") as handle:
        for index in range(count):
            handle.write(f"{names[index]} {verdicts.get(status.get(index), status.get(index, 'not reached'))}\n")
    one = [names[index] for index in range(count) if status.get(index) == 1]
    two = [names[index] for index in range(count) if status.get(index) == 2]
    unproven = [f"{names[index]} ({status.get(index, 'not reached')})" for index in range(count) if status.get(index) not in (1, 2)]
    print(f"{'points':<36} {'count':>6}")
    print(f"{'identical on both sides':<36} {identical:>6}")
    print(f"{'proven from one cycle before':<36} {len(one):>6}")
    print(f"{'proven from two cycles before':<36} {len(two):>6}")
    print(f"{'unproven':<36} {len(unproven):>6}")
    print()
    print_names("points proven from two cycles before", two, rest=work / "point_status.txt")
    print_names("unproven points", unproven, rest=work / "point_status.txt")
    print()
    print(f"prepare {prepare_seconds:.0f} s, proof {prove_seconds:.0f} s, logs in {work}")

    failed = bool(unproven) or bool(loaded) or netlist_bits > 0
    print(f"release equivalence: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
