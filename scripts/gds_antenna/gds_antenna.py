#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

GATE_LIST_CAP = 20
POINT_COUNT = 3
OCCURRENCE_CAP = 50
DEVICE_LAYERS = {"diff": "diff", "tap": "tap", "poly": "poly", "licon": "licon1"}
NAMED_BLOCKS = {"VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO", "ARRAY"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


class CheckError(Exception):
    pass


def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|[;()]|[^\s;()]+', text)


def statements_until_end(tokens, position, name):
    statements = []
    current = []
    while position < len(tokens):
        token = tokens[position]
        if not current and token == "END" and position + 1 < len(tokens) and tokens[position + 1] == name:
            return statements, position + 2
        position += 1
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    raise CheckError(f"technology LEF: no END {name}")


def parse_number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"technology LEF: {where}: '{text}' is not a number") from None


def parse_ratio(words, where):
    if len(words) == 1:
        return [(0.0, parse_number(words[0], where))]
    if len(words) < 3 or words[0] != "PWL" or words[1] != "(" or words[-1] != ")":
        raise CheckError(f"technology LEF: {where}: cannot read '{' '.join(words)}'")
    inner = words[2:-1]
    points = []
    while inner:
        if len(inner) < 4 or inner[0] != "(" or inner[3] != ")":
            raise CheckError(f"technology LEF: {where}: cannot read '{' '.join(words)}'")
        points.append((parse_number(inner[1], where), parse_number(inner[2], where)))
        inner = inner[4:]
    if not points or any(later[0] < earlier[0] for earlier, later in zip(points, points[1:])):
        raise CheckError(f"technology LEF: {where}: PWL points missing or out of order")
    return points


def read_rules(path):
    try:
        tokens = lef_tokens(Path(path).read_text())
    except OSError as error:
        raise CheckError(f"technology LEF: {error}") from None
    layers = []
    position = 0
    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "END" and position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
            break
        if keyword == "LAYER":
            name = tokens[position + 1]
            statements, position = statements_until_end(tokens, position + 2, name)
            layers.append(layer_rule(name, statements))
        elif keyword in NAMED_BLOCKS:
            _, position = statements_until_end(tokens, position + 2, tokens[position + 1])
        elif keyword in KEYWORD_BLOCKS:
            _, position = statements_until_end(tokens, position + 1, keyword)
        else:
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1
    stack = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    routing = [index for index, layer in enumerate(stack) if layer["type"] == "ROUTING"]
    if not routing:
        raise CheckError(f"technology LEF {path}: no routing layers")

    # a contact cut under the first routing layer (the kit's licon) is part
    # of the device layers
    for layer in stack[:routing[0]]:
        if layer["kind"]:
            raise CheckError(f"technology LEF: rule on {layer['name']} below the first routing layer is not handled")
    return stack[routing[0]:]


def layer_rule(name, statements):
    layer = {"name": name, "type": None, "thickness": None, "kind": None, "pwl": None}
    for words in statements:
        if not words:
            continue
        keyword = words[0]
        where = f"layer {name}"
        if keyword in ("TYPE", "THICKNESS") and len(words) != 2:
            raise CheckError(f"technology LEF: {where}: cannot read '{' '.join(words)}'")
        if keyword == "TYPE":
            layer["type"] = words[1]
        elif keyword == "THICKNESS":
            layer["thickness"] = parse_number(words[1], where)
        elif keyword == "ANTENNAMODEL":
            if words[1:] != ["OXIDE1"]:
                raise CheckError(f"technology LEF: {where}: antenna model {' '.join(words[1:])} is not handled")
        elif keyword == "ANTENNADIFFSIDEAREARATIO" and layer["type"] == "ROUTING":
            layer["kind"] = "side"
            layer["pwl"] = parse_ratio(words[1:], where)
        elif keyword == "ANTENNADIFFAREARATIO" and layer["type"] == "CUT":
            layer["kind"] = "area"
            layer["pwl"] = parse_ratio(words[1:], where)
        elif keyword.startswith("ANTENNA"):
            raise CheckError(f"technology LEF: {where}: rule {keyword} is not handled")
    if layer["type"] == "ROUTING" and not layer["thickness"]:
        raise CheckError(f"technology LEF: routing layer {name} has no THICKNESS")
    return layer


def read_layer_numbers(path, names):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer properties: {error}") from None
    found = {}
    for entry in tree.iter("properties"):
        label = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        match = re.match(r"^(\S+)\.drawing\b", label)
        numbers = re.match(r"^(\d+)/(\d+)", source)
        if match and numbers:
            found.setdefault(match.group(1), (int(numbers.group(1)), int(numbers.group(2))))
    missing = [name for name in names if name not in found]
    if missing:
        raise CheckError(f"layer properties {path}: no drawing layer for {', '.join(missing)}")
    return {name: found[name] for name in names}


def pwl_limit(points, value):
    if value <= points[0][0]:
        return points[0][1]
    for (x1, r1), (x2, r2) in zip(points, points[1:]):
        if value <= x2:
            if x2 == x1:
                return r2
            return r1 + (value - x1) * (r2 - r1) / (x2 - x1)
    return points[-1][1]


def stages_of(stack):
    stages = []
    for index, layer in enumerate(stack):
        if layer["type"] != "ROUTING":
            continue
        judged = [layer] if layer["kind"] else []
        if index + 1 < len(stack) and stack[index + 1]["type"] == "CUT":
            cut = stack[index + 1]
            if cut["kind"]:
                judged.append(cut)
            conductors = stack[:index + 2]
        else:
            conductors = stack[:index + 1]
        if judged:
            stages.append({"conductors": conductors, "judged": judged})
    return stages


def macro_boxes(layout, top):
    boxes = []
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).child_cells() > 0:
            boxes.append(instance.dbbox())
    return boxes


def occurrences(circuit, top_circuit, cache):
    key = circuit.name
    if key in cache:
        return cache[key]
    if circuit.name == top_circuit.name:
        found = [db.DCplxTrans()]
    else:
        found = []
        for reference in circuit.each_ref():
            for outer in occurrences(reference.circuit(), top_circuit, cache):
                found.append(outer * reference.trans)
    cache[key] = found
    return found


def inner_point(polygon):
    box = polygon.bbox()
    if polygon.is_box():
        return box.center()
    pieces = sorted(polygon.decompose_trapezoids(), key=lambda piece: -piece.area())
    for piece in pieces:
        centre = piece.bbox().center()
        if polygon.inside(centre):
            return centre
    return polygon.each_point_hull().__next__()


def pick_points(regions, to_top, macros):
    outside = []
    inside = []
    for region in regions:
        for polygon in region.merged().each():
            point = to_top * inner_point(polygon)
            position = [round(point.x, 4), round(point.y, 4)]
            if position in outside or position in inside:
                continue
            target = inside if any(box.contains(point) for box in macros) else outside
            target.append(position)
            if len(outside) >= POINT_COUNT:
                return outside, False
    chosen = (outside + inside)[:POINT_COUNT]
    return chosen, not outside


class Extraction:
    def __init__(self, layout, top, numbers, threads):
        self.layout = layout
        self.top = top
        self.store = db.DeepShapeStore()
        self.store.threads = threads
        self.threads = threads
        self.regions = {}
        for name, (layer, datatype) in numbers.items():
            index = layout.find_layer(layer, datatype)
            if index is None:
                index = layout.layer(layer, datatype)
            self.regions[name] = db.Region(db.RecursiveShapeIterator(layout, top, index), self.store)
        self.regions["none"] = db.Region(db.RecursiveShapeIterator(layout, top, layout.layer()), self.store)
        poly = self.regions["poly"]
        diff = self.regions["diff"]
        self.regions["gate"] = poly & diff
        self.regions["sd"] = diff - poly
        if self.regions["gate"].is_empty():
            raise CheckError("no gate (poly over diffusion) anywhere under the top cell")

    def run(self, stage):
        l2n = db.LayoutToNetlist(self.store)
        l2n.threads = self.threads
        # keep cells that nothing joins (fillers, a lone unit) under the top,
        # or they become top circuits of their own without a placement
        l2n.include_floating_subcircuits = True
        region = self.regions
        for name in ["poly", "gate", "sd", "tap", "licon", "none"] + [layer["name"] for layer in stage["conductors"]]:
            l2n.register(region[name], name)
        for name in ["poly", "sd", "tap", "licon"]:
            l2n.connect(region[name])
        l2n.connect(region["gate"], region["poly"])
        l2n.connect(region["poly"], region["licon"])
        l2n.connect(region["sd"], region["licon"])
        l2n.connect(region["tap"], region["licon"])
        below = region["licon"]
        for layer in stage["conductors"]:
            above = region[layer["name"]]
            l2n.connect(above)
            l2n.connect(below, above)
            below = above
        l2n.extract_netlist()
        try:
            l2n.check_extraction_errors()
        except RuntimeError as error:
            raise CheckError(f"extraction up to {stage['conductors'][-1]['name']}: {error}") from None
        return l2n


MEASURE = ("var g = area(gate); skip; g > 0 && copy(limit=1); "
           "put('gate', g); put('diff', area(sd)); put('tap', area(tap)); "
           "put('perimeter', perimeter); put('area', area); put('cut', area(cut)); put('net', net.qname)")


# Clusters of the stage that hold gate area, one entry per net of the
# netlist, with the number of its placements in copies.
def measure(extraction, l2n, primary, cut):
    region = extraction.regions
    secondary = {"gate": region["gate"], "sd": region["sd"], "tap": region["tap"], "cut": cut}
    measured = l2n.evaluate_nets(primary, secondary, MEASURE)
    clusters = {}
    for polygon in measured.each():
        values = polygon.properties()
        entry = clusters.setdefault(values["net"], dict(values, copies=0))
        entry["copies"] += 1
    return clusters


# The routing layer of a stage is measured together with the cut above it,
# which saves a pass: the cut joins nothing but that metal, so every
# cluster with gate area and cut shapes holds the metal too.
def measure_stage(extraction, l2n, stage):
    region = extraction.regions
    top = stage["conductors"][-1]
    routing = top if top["type"] == "ROUTING" else stage["conductors"][-2]
    cut = top if top["type"] == "CUT" else None
    clusters = measure(extraction, l2n, region[routing["name"]], region[cut["name"]] if cut else region["none"])
    measured = {routing["name"]: clusters}
    if cut:
        measured[cut["name"]] = {name: entry for name, entry in clusters.items() if entry["cut"] > 0}
    return measured


def judge_layer(extraction, l2n, layer, clusters, macros, dbu):
    region = extraction.regions
    judged = 0
    supply = 0
    failing = []
    for name, entry in clusters.items():
        if entry["tap"] > 0:
            supply += entry["copies"]
            continue
        judged += entry["copies"]
        charge = entry["perimeter"] * layer["thickness"] if layer["kind"] == "side" else entry["cut"]
        ratio = charge / entry["gate"]
        limit = pwl_limit(layer["pwl"], entry["diff"])
        if ratio > limit:
            failing.append((name, entry, charge, ratio, limit))

    netlist = l2n.netlist()
    top_circuit = netlist.circuit_by_name(extraction.top.name)
    if failing and top_circuit is None:
        raise CheckError(f"{layer['name']}: the netlist has no circuit for the top cell")
    cache = {}
    nets_by_circuit = {}
    violations = []
    for name, entry, charge, ratio, limit in failing:
        circuit_name, net_name = name.split(":", 1)
        circuit = netlist.circuit_by_name(circuit_name)
        if circuit is None:
            raise CheckError(f"{layer['name']}: no circuit {circuit_name} for cluster {name}")
        if circuit_name not in nets_by_circuit:
            nets_by_circuit[circuit_name] = {net.expanded_name(): net for net in circuit.each_net()}
        net = nets_by_circuit[circuit_name].get(net_name)
        if net is None:
            raise CheckError(f"{layer['name']}: cluster {name} not found in the netlist")
        gates = l2n.shapes_of_net(net, region["gate"], True).merged()
        own = l2n.shapes_of_net(net, region[layer["name"]], False)
        every = l2n.shapes_of_net(net, region[layer["name"]], True)
        placements = occurrences(circuit, top_circuit, cache)
        if not placements:
            raise CheckError(f"{layer['name']}: cluster {name} has no placement under the top cell")
        for index, placement in enumerate(placements[:OCCURRENCE_CAP]):
            to_top = placement * db.CplxTrans(dbu)
            centres = [to_top * polygon.bbox().center() for polygon in gates.each()]
            points, inside = pick_points([own, every], to_top, macros)
            violation = {
                "layer": layer["name"],
                "kind": layer["kind"],
                "ratio": round(ratio, 3),
                "limit": round(limit, 3),
                "gate_area": round(entry["gate"], 6),
                "diff_area": round(entry["diff"], 6),
                "side_area" if layer["kind"] == "side" else "cut_area": round(charge, 6),
                "cluster": name,
                "occurrence": index,
                "occurrences": len(placements),
                "gate_count": len(centres),
                "gates": [[round(point.x, 4), round(point.y, 4)] for point in centres[:GATE_LIST_CAP]],
                "points": points,
                "points_inside_macros": inside,
            }
            violations.append(violation)
    return judged, supply, sum(entry["copies"] for _, entry, _, _, _ in failing), violations


def report_line(violation):
    charge = violation.get("side_area", violation.get("cut_area"))
    label = "side" if violation["kind"] == "side" else "cut"
    point = violation["points"][0] if violation["points"] else ["?", "?"]
    return (f"{violation['layer']:<6} ratio {violation['ratio']:10.2f} limit {violation['limit']:9.2f}"
            f"  gate {violation['gate_area']:.4f} um2  diff {violation['diff_area']:.4f} um2"
            f"  {label} {charge:.3f} um2  gates {violation['gate_count']}"
            f"  at ({point[0]}, {point[1]})  {violation['cluster']}")


def check(arguments):
    started = time.time()
    stack = read_rules(arguments.tech_lef)
    if not any(layer["kind"] for layer in stack):
        raise CheckError(f"technology LEF {arguments.tech_lef}: no antenna rule on any layer")
    names = list(DEVICE_LAYERS.values()) + [layer["name"] for layer in stack]
    numbers = read_layer_numbers(arguments.layer_properties, names)
    numbers = {key: numbers[value] for key, value in DEVICE_LAYERS.items()} | \
              {layer["name"]: numbers[layer["name"]] for layer in stack}

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise CheckError(f"cannot read {arguments.gds}: {error}") from None
    if not layout.has_cell(arguments.top):
        raise CheckError(f"{arguments.gds} has no cell {arguments.top}")
    top = layout.cell(arguments.top)
    dbu = layout.dbu
    macros = macro_boxes(layout, top)

    extraction = Extraction(layout, top, numbers, arguments.threads)
    judged = {}
    supply = {}
    stage_times = {}
    violations = []
    failing = 0
    for stage in stages_of(stack):
        stage_start = time.time()
        l2n = extraction.run(stage)
        measured = measure_stage(extraction, l2n, stage)
        for layer in stage["judged"]:
            count, skipped, over, found = judge_layer(extraction, l2n, layer, measured[layer["name"]], macros, dbu)
            judged[layer["name"]] = count
            supply[layer["name"]] = skipped
            failing += over
            violations += found
        stage_times[stage["conductors"][-1]["name"]] = round(time.time() - stage_start, 2)
        print(f"gds_antenna: up to {stage['conductors'][-1]['name']}: "
              + ", ".join(f"{layer['name']} {judged[layer['name']]} judged" for layer in stage["judged"])
              + f", {stage_times[stage['conductors'][-1]['name']]} s", flush=True)

    violations.sort(key=lambda violation: -violation["ratio"] / violation["limit"])
    result = {
        "tool": {"name": "gds_antenna.py", "klayout": db.__version__, "threads": arguments.threads},
        "inputs": {"gds": str(Path(arguments.gds).resolve()), "top": arguments.top,
                   "tech_lef": str(Path(arguments.tech_lef).resolve()),
                   "layer_properties": str(Path(arguments.layer_properties).resolve())},
        "layers": [{"name": layer["name"], "type": layer["type"], "gds": "%d/%d" % numbers[layer["name"]],
                    "thickness": layer["thickness"], "kind": layer["kind"], "pwl": layer["pwl"]}
                   for layer in stack],
        "checked_layers": [layer["name"] for layer in stack if layer["kind"]],
        "clusters_judged": judged,
        "supply_clusters_skipped": supply,
        "stage_seconds": stage_times,
        "macro_instances": len(macros),
        "run_seconds": round(time.time() - started, 2),
        "violation_count": failing,
        "placements_listed_per_cluster": OCCURRENCE_CAP,
        "violations": violations,
    }
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                                             "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    arguments = parser.parse_args()

    try:
        result = check(arguments)
    except Exception as error:
        message = str(error) if isinstance(error, CheckError) else traceback.format_exc()
        print(f"gds_antenna: error: {message}", file=sys.stderr)
        Path(arguments.json).write_text(json.dumps({"error": message}, indent=1) + "\n")
        if arguments.report:
            Path(arguments.report).write_text(f"error: {message}\n")
        return 2

    Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
    if arguments.report:
        lines = [report_line(violation) for violation in result["violations"]]
        Path(arguments.report).write_text("".join(line + "\n" for line in lines))
    print(f"gds_antenna: {result['violation_count']} violations, "
          + ", ".join(f"{name} {count}" for name, count in result["clusters_judged"].items())
          + f" clusters judged, {result['run_seconds']} s")
    return 1 if result["violation_count"] else 0


if __name__ == "__main__":
    sys.exit(main())
