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
RESETS = ("rst_n", "presetn")
SUPPLY_HIGH = {"VPWR", "VPB", "vccd1", "VDD"}
SUPPLY_LOW = {"VGND", "VNB", "vssd1", "VSS"}
RESET_START_NS = 1.0
RESET_CYCLES = 16
SETTLE_CYCLES = 16
RUN_CYCLES = 32


def module_ports(text, level):
    match = re.search(r"^\s*module\s+\\?%s\b.*?;(.*?)^\s*endmodule" % re.escape(level), text, re.S | re.M)
    if not match:
        return None
    body = re.sub(r"^\s*(function|task)\b.*?^\s*end(function|task)\b", "", match.group(1), flags=re.S | re.M)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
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


def convert_rtl(level, work):
    sources = design_sources(level)
    for path in sources:
        if not path.is_file():
            raise NetlistError(f"missing source {path}")
    models = [str(model) for model in macro_models(path.stem for path in (ROOT / "tb/models").glob("*.sv"))]
    blackbox = kit_models()[1].parent / "sky130_fd_sc_hd__blackbox.v"
    output = work / f"{level}_rtl.v"
    commands = [f"read_verilog -lib {blackbox}"]
    commands += [f"read_verilog -lib -sv {model}" for model in models]
    commands += [
        f"read_slang --top {level} --compat vcs --ignore-assertions {' '.join(map(str, sources))}",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {output}",
    ]
    run_tool(["yosys", "-q", "-p", "; ".join(commands)], work, "yosys.log")
    return [output]


def write_bench(level, ports, path, release_ns, end_ns):
    controls = CONTROLS[level]
    lines = ["`timescale 1ns / 1ps", "module four_state_bench;", "  supply1 power;", "  supply0 ground;"]
    for clock in PERIODS_NS:
        if clock in ports:
            lines.append(f"  reg {clock} = 1'b0;")
    for reset in RESETS:
        if reset in ports:
            lines.append(f"  reg {reset} = 1'b1;")
    for name in controls:
        lines.append(f"  wire {name};")
    lines += ["  integer file;", "", f"  {level} dut ("]
    connections = []
    for name, (direction, width) in ports.items():
        if name in PERIODS_NS or name in RESETS or name in controls:
            connections.append(f"    .{name}({name})")
        elif name in SUPPLY_HIGH:
            connections.append(f"    .{name}(power)")
        elif name in SUPPLY_LOW:
            connections.append(f"    .{name}(ground)")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    for clock, period in PERIODS_NS.items():
        if clock in ports:
            lines.append(f"  always #{period / 2:.4f} {clock} = ~{clock};")
    lines += [
        "",
        "  // both resets fall after time zero, so that every asynchronous reset sees an edge",
        "  initial begin",
        '    file = $fopen("samples.txt", "w");',
        f"    #{RESET_START_NS:.3f};",
    ]
    lines += [f"    {reset} = 1'b0;" for reset in RESETS if reset in ports]
    lines.append(f"    #{release_ns - RESET_START_NS:.3f};")
    lines += [f"    {reset} = 1'b1;" for reset in RESETS if reset in ports]
    lines += [
        f"    #{end_ns - release_ns:.3f};",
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
    lines += ["", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the control outputs")
    parser.add_argument("level", choices=sorted(CONTROLS))
    parser.add_argument("netlists", nargs="*", help="the level's netlist, then those of its hardened blocks")
    parser.add_argument("--rtl", action="store_true", help="check the RTL of the level instead of a netlist")
    parser.add_argument("--work", type=Path, help="bench and logs (default build/netlist_checks/LEVEL/four_state)")
    arguments = parser.parse_args()
    if bool(arguments.netlists) == arguments.rtl:
        parser.error("give either netlists or --rtl")
    view = "rtl" if arguments.rtl else "netlist"
    work = (arguments.work or ROOT / "build/netlist_checks" / arguments.level / f"four_state_{view}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    controls = CONTROLS[arguments.level]

    try:
        # sources
        if arguments.rtl:
            sources = convert_rtl(arguments.level, work)
        else:
            sources = [Path(path).resolve() for path in arguments.netlists]
            for path in sources:
                if not path.is_file():
                    raise NetlistError(f"missing netlist {path}")
        texts = [path.read_text() for path in sources]
        ports = module_ports(texts[0], arguments.level)
        if ports is None:
            raise NetlistError(f"no module {arguments.level} in {sources[0]}")
        missing = [name for name in controls if ports.get(name, ("",))[0] != "output"]
        if missing:
            raise NetlistError(f"{arguments.level} has no output {', '.join(missing)}")
        types = set()
        for text in texts:
            types.update(re.findall(r"^\s*(\w+)\s+\\?[\w.\[\]$]+\s*\(", text, re.M))
        models = macro_models(name for name in types if (ROOT / "tb/models" / f"{name}.sv").is_file())

        # bench
        period = PERIODS_NS["clk"]
        release_ns = RESET_START_NS + RESET_CYCLES * period
        slowest = max(PERIODS_NS[clock] for clock in set(controls.values()))
        end_ns = release_ns + (SETTLE_CYCLES + RUN_CYCLES) * slowest
        write_bench(arguments.level, ports, work / "bench.v", release_ns, end_ns)
        started = time.time()
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "four_state_bench", "-o", "bench.vvp"]
        if any(".VPWR(" in text for text in texts):
            command.append("-DUSE_POWER_PINS")
        command += [str(work / "bench.v"), *map(str, sources), *map(str, models), *map(str, kit_models())]
        run_tool(command, work, "compile.log")
        run_tool(["vvp", "-n", "bench.vvp"], work, "simulate.log")
        elapsed = time.time() - started
        samples = (work / "samples.txt").read_text().splitlines()
        if not samples or samples[-1] != "end":
            raise NetlistError(f"simulation stopped early, see {work / 'simulate.log'}")
    except NetlistError as error:
        print(f"error: {error}")
        print("four state: FAIL")
        return 1

    # first sample after which each output stays known
    known_from = {name: None for name in controls}
    unknown_late = {name: None for name in controls}
    for line in samples[:-1]:
        clock, stamp, *values = line.split()
        stamp = float(stamp)
        names = [name for name, source in controls.items() if source == clock]
        for name, value in zip(names, values):
            cycles = (stamp - release_ns) / PERIODS_NS[clock]
            if value in "01":
                if known_from[name] is None:
                    known_from[name] = cycles
            else:
                known_from[name] = None
                if cycles >= SETTLE_CYCLES and unknown_late[name] is None:
                    unknown_late[name] = (cycles, value)

    failed = False
    print(f"{arguments.level} {view}: resets low for {RESET_CYCLES} clk cycles, checked from {SETTLE_CYCLES} cycles after release")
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
    print()
    print(f"simulation {elapsed:.1f} s")
    print(f"four state: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
