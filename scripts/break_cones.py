# ==============================================================================
# break_cones.py : netlist copy with two registers' D inputs swapped
# ==============================================================================

import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()


def d_net(register):
    match = re.search(re.escape(register) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"break_cones: register {register} not found in {source}")
    pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(1)))
    return match, pins["D"].strip()


first_match, first_net = d_net(first)
second_match, second_net = d_net(second)
for match, old, new in sorted([(first_match, first_net, second_net), (second_match, second_net, first_net)],
                              key=lambda entry: -entry[0].start()):
    block = match.group(0).replace(f".D({old})", f".D({new})", 1)
    text = text[:match.start()] + block + text[match.end():]

open(target, "w").write(text)
print(f"break_cones: D of {first} and {second} swapped ({first_net}, {second_net})")
