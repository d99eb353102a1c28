"""Gives the patch's flip-flops in a copy of a netlist the names of their registers in the patched RTL's synthesis.

usage: name_registers.py NETLIST.v SYNTH.v REGISTERS.tsv BINDING.tsv OUT.v

The equivalence check pairs the registers of the RTL with those of the netlist by name first. In the routed netlist
of the metal-only change the four registers of the patch are spare flip-flops that keep their spare names, so without
this map the check finds no relation for them and ends without an answer. The map is not believed: a wrong one (two
registers swapped) leaves the check without a proof, which is a failure.

REGISTERS.tsv maps each flip-flop of the patch netlist to its register in the patched RTL. BINDING.tsv is the ECO
stage's report of the spare that each patch cell took (columns patch_cell and spare), or '-' where the netlist holds
the patch cells under their own names. The register's full name (with the suffix that synthesis gives a flip-flop)
is read from the patched RTL's synthesized netlist, and exactly one instance there must carry it. Only instance names
change; every connection stays as it is.
"""
import re
import sys


def read_tsv(path, key, value):
    rows = {}
    header = None
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None and key in fields:
            header = fields
            continue
        if header is None:
            rows[fields[0]] = fields[1]
        else:
            row = dict(zip(header, fields))
            rows[row[key]] = row[value]
    return rows


def instance_names(text):
    # an instance line in both writers' netlists: cell, name (escaped with a trailing space), open parenthesis
    return re.findall(r"^\s*\w+\s+(\\\S+ |[A-Za-z_]\w*)\s*\(", text, re.M)


def main():
    netlist_path, synth_path, registers_path, binding_path, out_path = sys.argv[1:]
    registers = read_tsv(registers_path, "patch_cell", "register")
    if not registers:
        sys.exit(f"name registers: no register in {registers_path}")
    binding = {cell: cell for cell in registers} if binding_path == "-" else read_tsv(binding_path, "patch_cell", "spare")

    synth_names = [name.strip().lstrip("\\") for name in instance_names(open(synth_path).read())]
    text = open(netlist_path).read()
    present = {name.strip().lstrip("\\") for name in instance_names(text)}
    for cell, register in registers.items():
        full = [name for name in synth_names if name.startswith(register + "$") or name == register]
        if len(full) != 1:
            sys.exit(f"name registers: {len(full)} instances of {register} in {synth_path}, not one")
        if full[0] in present:
            sys.exit(f"name registers: {full[0]} is already an instance of {netlist_path}")
        instance = binding.get(cell)
        if instance is None:
            sys.exit(f"name registers: {binding_path} binds no instance to {cell}")
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(instance) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + full[0] + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"name registers: {count} instances named {instance} in {netlist_path}, not one")
        print(f"{instance} -> {full[0]} ({cell})")
    open(out_path, "w").write(text)


if __name__ == "__main__":
    main()
