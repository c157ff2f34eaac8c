#!/usr/bin/env python3
# ==============================================================================
# check_cones.py : next-state cones of final and synthesis netlists
# ==============================================================================

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SKIP_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg"}
STATE_CELL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
SCAN_PINS = {"SE", "SI"}


def fail(message):
    print(f"check-cones: FAIL, {message}")
    sys.exit(1)


# Instances of one flat netlist
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text.split(";")
    cells = {}
    for statement in body:
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] == "assign":
            fail(f"{path}: assign statements are not followed ('{statement[:80]}')")
        if words[0] in SKIP_WORDS or words[0].startswith("`") or words[0] == ")":
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: cannot parse the statement '{statement[:80]}'")
        cell_type, name, pin_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pin_text):
            pins[pin] = net.strip()
        if not pins and pin_text.strip():
            fail(f"{path}: cannot read the pins of instance {name}")
        cells[name] = (cell_type, pins)
    if not cells:
        fail(f"{path}: no instance found")
    return cells


def drivers(cells):
    driver = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    return driver


def family(cell_type):
    return re.sub(r"(x\d+f?|xp\d+)$", "", cell_type.split("_")[0])


# A net as the state element, port or cell output that drives it, past buffers
def source(cells, driver, net):
    while net in driver:
        name, pin = driver[net]
        cell_type, pins = cells[name]
        if BUFFER_CELL.match(cell_type):
            net = pins["A"]
            continue
        return f"{name}/{pin}"
    return f"net:{net}"


def cone(cells, driver, net):
    seen = {}
    stack = [net]
    while stack:
        current = stack.pop()
        if current not in driver:
            continue
        name = driver[current][0]
        if name in seen:
            continue
        cell_type, pins = cells[name]
        if STATE_CELL.match(cell_type):
            continue
        if not BUFFER_CELL.match(cell_type):
            seen[name] = {pin: source(cells, driver, value)
                          for pin, value in pins.items() if pin not in OUTPUT_PINS}
        stack.extend(value for pin, value in pins.items() if pin not in OUTPUT_PINS)
    return seen


def compare(register, synth, final):
    synth_cells, synth_driver = synth
    final_cells, final_driver = final
    for cells, label in ((synth_cells, "synthesis"), (final_cells, "final")):
        if register not in cells:
            fail(f"register {register} is not in the {label} netlist")
        if "D" not in cells[register][1]:
            fail(f"register {register} has no D pin in the {label} netlist")

    synth_d = synth_cells[register][1]["D"]
    final_d = final_cells[register][1]["D"]
    if source(synth_cells, synth_driver, synth_d) != source(final_cells, final_driver, final_d):
        return [f"D of {register} comes from another source"]

    synth_cone = cone(synth_cells, synth_driver, synth_d)
    final_cone = cone(final_cells, final_driver, final_d)
    if not synth_cone:
        fail(f"register {register} has an empty next-state cone")

    errors = []
    for name in sorted(set(synth_cone) | set(final_cone)):
        if name not in final_cone:
            errors.append(f"{name} is missing from the final cone")
        elif name not in synth_cone:
            errors.append(f"{name} ({final_cells[name][0]}) is new in the final cone")
        elif family(synth_cells[name][0]) != family(final_cells[name][0]):
            errors.append(f"{name} is {synth_cells[name][0]} after synthesis and {final_cells[name][0]} in the final netlist")
        else:
            synth_inputs = {pin: value for pin, value in synth_cone[name].items() if pin not in SCAN_PINS}
            final_inputs = {pin: value for pin, value in final_cone[name].items() if pin not in SCAN_PINS}
            if synth_inputs != final_inputs:
                errors.append(f"{name} has other inputs: {synth_inputs} after synthesis, {final_inputs} final")
    print(f"check-cones: {register}: {len(synth_cone)} logic cells after synthesis, "
          f"{len(final_cone)} in the final netlist, {len(errors)} differences")
    return errors


def main():
    if len(sys.argv) < 4:
        fail("usage: check_cones.py SYNTH.v FINAL.v REGISTER...")
    synth_cells = read_netlist(sys.argv[1])
    final_cells = read_netlist(sys.argv[2])
    synth = (synth_cells, drivers(synth_cells))
    final = (final_cells, drivers(final_cells))

    errors = []
    for register in sys.argv[3:]:
        errors.extend(compare(register, synth, final))
    for error in errors[:20]:
        print(f"  {error}")
    if errors:
        fail(f"{len(errors)} differences in the next-state cones")
    print("check-cones: PASS")


if __name__ == "__main__":
    main()
