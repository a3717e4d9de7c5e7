import re
import sys

block_netlist, top_netlist, design, driver, block_spef, top_spef = sys.argv[1:7]
lines = ["line0", "line1"]
clocks = ["clk_core", "clk_tx", "clk_pt", "clk_apb"]

# BLOCK PORTS
with open(block_netlist) as stream:
    text = stream.read()
header = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^\s*(wire|endmodule)\b" % re.escape(design), text, re.S | re.M)
if not header:
    sys.exit("FAIL no module %s in %s" % (design, block_netlist))
names = [name.strip() for name in header.group(1).split(",")]
ports = {}
for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M):
    ports[name] = (direction, width.strip())
missing = [name for name in names if name not in ports]
if missing or len(names) != len(ports):
    sys.exit("FAIL %d of the %d ports of %s have no declaration: %s" % (len(missing), len(names), design, " ".join(missing[:5])))
absent = [name for name in clocks if name not in ports]
if absent:
    sys.exit("FAIL %s has no clock port %s" % (design, " ".join(absent)))

# TOP MODULE
# Every block port has a top port of its own, named after its line. Each
# clock passes one driver on its way to the instance.
top_ports = ["%s_%s" % (line, name) for line in lines for name in names]
out = ["module %s_pair (%s);" % (design, ", ".join(top_ports))]
for line in lines:
    for name in names:
        direction, width = ports[name]
        out.append("  %s %s%s_%s;" % (direction, width + " " if width else "", line, name))
for line in lines:
    out.append("")
    for name in clocks:
        out.append("  wire u_%s_%s;" % (line, name))
    for name in clocks:
        out.append("  %s u_%s_%s_driver (.A(%s_%s), .Y(u_%s_%s));" % (driver, line, name, line, name, line, name))
    connections = []
    for name in names:
        net = "u_%s_%s" % (line, name) if name in clocks else "%s_%s" % (line, name)
        connections.append("    .%s(%s)" % (name, net))
    out.append("  %s u_%s (\n%s);" % (design, line, ",\n".join(connections)))
out.append("endmodule")

with open(top_netlist, "w") as stream:
    stream.write("\n".join(out) + "\n")
print("%s_pair: %d ports, 2 instances of %s, %d clock drivers %s" % (design, len(top_ports), design, 2 * len(clocks), driver))

# BOUNDARY PARASITICS
# OpenSTA looks up a net's parasitics on the top net of a net that crosses
# the instance boundary, so the block SPEF read with -path leaves each port
# net without its wire. Each port net is written again here under its top
# net, with the instance's nodes under the instance's path.
bits = set()
for name, (direction, width) in ports.items():
    if width:
        high, low = [int(value) for value in width.strip("[]").split(":")]
        bits.update("%s[%d]" % (name, index) for index in range(min(high, low), max(high, low) + 1))
    else:
        bits.add(name)
names = {}
sections = {}
header = []
section = None
with open(block_spef) as stream:
    for text in stream:
        if section is not None:
            section.append(text)
            if text.startswith("*END"):
                section = None
            continue
        if text.startswith("*D_NET"):
            net = text.split()[1]
            if names.get(net) in bits:
                section = sections.setdefault(names[net], [net])
                section.append(text)
            continue
        if text.startswith("*") and len(text.split()) == 2 and text[1].isdigit():
            key, value = text.split()
            names[key] = value
        elif not names and not text.startswith("*NAME_MAP"):
            header.append(text)
absent = [name for name in clocks if name not in sections]
if absent:
    sys.exit("FAIL %s has no parasitics for the clock ports %s" % (block_spef, " ".join(absent)))

def node(text, line):
    base, _, pin = text.partition(":")
    name = names.get(base, base)
    if name in bits:
        top_net = "u_%s_%s" % (line, name) if name in clocks else "%s_%s" % (line, name)
        if pin:
            return "%s:%s" % (top_net, pin)
        return "u_%s_%s_driver:Y" % (line, name) if name in clocks else top_net
    return "u_%s/%s%s" % (line, name, ":" + pin if pin else "")

with open(top_spef, "w") as stream:
    for text in header:
        if text.startswith("*DESIGN "):
            text = '*DESIGN "%s_pair"\n' % design
        stream.write(text)
    for line in lines:
        for net in sorted(sections):
            key, *body = sections[net]
            top_net = "u_%s_%s" % (line, net) if net in clocks else "%s_%s" % (line, net)
            for text in body:
                fields = text.split()
                if text.startswith("*D_NET"):
                    text = "*D_NET %s %s\n" % (top_net, fields[2])
                elif text.startswith("*P "):
                    if net in clocks:
                        text = "*I u_%s_%s_driver:Y O *D %s\n" % (line, net, driver)
                    else:
                        text = "*P %s %s\n" % (top_net, " ".join(fields[2:]))
                elif text.startswith("*I "):
                    text = "*I %s %s\n" % (node(fields[1], line), " ".join(fields[2:]))
                elif fields and fields[0].isdigit():
                    nodes = [node(field, line) for field in fields[1:-1]]
                    text = "%s %s %s\n" % (fields[0], " ".join(nodes), fields[-1])
                stream.write(text)
print("%s: %d of %d port nets per instance, the others reach no pin" % (top_spef, len(sections), len(bits)))
