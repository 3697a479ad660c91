"""Copy of a routed DEF with one spare cell moved along its row, for the base-layer XOR's fault run."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--spare", default=r"spare_\d+_inv_2_0", help="pattern of the spare cell; the first match moves")
parser.add_argument("--sites", type=int, default=10, help="sites to move it by")
args = parser.parse_args()

site_width = 460
pattern = re.compile(r"^(\s*- (%s) \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$" % args.spare)
moved = None
with open(args.source) as source, open(args.target, "w") as target:
    in_components = False
    for line in source:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        match = pattern.match(line) if in_components and moved is None else None
        if match:
            head, name, x, y, tail = match.groups()
            line = f"{head}{int(x) + args.sites * site_width} {y}{tail}\n"
            moved = (name, int(x), int(y))
        target.write(line)

if moved is None:
    raise SystemExit(f"no spare cell matches {args.spare}")
name, x, y = moved
print(f"moved {name} from ({x / 1000:.2f}, {y / 1000:.2f}) by {args.sites} sites")
