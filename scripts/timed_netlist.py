# ==============================================================================
# timed_netlist.py : SDF delays written into the netlist as parameters
# ==============================================================================

import argparse
import itertools
import re
import sys
from collections import defaultdict

# Delays are rounded to 10 fs. Icarus keeps its future events in a list of
# time slots that every new event walks, and the 1 fs grid of the SDF makes
# that list several times longer for no gain.
TIMESCALE = "`timescale 1ps/10fs"
DIGITS = 2

# ------------------------------------------------------------------------------
# Kit cell models
# ------------------------------------------------------------------------------

PATH_PATTERN = re.compile(r"\(\s*(?:(posedge|negedge)\s+)?(\w+)\s*[=*]>\s*\(?\s*(\w+)")
CHECK_PATTERN = re.compile(r"\$(?:setuphold|setup|hold|recrem)\s*\(\s*(posedge|negedge)\s+(\w+)[^,]*,\s*(?:posedge|negedge)?\s*(\w+)")
GATE_PATTERN = re.compile(r"^\s*(and|or|nand|nor|xor|xnor|not|buf)\s*\(([^;]*)\);")
UDP_PATTERN = re.compile(r"^\s*(altos_\w+)\s*\(([^;]*)\);")
GATE_FUNCTIONS = {
    "and": all,
    "or": any,
    "nand": lambda values: not all(values),
    "nor": lambda values: not any(values),
    "xor": lambda values: sum(values) % 2 == 1,
    "xnor": lambda values: sum(values) % 2 == 0,
    "not": lambda values: not values[0],
    "buf": lambda values: values[0],
}


def strip_condition(statement):
    if statement.startswith("ifnone"):
        return statement[len("ifnone"):].strip()
    if not statement.startswith("if"):
        return statement
    depth = 0
    for index, character in enumerate(statement):
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return statement[index + 1:].strip()
    raise ValueError(f"unreadable path {statement}")


class CellModel:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        header = re.match(r"module\s+\w+\s*\(([^)]*)\)", text)
        self.ports = header.group(1).replace(" ", "").split(",") if header else []
        self.inputs = []
        for line in text.splitlines():
            declaration = re.match(r"\s*input\s+([^;]*);", line)
            if declaration:
                self.inputs += declaration.group(1).replace(" ", "").split(",")
        self.gates = []
        self.udps = []
        for line in text.split("// Timing")[0].splitlines():
            gate = GATE_PATTERN.match(line)
            udp = UDP_PATTERN.match(line)
            if gate:
                self.gates.append((gate.group(1), [term.strip() for term in gate.group(2).split(",")]))
            elif udp:
                self.udps.append((udp.group(1), [term.strip() for term in udp.group(2).split(",")]))
        self.paths = {}
        self.checks = {}
        specify = text[text.index("specify") + len("specify"):text.index("endspecify")] if "endspecify" in text else ""

        # The conditional paths of one pin pair become one plain path, which
        # takes the merged SDF arcs.
        for statement in specify.split(";"):
            statement = statement.strip()
            if statement.startswith("$"):
                check = CHECK_PATTERN.match(statement)
                if check:
                    self.checks[check.group(3)] = (check.group(2), check.group(1))
                continue
            if not statement:
                continue
            body = strip_condition(statement)
            edge, source, sink = PATH_PATTERN.match(body).groups()
            key = (source, sink)
            if key not in self.paths or (edge is None and self.paths[key][0] is not None):
                self.paths[key] = (edge, body[:body.rindex("=")].strip())
        self.sequential = bool(self.udps)
        self.senses = {}

    # Pins sampled by a clock edge, without the scan pins, which the
    # functional benches hold still.
    def sampled(self):
        return {pin: check for pin, check in self.checks.items() if pin not in ("SE", "SI")}

    # Unateness of each path found by evaluating the gate network, with the
    # flop and latch outputs taken as free inputs.
    def sense(self, source, sink):
        if (source, sink) in self.senses:
            return self.senses[(source, sink)]
        free = list(self.inputs) + [terms[0] for _, terms in self.udps]
        others = [name for name in free if name != source]
        rising = falling = False
        for values in itertools.product([False, True], repeat=len(others)):
            levels = []
            for level in (False, True):
                nets = dict(zip(others, values))
                nets[source] = level
                nets.update({f"delayed_{pin}": nets[pin] for pin in self.inputs})
                nets["1'b1"] = True
                nets["1'b0"] = False
                for _ in range(len(self.gates)):
                    for gate, terms in self.gates:
                        if all(term in nets for term in terms[1:]):
                            nets[terms[0]] = GATE_FUNCTIONS[gate]([nets[term] for term in terms[1:]])
                levels.append(nets.get(sink))
            if levels[0] is None or levels[0] == levels[1]:
                continue
            if levels[1]:
                rising = True
            else:
                falling = True
        if rising and falling:
            sense = "both"
        elif falling:
            sense = "negative"
        elif rising or self.sequential:
            sense = "positive"
        else:
            raise ValueError(f"{self.name}: {sink} does not depend on {source}")
        self.senses[(source, sink)] = sense
        return sense

    # Timing checks and their condition gates are dropped, because Icarus
    # does not run them, and each gate would cost an event per input change.
    def text_for(self, name):
        lines = []
        for line in self.text.splitlines():
            stripped = line.strip()
            if stripped.startswith("module "):
                line = line.replace(self.name, name, 1)
            if stripped == "// Timing":
                break
            lines.append(line)
        sampled = self.sampled()
        clocks = sorted({clock for clock, _ in sampled.values()})
        lagged = [f"{pin}_lagged" for pin in sorted(sampled)] + [f"{clock}_lagged" for clock in clocks]
        if lagged:
            lines.insert(lines.index("\t// Function"), f"\twire {', '.join(lagged)};\n")
        lines.append("")
        for source, sink in self.paths:
            lines.append(f"\tparameter real {source}_{sink}_RISE = 0.0;")
            lines.append(f"\tparameter real {source}_{sink}_FALL = 0.0;")
        for clock in clocks:
            lines.append(f"\tparameter real {clock}_LAG = 0.0;")
        for pin in sorted(sampled):
            lines.append(f"\tparameter real {pin}_LAG_RISE = 0.0;")
            lines.append(f"\tparameter real {pin}_LAG_FALL = 0.0;")
        lines.append("")
        # The clock lags on its sampling edge alone, so the other edge costs
        # no event, and a lag of zero is a plain connection.
        for clock in clocks:
            edges = f"{clock}_LAG, 0.0" if sampled[sorted(sampled)[0]][1] == "posedge" else f"0.0, {clock}_LAG"
            lines += [f"\tif ({clock}_LAG > 0.0) begin : {clock.lower()}_lag",
                      f"\t\tbuf #({edges}) ({clock}_lagged, {clock});",
                      "\tend else begin : {0}_direct\n\t\tassign {1}_lagged = {1};\n\tend".format(clock.lower(), clock),
                      f"\tassign delayed_{clock} = {clock}_lagged;"]
        for pin in sorted(sampled):
            lines += [f"\tif ({pin}_LAG_RISE > 0.0 || {pin}_LAG_FALL > 0.0) begin : {pin.lower()}_lag",
                      f"\t\tbuf #({pin}_LAG_RISE, {pin}_LAG_FALL) ({pin}_lagged, {pin});",
                      "\tend else begin : {0}_direct\n\t\tassign {1}_lagged = {1};\n\tend".format(pin.lower(), pin),
                      f"\tassign delayed_{pin} = {pin}_lagged;"]
        for pin in sorted(self.checks):
            if pin not in sampled:
                lines.append(f"\tassign delayed_{pin} = {pin};")
        lines.append("")
        lines.append("\tspecify")
        for (source, sink), (_, body) in self.paths.items():
            lines.append(f"\t\t{body} = ({source}_{sink}_RISE, {source}_{sink}_FALL);")
        lines.append("\tendspecify")
        lines.append("endmodule")
        text = "\n".join(lines) + "\n"
        driven = set(re.findall(r"assign (delayed_\w+)", text))
        used = {f"delayed_{pin}" for pin in self.inputs if re.search(rf"\bdelayed_{pin}\b", text)}
        if used - driven:
            raise ValueError(f"{name}: a delayed pin is left undriven")
        return text


def read_models(files):
    models = {}
    primitives = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            models[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives[match.group(1)] = match.group(0)
    return models, primitives


# The kit has RVT models only, and the LVT and SLVT cells share them.
def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)

# ------------------------------------------------------------------------------
# SDF
# ------------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(name):
    match = re.match(r"^(.*[^\\])/([^/]+)$", name)
    if not match:
        return None, unescape(name)
    return unescape(match.group(1)), match.group(2)


def pick(field, select):
    values = [float(value) for value in field.split(":") if value.strip()]
    if not values:
        return None
    return max(values) if select == "max" else min(values)


def read_sdf(path, select):
    arcs = defaultdict(dict)
    wires = {}
    celltypes = {}
    celltype = instance = None
    pattern_iopath = re.compile(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+\(([^)]*)\)\s*(?:\(([^)]*)\))?")
    pattern_wire = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([^)]*)\)\s*(?:\(([^)]*)\))?")
    # The arcs of one pin pair under different conditions are merged to their
    # maximum (SS) or minimum (FF), as static timing sees them without case
    # analysis. Icarus could select them at run time, but each condition term
    # would cost an event on every input change.
    combine = max if select == "max" else min
    with open(path) as sdf:
        for line in sdf:
            stripped = line.lstrip()
            if stripped.startswith("(CELLTYPE"):
                celltype = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                instance = unescape(stripped[len("(INSTANCE"):].strip().rstrip(")").strip())
                celltypes[instance] = celltype
            elif stripped.startswith("(INTERCONNECT"):
                match = pattern_wire.match(stripped)
                rise = pick(match.group(3), select)
                fall = pick(match.group(4), select) if match.group(4) is not None else rise
                wires[split_pin(match.group(2))] = (rise, fall)
            elif "(IOPATH" in stripped:
                match = pattern_iopath.search(stripped)
                source = re.sub(r"^\((?:posedge|negedge)\s+(\S+)\)$", r"\1", match.group(1))
                rise = pick(match.group(3), select)
                fall = pick(match.group(4), select) if match.group(4) is not None else rise
                known = arcs[instance].get((source, match.group(2)), [None, None])
                for index, value in enumerate((rise, fall)):
                    if value is not None:
                        known[index] = value if known[index] is None else combine(known[index], value)
                arcs[instance][(source, match.group(2))] = known
    return arcs, wires, celltypes

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--select", choices=["min", "max"], required=True)
    parser.add_argument("--cell-files", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-cells", required=True)
    options = parser.parse_args()

    text = open(options.netlist).read()
    instance_pattern = re.compile(r"^ (\w+) (\\\S+ |\w+) \(", re.M)
    instances = [(match.group(1), match.group(2).strip()) for match in instance_pattern.finditer(text)]
    nets = set(re.findall(r"^ (?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M))
    used = sorted({cell for cell, _ in instances if cell not in options.macros})

    kit_models, primitives = read_models(options.cell_files)
    models = {}
    for cell in used:
        if kit_name(cell) not in kit_models:
            sys.exit(f"timed_netlist: no kit model for {cell}")
        models[cell] = CellModel(kit_name(cell), kit_models[kit_name(cell)])

    arcs, wires, celltypes = read_sdf(options.sdf, options.select)
    counts = defaultdict(int)
    used_wires = set()

    # Parameters per instance
    def parameters(cell, name):
        sdf_name = name[1:] if name.startswith("\\") else name
        found = arcs.get(sdf_name, {})
        values = []
        if cell in options.macros:
            clock, data = ("rclk", "rdata_out") if "regfile" in cell else ("clk", "rd_out")
            delays = [max(v for v in pair if v is not None) for (source, sink), pair in found.items()
                      if source == clock and sink.startswith(data)]
            if not delays:
                sys.exit(f"timed_netlist: no read delay for {sdf_name}")
            wire = wires.get((sdf_name, clock), (0.0, 0.0))[0]
            used_wires.add((sdf_name, clock))
            counts["macro read delays"] += 1
            return [("READ_DELAY_PS", max(delays) + wire)]
        model = models[cell]
        for key in found:
            if key not in model.paths:
                sys.exit(f"timed_netlist: {sdf_name} ({cell}) has an arc {key[0]} to {key[1]} that its model lacks")
        for (source, sink), (edge, _) in model.paths.items():
            rise, fall = found.get((source, sink), [None, None])
            if rise is None and fall is None:
                sys.exit(f"timed_netlist: {sdf_name} ({cell}) has no SDF arc from {source} to {sink}")
            rise = fall if rise is None else rise
            fall = rise if fall is None else fall
            wire_rise, wire_fall = wires.get((sdf_name, source), (0.0, 0.0))
            used_wires.add((sdf_name, source))
            if edge == "posedge":
                rise, fall = rise + wire_rise, fall + wire_rise
            elif edge == "negedge":
                rise, fall = rise + wire_fall, fall + wire_fall
            else:
                sense = model.sense(source, sink)
                if sense == "positive":
                    rise, fall = rise + wire_rise, fall + wire_fall
                elif sense == "negative":
                    rise, fall = rise + wire_fall, fall + wire_rise
                else:
                    either = max(wire_rise, wire_fall) if options.select == "max" else min(wire_rise, wire_fall)
                    rise, fall = rise + either, fall + either
            values += [(f"{source}_{sink}_RISE", rise), (f"{source}_{sink}_FALL", fall)]

        # The model samples its data pin at the clock edge as it reaches the
        # port, so the difference of the two wire delays is applied inside.
        for pin, (clock, edge) in model.sampled().items():
            clock_rise, clock_fall = wires.get((sdf_name, clock), (0.0, 0.0))
            clock_wire = clock_rise if edge == "posedge" else clock_fall
            data_rise, data_fall = wires.get((sdf_name, pin), (0.0, 0.0))
            lag = max(0.0, clock_wire - min(data_rise, data_fall))
            values += [(f"{clock}_LAG", lag), (f"{pin}_LAG_RISE", data_rise - clock_wire + lag),
                       (f"{pin}_LAG_FALL", data_fall - clock_wire + lag)]
            used_wires.update({(sdf_name, clock), (sdf_name, pin)})
            counts["sampled pins"] += 1
        return values

    # Instance names that repeat a net name are illegal in Verilog.
    renamed = {name for _, name in instances if name in nets}
    output = open(options.out_netlist, "w")
    output.write(TIMESCALE + "\n")
    position = 0
    seen = set()
    for match in instance_pattern.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        output.write(text[position:match.start()])
        position = match.end()
        sdf_name = name[1:] if name.startswith("\\") else name
        seen.add(sdf_name)
        if cell not in options.macros and not models[cell].ports:
            end = text.index(";", position)
            position = end + 2
            counts["cells without ports left out"] += 1
            continue
        values = parameters(cell, name)
        new_name = name + "_cell" if name in renamed else name
        overrides = ", ".join(f".{key}({value:.{DIGITS}f})" for key, value in values)
        output.write(f" {cell} #({overrides}) {new_name} (" if overrides else f" {cell} {new_name} (")
    output.write(text[position:])
    output.close()

    missing = [name for name in arcs if name and name not in seen]
    if missing:
        sys.exit(f"timed_netlist: {len(missing)} SDF instances are not in the netlist, first {missing[0]}")
    counts["instances renamed off a net name"] = len(renamed)

    # Wires to output ports, macro data pins and scan pins are left out. The
    # bench samples the outputs well inside their budget, the macro models
    # are not timed on their inputs, and scan_en is held at 0.
    for key in wires:
        instance, pin = key
        if key in used_wires:
            counts["wire delays used"] += 1
        elif instance is None:
            counts["wire delays to output ports left out"] += 1
        elif celltypes.get(instance) in options.macros:
            counts["wire delays to macro inputs left out"] += 1
        elif pin in ("SE", "SI"):
            counts["wire delays to scan pins left out"] += 1
        else:
            sys.exit(f"timed_netlist: no use for the wire delay to {instance}/{pin}")

    with open(options.out_cells, "w") as cells:
        cells.write(TIMESCALE + "\n\n")
        for name in sorted({udp for model in models.values() for udp, _ in model.udps}):
            cells.write(primitives[name] + "\n\n")
        for cell in used:
            if models[cell].ports:
                cells.write(models[cell].text_for(cell) + "\n")

    for key in sorted(counts):
        print(f"timed_netlist: {counts[key]} {key}")


if __name__ == "__main__":
    main()
