# The equivalence check pairs registers by name first, and the patch's flip-flops are spares under spare names in the
# routed netlist, so a copy gets their registers' names from the patched RTL's synthesis. The map is not believed: a
# wrong one leaves the check without a proof.
# usage: name_registers.py NETLIST.v SYNTH.v REGISTERS.tsv BINDING.tsv|- OUT.v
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
