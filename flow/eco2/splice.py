"""Splice the routed changed nets into the edit's DEF, which keeps every other net as the base routed it."""
import argparse
import re
import sys


def net_entries(text):
    """The NETS section's entries by net name, with the section's bounds."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end + 1]
    entries = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    return start.end(), end + 1, body, entries


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--edit", required=True, help="DEF of the edit, the changed nets without wires")
parser.add_argument("--routed", required=True, help="DEF of the route stage")
parser.add_argument("--base", required=True, help="routed DEF of the base")
parser.add_argument("--changed", required=True, help="changed nets, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

changed = open(args.changed).read().split()
edit = open(args.edit).read()
routed = open(args.routed).read()
base = open(args.base).read()
begin, end, body, edit_nets = net_entries(edit)
_, _, _, routed_nets = net_entries(routed)
_, _, _, base_nets = net_entries(base)

# Outside the changed nets, the edit must be the base itself
sections = lambda text: text[:text.index("\nNETS ")] + text[text.index("\nEND NETS"):]
if sections(edit) != sections(base):
    sys.exit("splice: the edit differs from the base outside its NETS section")
kept = 0
for name, entry in edit_nets.items():
    if name in changed:
        continue
    if base_nets.get(name) != entry:
        sys.exit(f"splice: net {name} differs from the base but is not a changed net")
    kept += 1
if len(edit_nets) - len(changed) != len(base_nets) - len([n for n in changed if n in base_nets]):
    sys.exit("splice: the edit's nets are not the base's and the new ones")

for name in changed:
    if name not in routed_nets:
        sys.exit(f"splice: changed net {name} is missing from the route")
    if "+ ROUTED" not in routed_nets[name] and len(re.findall(r"\( \S+ \S+ \)", routed_nets[name])) > 1:
        sys.exit(f"splice: changed net {name} has no wire in the route")
    # Connectivity must be the edit's
    pins = lambda entry: sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]))
    if pins(routed_nets[name]) != pins(edit_nets[name]):
        sys.exit(f"splice: changed net {name} has other pins in the route")
    body = body.replace(edit_nets[name], routed_nets[name])

open(args.out, "w").write(edit[:begin] + body + edit[end:])
print(f"splice: {len(changed)} changed nets from the route, {kept} nets as the base routed them")
