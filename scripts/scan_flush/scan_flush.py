#!/usr/bin/env python3
import argparse
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from icarus import kit_models, macro_models, run_tool  # noqa: E402
from netlist import NetlistError, cell_kind, read_netlists  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
CLOCKS = ("clk", "pclk")
SHIFT_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1}
SUPPLY_HIGH = {"VPWR", "VPB", "vccd1", "VDD"}
SUPPLY_LOW = {"VGND", "VNB", "vssd1", "VSS"}
PERIOD_NS = 40
EXTRA_BITS = 64


class ChainFault(Exception):
    pass


class Frame:
    def __init__(self, module, path="", instance=None, parent=None):
        self.module = module
        self.path = path
        self.instance = instance
        self.parent = parent

    def name(self, text):
        return f"{self.path}/{text}" if self.path else text


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = 0
        self.parity = 0
        self.end = None
        self.blocks = []
        self.fault = None
        self.result = "not run"


class Design:
    def __init__(self, modules, level):
        if level not in modules:
            raise NetlistError(f"no module {level} in the netlists")
        self.modules = modules
        self.root = modules[level]
        self.blocks = set()
        for module in modules.values():
            module.scan_out_nets = {}
            if "scan_in" in module.directions and "scan_out" in module.directions:
                module.scan_out_nets = {module.find(bit): bit for bit in module.bits("scan_out")}
                self.blocks.add(module.name)
        if level not in self.blocks:
            raise NetlistError(f"{level} has no scan_in and scan_out ports")

    def only_driver(self, frame, net):
        drivers = frame.module.drivers.get(net, [])
        if len(drivers) != 1:
            names = ", ".join(instance.name if instance else "a port" for instance, _ in drivers) or "nothing"
            raise ChainFault(f"net {frame.name(net)} is driven by {names}")

    def clock_source(self, frame, net, inverted):
        for _ in range(1000):
            drivers = frame.module.drivers.get(net, [])
            if len(drivers) != 1:
                return (f"net {frame.name(net)}", inverted)
            instance, pin = drivers[0]
            if instance is None:
                if frame.parent is None:
                    return (pin, inverted)
                net = frame.instance.pins.get(pin)
                frame = frame.parent
                if net is None:
                    return (f"open pin {frame.name(pin)}", inverted)
                continue
            kind = cell_kind(instance.type)
            if kind in ("buffer", "inverter"):
                net = instance.pins.get("A")
                inverted ^= kind == "inverter"
            elif kind == "clock_gate":
                net = instance.pins.get("CLK")
            else:
                return (f"logic {frame.name(instance.name)}", inverted)
        return (f"loop at {frame.name(net)}", inverted)

    def element_clock(self, frame, instance):
        # a latch opens while the clock of the flop before it is low
        for pin, inverted in (("CLK", 0), ("CLK_N", 1), ("GATE_N", 0), ("GATE", 1)):
            if pin in instance.pins:
                return self.clock_source(frame, instance.pins[pin], inverted) + (frame.path,)
        return ("no clock pin", 0, frame.path)

    def follow(self, frame, starts):
        found = []
        seen = set()
        queue = list(starts)
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            self.only_driver(frame, net)
            if net in frame.module.scan_out_nets:
                found.append(("port", frame.module.scan_out_nets[net], parity))
            for instance, pin in frame.module.loads.get(net, []):
                kind = cell_kind(instance.type)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = instance.pins.get("X" if kind == "buffer" else "Y")
                    if output is None:
                        raise ChainFault(f"{frame.name(instance.name)} has no output")
                    queue.append((output, parity ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", instance, parity))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", instance, parity))
                elif instance.type in self.blocks and pin.split("[")[0] == "scan_in":
                    found.append(("block", (instance, pin), parity))
        return found

    def trace(self, index, visited):
        chain = Chain(index)
        frame = Frame(self.root)
        last = port_bit(self.root, "scan_in", index)
        starts = [(self.root.find(last), 0)]
        previous_clock = None
        latch_clocks = []
        try:
            while True:
                found = self.follow(frame, starts)
                if not found:
                    raise ChainFault(f"chain breaks after {last}")
                if len(found) > 1:
                    targets = ", ".join(target_name(frame, target) for _, target, _ in found[:4])
                    raise ChainFault(f"chain forks after {last} to {targets}")
                kind, target, parity = found[0]

                # chain end, or back out of a block
                if kind == "port" and frame.parent is None:
                    chain.end = target
                    chain.parity = parity
                    if target != port_bit(self.root, "scan_out", index):
                        raise ChainFault(f"chain ends on {target}")
                    return chain
                if kind == "port":
                    net = frame.instance.pins.get(target)
                    last = f"{frame.path}.{target}"
                    frame = frame.parent
                    if net is None:
                        raise ChainFault(f"{last} is open")
                    starts = [(net, parity)]
                    continue

                # into a block
                if kind == "block":
                    instance, pin = target
                    frame = Frame(self.modules[instance.type], frame.name(instance.name), instance, frame)
                    last = f"{frame.path}.{pin}"
                    chain.blocks.append(last)
                    starts = [(frame.module.find(pin), parity)]
                    continue

                # flop or lockup latch
                name = frame.name(target.name)
                if name in visited:
                    raise ChainFault(f"{name} is reached twice")
                visited.add(name)
                clock = self.element_clock(frame, target)
                if kind == "latch":
                    chain.latches += 1
                    latch_clocks.append((name, clock))
                else:
                    if previous_clock and previous_clock != clock and not latch_clocks:
                        raise ChainFault(f"no lockup latch from {last} ({describe(previous_clock)}) to {name} ({describe(clock)})")
                    for latch, latch_clock in latch_clocks:
                        if previous_clock and latch_clock[:2] != previous_clock[:2]:
                            raise ChainFault(f"lockup latch {latch} follows {describe(latch_clock)}, the flop before it {describe(previous_clock)}")
                    chain.flops.append(name)
                    previous_clock = clock
                    latch_clocks = []
                last = name
                starts = []
                if "Q" in target.pins:
                    starts.append((target.pins["Q"], parity))
                if "Q_N" in target.pins:
                    starts.append((target.pins["Q_N"], parity ^ 1))
        except ChainFault as fault:
            chain.fault = str(fault)
            return chain

    def state(self, frame=None, found=None):
        frame = frame or Frame(self.root)
        found = [] if found is None else found
        for instance in frame.module.instances:
            if instance.type in self.modules:
                self.state(Frame(self.modules[instance.type], frame.name(instance.name), instance, frame), found)
            elif cell_kind(instance.type) in ("scan_flop", "flop", "latch"):
                found.append(frame.name(instance.name))
        return found


def target_name(frame, target):
    if isinstance(target, str):
        return frame.name(target)
    if isinstance(target, tuple):
        return f"{frame.name(target[0].name)}.{target[1]}"
    return frame.name(target.name)


def port_bit(module, port, index):
    return f"{port}[{index}]" if port in module.ranges else port


def scan_indices(module):
    msb, lsb = module.ranges.get("scan_in", (0, 0))
    return range(min(msb, lsb), max(msb, lsb) + 1)


def describe(clock):
    source, inverted, path = clock
    text = ("inverted " if inverted else "") + source
    return f"{text} in {path}" if path else text


def port_connection(module, port):
    direction = module.directions.get(port)
    if port in SUPPLY_HIGH:
        return "power"
    if port in SUPPLY_LOW:
        return "ground"
    if direction == "output" and port == "scan_out":
        return "scan_out"
    if direction != "input":
        return ""
    if port in CLOCKS:
        return "clock"
    if port == "scan_in":
        return "scan_in"
    if port in SHIFT_INPUTS:
        return f"1'b{SHIFT_INPUTS[port]}"
    return f"{len(module.bits(port))}'d0"


def write_bench(root, path, cycles, width):
    connections = ",\n".join(f"    .{port}({port_connection(root, port)})" for port in root.ports)
    path.write_text(f"""`timescale 1ns / 1ps
module scan_flush_bench;
  supply1 power;
  supply0 ground;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'d0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stream [0:{cycles - 1}];
  integer cycle;
  integer file;

  {root.name} dut (
{connections}
  );

  // scan_in changes and scan_out is sampled while the clocks are low
  initial begin
    $readmemb("stream.txt", stream);
    file = $fopen("shift.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #5 scan_in = stream[cycle];
      #10 $fdisplay(file, "%b", scan_out);
      #5 clock = 1'b1;
      #{PERIOD_NS // 2} clock = 1'b0;
    end
    $fdisplay(file, "end");
    $fclose(file);
    $finish;
  end

endmodule
""")


def simulate(design, chains, netlists, work, seed):
    width = len(design.root.bits("scan_in"))
    traced = [chain for chain in chains if chain.fault is None]
    cycles = max(len(chain.flops) for chain in traced) + EXTRA_BITS
    generator = random.Random(seed)
    streams = {chain.index: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
    bits = [int(bit.split("[")[1][:-1]) if "[" in bit else 0 for bit in design.root.bits("scan_in")]
    with open(work / "stream.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in bits) + "\n")
    write_bench(design.root, work / "bench.v", cycles, width)

    # flops get a unit clock-to-output delay so that zero-delay clock buffers cannot race the data
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
    if any("VPWR" in instance.connections for module in design.modules.values() for instance in module.instances):
        defines.append("-DUSE_POWER_PINS")
    types = {instance.type for module in design.modules.values() for instance in module.instances}
    sources = [work / "bench.v"] + [Path(path).resolve() for path in netlists]
    sources += macro_models(types - set(design.modules)) + kit_models()
    started = time.time()
    run_tool(["iverilog", "-g2012", *defines, "-s", "scan_flush_bench", "-o", "bench.vvp", *map(str, sources)], work, "compile.log")
    compiled = time.time()
    run_tool(["vvp", "-n", "bench.vvp"], work, "simulate.log")
    finished = time.time()

    shifted = (work / "shift.txt").read_text().split()
    if len(shifted) != cycles + 1 or shifted[-1] != "end":
        raise NetlistError(f"simulation stopped early, see {work / 'simulate.log'}")
    for chain in traced:
        end = design.root.bits("scan_out").index(chain.end)
        length = len(chain.flops)
        chain.result = "pass"
        for cycle in range(length, cycles):
            value = shifted[cycle][end]
            expected = str(streams[chain.index][cycle - length] ^ chain.parity)
            if value not in "01":
                chain.result = f"unknown at shift {cycle}"
                break
            if value != expected:
                chain.result = f"mismatch at shift {cycle}"
                break
    return compiled - started, finished - compiled, cycles


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift simulation of a gate netlist")
    parser.add_argument("level", help="top module, hsr_lane or manatee_hsr")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its hardened blocks")
    parser.add_argument("--work", type=Path, help="bench and logs (default build/netlist_checks/LEVEL/scan_flush)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    work = (arguments.work or ROOT / "build/netlist_checks" / arguments.level / "scan_flush").resolve()
    work.mkdir(parents=True, exist_ok=True)

    # netlists
    started = time.time()
    try:
        design = Design(read_netlists(arguments.netlists), arguments.level)
    except NetlistError as error:
        print(f"error: {error}")
        print("scan flush: FAIL")
        return 1
    read_time = time.time() - started

    # chains and the state they leave out
    visited = set()
    chains = [design.trace(index, visited) for index in scan_indices(design.root)]
    state = design.state()
    unchained = [name for name in state if name not in visited]
    failed = bool(unchained) or any(chain.fault for chain in chains)

    # shift simulation of every traced chain
    timing = None
    if any(chain.fault is None for chain in chains):
        try:
            timing = simulate(design, chains, arguments.netlists, work, arguments.seed)
        except NetlistError as error:
            print(f"error: {error}")
            failed = True
    failed = failed or any(chain.result != "pass" for chain in chains)

    # report
    print(f"{arguments.level}: {len(state)} flops and latches, {len(unchained)} on no chain")
    for name in unchained[:20]:
        print(f"  not on a chain: {name}")
    if len(unchained) > 20:
        print(f"  and {len(unchained) - 20} more")
    print()
    print(f"{'chain':<6} {'flops':>6} {'latches':>8}  {'through':<20} result")
    for chain in chains:
        through = " ".join(chain.blocks) or "-"
        print(f"{chain.index:<6} {len(chain.flops):>6} {chain.latches:>8}  {through:<20} {chain.fault or chain.result}")
    print()
    if timing:
        compile_time, run_time, cycles = timing
        print(f"read {read_time:.1f} s, compile {compile_time:.1f} s, {cycles} shifts in {run_time:.1f} s")
    print(f"scan flush: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
