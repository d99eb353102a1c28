"""Applies the patch netlist to a copy of a routed netlist, with new cells and nets in place of spares, for the proof.

usage: patch_netlist.py ROUTED.v PATCH.v PORTS.tsv OUT.v

The patch's flip-flops keep their names from the patch netlist, and eco/name_registers.py then gives them their
registers' names from the patched RTL's synthesis, as for the routed level, so that the proof pairs registers by name.
Their clock is core_clk and their scan enable scan_en.
"""
import re
import sys

routed_path, patch_path, ports_path, out_path = sys.argv[1:]
text = open(routed_path).read()
instance_re = re.compile(r"^ (\S+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\((.*?)\)")


def instance_pins(name):
    escaped = ("\\" + name + " ") if re.search(r"[^\w]", name) else name
    for match in instance_re.finditer(text):
        if match.group(2).strip() == escaped.strip():
            return match, dict(pin_re.findall(match.group(3)))
    sys.exit(f"patch: no instance {name} in {routed_path}")


# ports
anchors = {}
for line in open(ports_path):
    if not line.strip() or line.startswith("#"):
        continue
    port, direction, database, _ = line.rstrip("\n").split("\t")
    kind, name = database.split(" ", 1)
    anchors[port] = (direction, kind, name)

nets = {}
rewired = []
for port, (direction, kind, name) in anchors.items():
    if kind == "net":
        if not re.search(r"[(,]\s*" + re.escape(name) + r"\s*\)", text):
            sys.exit(f"patch: no net {name} for {port}")
        nets[port] = name
    else:
        instance, pin = name.rsplit("/", 1)
        match, pins = instance_pins(instance)
        if pin not in pins:
            sys.exit(f"patch: {instance} has no pin {pin}")
        if direction == "input":
            nets[port] = pins[pin]
        else:
            nets[port] = "eco_" + port
            rewired.append((instance, pin, nets[port]))

# patch cells
patch = open(patch_path).read()
body = patch[patch.index(");") + 2:patch.index("endmodule")]
cells = []
new_nets = set()
for master, name, connections in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*?)\);", body, re.M | re.S):
    pins = dict(pin_re.findall(connections))
    mapped = {}
    for pin, net in pins.items():
        if net in nets:
            mapped[pin] = nets[net]
        else:
            mapped[pin] = "eco_" + net
            new_nets.add(mapped[pin])
    if master.startswith("SDFH"):
        mapped.update(CLK="core_clk", SE="scan_en", SI="1'b0")
        cell_name = name
    else:
        for pin in {"AO21": ["B"], "AO22": ["B1", "B2"]}.get(master[:4], []):
            mapped.setdefault(pin, "1'b0")
        cell_name = "eco_" + name
    cells.append(f" {master} {cell_name} (" + ",\n    ".join(f".{p}({n})" for p, n in mapped.items()) + ");\n")
if len(cells) < 10:
    sys.exit("patch: too few cells read from the patch netlist")

# rewiring of the replaced pins
for instance, pin, net in rewired:
    match, pins = instance_pins(instance)
    old = match.group(0)
    new = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", old)
    text = text.replace(old, new, 1)

declarations = "".join(f" wire {net};\n" for net in sorted(new_nets | {n for _, _, n in rewired}))
header = text.index(");\n") + 3
text = text[:header] + declarations + text[header:]
end = text.rindex("endmodule")
text = text[:end] + "".join(cells) + text[end:]
open(out_path, "w").write(text)
print(f"patched netlist: {len(cells)} cells added, {len(rewired)} pins rewired, {out_path}")
