"""Write the changed nets of a metal-only late change into its sign-off configuration.

The ECO's edit stage lists the nets whose pins change, and their count bounds nets_rerouted.
Those whose wiring on M1 differs from the base's (new via landings on the cells' M1 pins, or
landings gone with a cut tie) stand under the frozen check's exceptions, since M1 is held for
every other net. The lines between the configuration's two markers are generated.
"""
import argparse
import re
import sys

END = "# End of the changed nets\n"

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--changed", required=True, help="changed_nets.txt of the edit stage")
parser.add_argument("--base", required=True, help="routed DEF of the base")
parser.add_argument("--layout", required=True, help="routed DEF of the ECO")
parser.add_argument("--config", required=True, help="signoff/tseq_top_eco2.toml or _eco3.toml")
parser.add_argument("--target", default="eco2-frozen-list", help="the make target named in the configuration's marker")
parser.add_argument("--frozen-report", help="report.json of a frozen check run on this list, whose unmatched names are left out")
args = parser.parse_args()
BEGIN = f"# Changed nets, written by make {args.target} from the edit's list\n"


def m1_items(path):
    """Each net's wiring items that start on M1 (segments and via landings), by net name."""
    text = open(path).read()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    items = {}
    for entry in re.finditer(r"^\s*- (\S+) (.*?);\n", body, re.M | re.S):
        paths = re.split(r"(?:\+ ROUTED|\bNEW) ", entry.group(2))[1:]
        items[entry.group(1)] = sorted(" ".join(path.split()) for path in paths if path.startswith("M1 "))
    return items


changed = open(args.changed).read().split()
if not changed:
    sys.exit("eco2_frozen: the edit changed no net")
base, layout = m1_items(args.base), m1_items(args.layout)
missing = [net for net in changed if net not in layout]
if missing:
    sys.exit(f"eco2_frozen: changed nets missing from the layout: {missing}")
nets = [net for net in changed if base.get(net, []) != layout[net]]

# A net that only lost a landing with a pin that left it can still count as unchanged on M1 to
# the frozen check, which then names it as matching no change. Such names are left out, and any
# other report of the listed item stops the script.
if args.frozen_report:
    import json
    items = {item["name"]: item for item in json.load(open(args.frozen_report))["checks"]["frozen"]["items"]}
    listed = items.get("listed")
    if listed is None:
        sys.exit("eco2_frozen: the frozen report has no listed item")
    if listed["status"] != "pass":
        found = re.fullmatch(r"\d+ frozen\.except names that match no change: (.+)", listed["text"])
        if not found:
            sys.exit(f"eco2_frozen: unread listed item: {listed['text']}")
        unmatched = [name.strip() for name in found.group(1).split(",")]
        if not set(unmatched) <= set(nets):
            sys.exit(f"eco2_frozen: the report names nets outside the list: {unmatched}")
        nets = [net for net in nets if net not in unmatched]
text = open(args.config).read()
if text.count(BEGIN) != 1 or text.count(END) != 1:
    sys.exit("eco2_frozen: the configuration lacks its markers")
lines = ["except = ["] + [f'  "{net}",' for net in nets] + ["]"]
text = text[:text.index(BEGIN) + len(BEGIN)] + "\n".join(lines) + "\n" + text[text.index(END):]
text, count = re.subn(r'(figure = "nets_rerouted"\nmax = )\d+', rf"\g<1>{len(changed)}", text)
if count != 1:
    sys.exit("eco2_frozen: the configuration has no nets_rerouted goal")
open(args.config, "w").write(text)
print(f"eco2_frozen: {len(changed)} changed nets, {len(nets)} of them with new wiring on M1, written to {args.config}")
