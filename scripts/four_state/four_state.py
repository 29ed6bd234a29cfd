#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/scan_flush"))

from icarus import kit_models, macro_models, run_tool  # noqa: E402
from netlist import NetlistError  # noqa: E402

# control outputs by level, with the clock that samples each
CONTROLS = {
    "manatee_hsr": {
        "span_ready": "clk",
        "run_valid": "clk",
        "apb_pready": "pclk",
        "apb_pslverr": "pclk",
    },
    "hsr_lane": {
        "span_credit": "clk",
        "rd_valid": "clk",
        "p0_valid": "clk",
        "p0_write": "clk",
        "alloc_request": "clk",
        "run_valid": "clk",
        "step": "clk",
        "busy": "clk",
    },
}
PERIODS_NS = {"clk": 13.333, "pclk": 25.0}
SUPPLY_HIGH = {"VPWR", "VPB", "vccd1", "VDD"}
SUPPLY_LOW = {"VGND", "VNB", "vssd1", "VSS"}

# each reset held for its minimum length, in cycles of its own clock
RESETS = {"rst_n": ("clk", 8), "presetn": ("pclk", 4)}
RESET_START_NS = 1.0
SETTLE_CYCLES = 16
RUN_CYCLES = 32

# span traffic, for the top only
TRAFFIC_LEVEL = "manatee_hsr"
DEFAULT_CASE = "clip_directed"
TRAFFIC_PORTS = {
    "span_valid": 1, "span_ready": 1, "span_data": 64, "run_valid": 1, "run_ready": 1, "run_data": 32,
    "apb_psel": 1, "apb_penable": 1, "apb_pwrite": 1, "apb_paddr": 12, "apb_pwdata": 32,
    "apb_prdata": 32, "apb_pready": 1, "apb_pslverr": 1,
}
LANES = 4
PAIRS = [(pieces, tail) for pieces in (3, 4) for tail in range(4)]
ID_VALUE = 0x48535201
CTRL_RESET = 0x00000001


def module_ports(text, level):
    match = re.search(r"^\s*module\s+\\?%s\b(.*?)^\s*endmodule" % re.escape(level), text, re.S | re.M)
    if not match:
        return None
    module = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(1), flags=re.S)
    header = re.match(r"\s*(?:import[^;]*;\s*)*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;(.*)", module, re.S)
    if not header:
        return None
    items, body = header.groups()
    ports = {}

    # ports declared in the header
    if re.search(r"\b(input|output|inout)\b", items):
        direction = None
        for item in items.split(","):
            found = re.fullmatch(r"\s*(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg)\s+)?(?:signed\s+)?"
                                 r"(?:\[[^\]]+\]\s*)?(\w+)\s*", item)
            if not found:
                return None
            direction = found.group(1) or direction
            ports[found.group(2)] = direction
        return ports

    # ports declared in the body
    body = re.sub(r"^\s*(function|task)\b.*?^\s*end(function|task)\b", "", body, flags=re.S | re.M)
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    return ports


def design_sources(level):
    for path in [ROOT / "design.json", *sorted((ROOT / "designs").glob("*.json"))]:
        design = json.loads(path.read_text())
        if design.get("top") == level:
            files = []
            for pattern in design["files"]:
                for source in sorted(ROOT.glob(pattern)) or [ROOT / pattern]:
                    if source not in files:
                        files.append(source)
            return files
    raise NetlistError(f"no design description has top {level}")


def read_case(name):
    folder = ROOT / "tests/cases" / name
    words = {}
    for kind in ("spans", "runs", "counts"):
        path = folder / f"{kind}.hex"
        if not path.is_file():
            raise NetlistError(f"missing case file {path}")
        lines = [line.split("//")[0].strip() for line in path.read_text().splitlines()]
        try:
            words[kind] = [int(line, 16) for line in lines if line]
        except ValueError as error:
            raise NetlistError(f"{path}: {error}")
    if words["counts"][-1] != 0xFFFFFFFF or len(words["counts"]) != 17:
        raise NetlistError(f"{folder / 'counts.hex'} does not hold 16 words")
    beats = words["spans"][:words["spans"].index((1 << 80) - 1)]
    runs = words["runs"][:words["runs"].index(0xFFFFFFFF)]
    counts = words["counts"]
    expected = {0x000: ("ID", ID_VALUE), 0x004: ("CTRL", CTRL_RESET), 0x008: ("STATUS", 0),
                0x00C: ("SPANS", counts[4]), 0x010: ("DROPPED", counts[5]), 0x014: ("TILES", counts[6])}
    for lane in range(LANES):
        expected[0x020 + 16 * lane] = (f"STEPS{lane}", counts[lane])
        expected[0x024 + 16 * lane] = (f"BUSY{lane}", None)
        expected[0x028 + 16 * lane] = (f"BUSY_STEPS{lane}", None)
    idle = sum(beat >> 64 for beat in beats)

    # a bound well above the time the case needs, so that only a stall reaches it
    limit = 4 * (len(beats) + idle) + 4000
    return {"name": name, "spans": folder / "spans.hex", "beats": len(beats), "runs": runs,
            "registers": expected, "limit": limit}


def write_bench(level, ports, path, schedule, end_ns, traffic):
    controls = dict(CONTROLS[level])
    if traffic:
        controls["run_data"] = "clk"
    lines = ["`timescale 1ns / 1ps", "module four_state_bench;", "  supply1 power;", "  supply0 ground;"]
    for clock in PERIODS_NS:
        if clock in ports:
            lines.append(f"  reg {clock} = 1'b0;")
    for reset in RESETS:
        if reset in ports:
            lines.append(f"  reg {reset} = 1'b1;")
    wires = dict(TRAFFIC_PORTS) if traffic else {name: 1 for name in controls}
    for name, width in wires.items():
        lines.append(f"  wire {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines += ["  reg start = 1'b0;", "  wire done;", "  integer file;", "", f"  {level} dut ("]
    connections = []
    for name, direction in ports.items():
        if name in PERIODS_NS or name in RESETS or name in wires:
            connections.append(f"    .{name}({name})")
        elif name in SUPPLY_HIGH:
            connections.append(f"    .{name}(power)")
        elif name in SUPPLY_LOW:
            connections.append(f"    .{name}(ground)")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    if traffic:
        lines.append(f"  four_state_traffic #(.CYCLE_LIMIT({traffic['limit']})) traffic (")
        lines.append(",\n".join(f"    .{name}({name})" for name in ["clk", "pclk", "start", "done", *TRAFFIC_PORTS]))
        lines += ["  );", ""]

    for clock, period in PERIODS_NS.items():
        if clock in ports:
            lines.append(f"  always #{period / 2:.4f} {clock} = ~{clock};")
    lines += [
        "",
        "  // both resets fall after time zero, so that every asynchronous reset sees an edge",
        "  initial begin",
        '    file = $fopen("samples.txt", "w");',
    ]
    now = 0.0
    for stamp, statement in schedule:
        lines += [f"    #{stamp - now:.3f};", f"    {statement}"]
        now = stamp
    lines.append(f"    #{end_ns - now:.3f};")
    if traffic:
        lines += ["    start = 1'b1;", "    wait (done);"]
    lines += [
        '    $fdisplay(file, "end");',
        "    $fclose(file);",
        "    $finish;",
        "  end",
    ]
    for clock in PERIODS_NS:
        names = [name for name, source in controls.items() if source == clock]
        if names:
            formats = " ".join("%b" for _ in names)
            lines += ["", f"  always @(negedge {clock}) begin", f'    $fdisplay(file, "{clock} %.3f {formats}", $realtime, {", ".join(names)});', "  end"]

    # steps of three and four pieces at each lane's write table
    if traffic and traffic["pairs"]:
        for lane in range(LANES):
            table = f"dut.u_lane{lane}.u_write_table"
            lines += [
                "",
                "  always @(negedge clk)",
                f"    if ({table}.push_count >= 3'd3)",
                f'      $fdisplay(file, "push {lane} %0d %0d", {table}.push_count, {table}.tail[1:0]);',
            ]
    lines += ["", "endmodule"]
    path.write_text("\n".join(lines) + "\n")
    return controls


def known(value):
    return bool(value) and all(bit in "01" for bit in value)


def show(value):
    if known(value):
        return f"{int(value, 2):08x}"
    return "".join("x" if "x" in nibble else "z" if "z" in nibble else f"{int(nibble, 2):x}"
                   for nibble in re.findall("....", value.rjust(32, "0")))


def check_traffic(case, traffic_lines, pushes, view):
    failed = False
    runs = []
    reads = []
    summary = None
    for line in traffic_lines:
        fields = line.split() or [""]
        if fields[0] == "run":
            runs.append(fields[1])
        elif fields[0] == "read":
            reads.append(fields[1:])
        elif fields[0] == "spans":
            summary = line
    print()
    print(f"traffic: case {case['name']}, run_ready high, {summary or 'no summary, the traffic did not end'}")
    if summary is None or f"spans {case['beats']} of {case['beats']}," not in summary:
        failed = True
        print("  not every span beat was accepted")

    # run beats against the case
    mismatch = None
    for index, value in enumerate(runs):
        expected = f"{case['runs'][index]:08x}" if index < len(case["runs"]) else None
        if value != expected:
            mismatch = (index, value, expected)
            break
    matched = mismatch[0] if mismatch else min(len(runs), len(case["runs"]))
    print(f"run beats: {len(runs)} received, {len(case['runs'])} expected, first {matched} match")
    if mismatch:
        index, value, expected = mismatch
        print(f"  beat {index}: {value}, expected {expected or 'none'}")
    if mismatch or len(runs) != len(case["runs"]):
        failed = True

    # register reads during the traffic
    during = [read for read in reads if read[0] == "traffic"]
    bad = [read for read in during if not (known(read[2]) and read[3] == "0" and read[4] == "1")]
    print(f"APB reads during the traffic: {len(during)}, {len(bad)} with an unknown apb_prdata, apb_pslverr or apb_pready")
    for _, address, data, error, ready in bad[:4]:
        print(f"  {address}: apb_prdata {show(data)}, apb_pslverr {error}, apb_pready {ready}")
    failed = failed or bool(bad)

    # register reads after the traffic
    final = {int(read[1], 16): read[2:] for read in reads if read[0] == "final"}
    print()
    print(f"{'register':<12} {'read':>10} {'expected':>10}  result")
    for address, (name, value) in case["registers"].items():
        data, error, ready = final.get(address, ("missing", "x", "x"))
        if not known(data) or error != "0" or ready != "1":
            result = f"unknown (apb_pslverr {error}, apb_pready {ready})" if data != "missing" else "not read"
        elif value is not None and int(data, 2) != value:
            result = "differs"
        else:
            result = "pass"
        form = "08x" if name == "ID" else "d"
        shown = format(int(data, 2), form) if known(data) else ("missing" if data == "missing" else show(data))
        wanted = "known" if value is None else format(value, form)
        print(f"{name:<12} {shown:>10} {wanted:>10}  {result}")
        failed = failed or result != "pass"

    # steps of three and four pieces at every tail
    print()
    if view != "rtl":
        print("write table pairs: not counted, a netlist has no write table to watch")
        return failed
    print("write table steps by (pieces, tail[1:0])")
    print(f"{'lane':<6}" + "".join(f"{f'{pieces},{tail}':>7}" for pieces, tail in PAIRS) + "  result")
    for lane in range(LANES):
        counts = [pushes.get((lane, pieces, tail), 0) for pieces, tail in PAIRS]
        result = "pass" if all(counts) else "missing " + " ".join(f"{pieces},{tail}" for (pieces, tail), count in zip(PAIRS, counts) if not count)
        print(f"{lane:<6}" + "".join(f"{count:>7}" for count in counts) + f"  {result}")
        failed = failed or not all(counts)
    return failed


def main():
    parser = argparse.ArgumentParser(description="four-state check of the control outputs after reset and under span traffic")
    parser.add_argument("level", choices=sorted(CONTROLS))
    parser.add_argument("netlists", nargs="*", help="the level's netlist, then those of its hardened blocks")
    parser.add_argument("--rtl", action="store_true", help="check the RTL of the level instead of a netlist")
    parser.add_argument("--case", help=f"span traffic from tests/cases/CASE after the reset, {TRAFFIC_LEVEL} only "
                                       f"(default {DEFAULT_CASE} for its RTL, none for netlists)")
    parser.add_argument("--work", type=Path, help="bench and logs (default build/netlist_checks/LEVEL/four_state)")
    arguments = parser.parse_args()
    if bool(arguments.netlists) == arguments.rtl:
        parser.error("give either netlists or --rtl")
    if arguments.case and arguments.level != TRAFFIC_LEVEL:
        parser.error(f"span traffic runs only on {TRAFFIC_LEVEL}")
    view = "rtl" if arguments.rtl else "netlist"
    work = (arguments.work or ROOT / "build/netlist_checks" / arguments.level / f"four_state_{view}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    case_name = arguments.case or (DEFAULT_CASE if arguments.rtl and arguments.level == TRAFFIC_LEVEL else None)

    try:
        # sources
        if arguments.rtl:
            sources = design_sources(arguments.level)
        else:
            sources = [Path(path).resolve() for path in arguments.netlists]
        for path in sources:
            if not path.is_file():
                raise NetlistError(f"missing {'source' if arguments.rtl else 'netlist'} {path}")
        texts = [path.read_text() for path in sources]
        ports = next((found for found in (module_ports(text, arguments.level) for text in texts) if found), None)
        if ports is None:
            raise NetlistError(f"no module {arguments.level} in {sources[0]}")
        missing = [name for name in CONTROLS[arguments.level] if ports.get(name) != "output"]
        if missing:
            raise NetlistError(f"{arguments.level} has no output {', '.join(missing)}")
        missing = [name for name in TRAFFIC_PORTS if case_name and name not in ports]
        if missing:
            raise NetlistError(f"{arguments.level} has no port {', '.join(missing)} for the span traffic")
        types = set()
        for text in texts:
            types.update(re.findall(r"^\s*(\w+)\s+\\?[\w.\[\]$]+\s*\(", text, re.M))
        models = macro_models(name for name in types if (ROOT / "tb/models" / f"{name}.sv").is_file())
        traffic = None
        if case_name:
            traffic = read_case(case_name)
            traffic["pairs"] = arguments.rtl

        # bench
        releases = {reset: RESET_START_NS + cycles * PERIODS_NS[clock] for reset, (clock, cycles) in RESETS.items() if reset in ports}
        schedule = [(RESET_START_NS, " ".join(f"{reset} = 1'b0;" for reset in releases))]
        schedule += sorted((stamp, f"{reset} = 1'b1;") for reset, stamp in releases.items())
        release_ns = max(releases.values())
        controls = CONTROLS[arguments.level]
        slowest = max(PERIODS_NS[clock] for clock in set(controls.values()))
        end_ns = release_ns + (SETTLE_CYCLES + RUN_CYCLES) * slowest
        controls = write_bench(arguments.level, ports, work / "bench.v", schedule, end_ns, traffic)
        started = time.time()
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "four_state_bench", "-o", "bench.vvp"]
        if any(".VPWR(" in text for text in texts):
            command.append("-DUSE_POWER_PINS")
        command += [str(work / "bench.v")]
        if traffic:
            command.append(str(Path(__file__).resolve().parent / "traffic.sv"))
        command += [*map(str, sources), *map(str, models), *map(str, kit_models())]
        run_tool(command, work, "compile.log")
        simulate = ["vvp", "-n", "bench.vvp"]
        if traffic:
            simulate += [f"+spans={traffic['spans']}", f"+runs={len(traffic['runs'])}"]
        log = run_tool(simulate, work, "simulate.log")
        elapsed = time.time() - started
        samples = (work / "samples.txt").read_text().splitlines()
        if not samples or samples[-1] != "end":
            raise NetlistError(f"simulation stopped early, see {work / 'simulate.log'}")
        traffic_lines = (work / "traffic.txt").read_text().splitlines() if traffic else []
    except NetlistError as error:
        print(f"error: {error}")
        print("four state: FAIL")
        return 1

    # first sample after which each output stays known
    known_from = {name: None for name in controls}
    unknown_late = {name: None for name in controls}
    pushes = {}
    for line in samples[:-1]:
        if line.startswith("push "):
            lane, pieces, tail = line.split()[1:]
            if tail.isdigit():
                key = (int(lane), int(pieces), int(tail))
                pushes[key] = pushes.get(key, 0) + 1
            continue
        clock, stamp, *values = line.split()
        stamp = float(stamp)
        names = [name for name, source in controls.items() if source == clock]
        for name, value in zip(names, values):
            cycles = (stamp - release_ns) / PERIODS_NS[clock]
            if known(value):
                if known_from[name] is None:
                    known_from[name] = cycles
            else:
                known_from[name] = None
                if cycles >= SETTLE_CYCLES and unknown_late[name] is None:
                    unknown_late[name] = (cycles, "x" if "x" in value else "z")

    failed = False
    lengths = ", ".join(f"{reset} low for {RESETS[reset][1]} {RESETS[reset][0]} cycles" for reset in releases)
    print(f"{arguments.level} {view}: {lengths}, checked from {SETTLE_CYCLES} cycles after release")
    print()
    print(f"{'output':<16} {'clock':<6} {'known from':>11}  result")
    for name, clock in controls.items():
        start = "never" if known_from[name] is None else f"{known_from[name]:+.1f}"
        if unknown_late[name] is not None:
            cycles, value = unknown_late[name]
            result = f"{value} at cycle {cycles:.1f}"
            failed = True
        else:
            result = "pass"
        print(f"{name:<16} {clock:<6} {start:>11}  {result}")

    if traffic:
        failed = check_traffic(traffic, traffic_lines, pushes, view) or failed

    # assertions of the RTL
    errors = re.findall(r"^ERROR: (\S+?):?\s*\n\s*Time: (\d+)\s+Scope: (\S+)", log, re.M)
    if errors or "ERROR" in log:
        print()
        if errors:
            where, stamp, scope = errors[0]
            print(f"assertions: {log.count('ERROR')} failed, the first in {scope} ({Path(where).name}) "
                  f"at cycle {(int(stamp) / 1000 - release_ns) / PERIODS_NS['clk']:.1f}")
        else:
            print(f"assertions: {log.count('ERROR')} failed, see {work / 'simulate.log'}")
        failed = True
    print()
    print(f"simulation {elapsed:.1f} s")
    print(f"four state: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
