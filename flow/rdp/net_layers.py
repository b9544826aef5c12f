import re
import sys

# layers and vias of each named net's routing in a DEF
# usage: python3 flow/rdp/net_layers.py DEF NAMES OUT
def_path, names_path, out_path = sys.argv[1:4]
wanted = {line.strip().replace("\\", "") for line in open(names_path) if line.strip()}
found = {}
net = None
inside = False
for line in open(def_path):
    if line.startswith("NETS "):
        inside = True
        continue
    if not inside:
        continue
    if line.startswith("END NETS"):
        break
    match = re.match(r"\s*- (\S+)", line)
    if match:
        net = match.group(1).replace("\\", "")
        if net in wanted:
            found.setdefault(net, set())
        continue
    if net in wanted:
        for layer in re.findall(r"\b(Metal\d|TopMetal\d)\b", line):
            found[net].add(layer)
        for via in re.findall(r"\b(Via\d|TopVia\d)\w*", line):
            found[net].add(via)

missing = sorted(wanted - set(found))
if missing:
    print("net_layers: no net " + " ".join(missing[:5]) + " in " + def_path)
    sys.exit(1)
with open(out_path, "w") as out:
    for name in sorted(found):
        out.write(name + " " + (",".join(sorted(found[name])) or "none") + "\n")
