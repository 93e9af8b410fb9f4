"""Copy of a netlist with one bypass bit of one macro inverted, for make scan-capture-cases.

The bypass bit is found from the macro's read data output: the collar's test-mode mux takes
that net and the bypass, whose last gate is an XOR or XNOR. That gate becomes its complement.
Usage: scan_broken_bypass.py NETLIST OUTPUT MACRO_INSTANCE BIT
"""

import re
import sys

netlist, output, macro, bit = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(netlist).read()

# Instances as (master, name, {pin: net}), with bus pins split into bits from the MSB
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
instances = []
for found in instance_pattern.finditer(text):
    master, name, body = found.group(1), found.group(2), found.group(3)
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {}
    for pin, net in pin_pattern.findall(body.strip()):
        net = net.strip()
        if net.startswith("{"):
            nets = [part.strip() for part in net.strip("{}").split(",")]
            for index, part in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = part
        else:
            pins[pin] = net
    instances.append((master, name, pins, found.span()))

driver = {}
sinks = {}
for position, (master, name, pins, span) in enumerate(instances):
    for pin, net in pins.items():
        if pin in ("Y", "QN", "Q", "GCLK", "rd_out") or pin.startswith("rd_out["):
            driver[net] = position
        else:
            sinks.setdefault(net, []).append(position)

target = [i for i, (master, name, pins, span) in enumerate(instances) if name.replace("\\", "") == macro]
if len(target) != 1:
    sys.exit(f"no macro {macro} in {netlist}")
read_net = instances[target[0]][2].get(f"rd_out[{bit}]")
if read_net is None:
    sys.exit(f"{macro} has no rd_out[{bit}]")

# Gates up to two levels after the read data, and among their other inputs the XOR or XNOR
found = set()
level = [read_net]
for depth in range(2):
    following = []
    for net in level:
        for gate in sinks.get(net, []):
            master, name, pins, span = instances[gate]
            for pin, other in pins.items():
                if pin == "Y" or other == net or other not in driver:
                    continue
                source = instances[driver[other]]
                if re.match(r"X(N)?OR2", source[0]):
                    found.add(driver[other])
            if "Y" in pins:
                following.append(pins["Y"])
    level = following
if len(found) != 1:
    sys.exit(f"{len(found)} XOR gates next to {macro} rd_out[{bit}], expected one")

gate = found.pop()
master, name, pins, (start, end) = instances[gate]
if master.startswith("XNOR2"):
    replacement = "XOR2" + master[len("XNOR2"):]
else:
    replacement = "XNOR2" + master[len("XOR2"):]
statement = text[start:end]
text = text[:start] + statement.replace(master, replacement, 1) + text[end:]
open(output, "w").write(text)
print(f"{name}: {master} replaced by {replacement}, bypass bit {bit} of {macro}")
