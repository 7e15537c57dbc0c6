import argparse
import collections
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--break", dest="broken", action="store_true")
arguments = parser.parse_args()


# cell instances of the top cell by cell name and placement; the router's via cells are wiring, not cells
def placements(path, broken=False):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL base check, GDS: {path} has {len(tops)} top cells")
    found = collections.Counter()
    for instance in tops[0].each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if broken:
            instance.transform(db.Trans(round(0.054 / layout.dbu), 0))
            print(f"break: one {name} moved 0.054 um east in this run")
            broken = False
        found[(name, str(instance.dcplx_trans), str(instance.array) if instance.is_regular_array() else "")] += 1
    return tops[0].name, found


base_top, base = placements(arguments.base)
changed_top, changed = placements(arguments.changed, arguments.broken)
removed = base - changed
added = changed - base
print(f"base check, GDS: {sum(base.values())} cell instances in {base_top} of {arguments.base}, "
      f"{sum(changed.values())} in {changed_top} of {arguments.changed}")
print(f"base check, GDS: {sum(removed.values())} missing or moved, {sum(added.values())} new or moved")
for label, differences in (("base only", removed), ("change only", added)):
    for (name, trans, array), count in sorted(differences.items())[:10]:
        print(f"  {label}: {name} at {trans} um{' ' + array if array else ''}{f' ({count} times)' if count > 1 else ''}")
if base_top != changed_top or removed or added:
    print("FAIL base check, GDS: the top cell's cell instances differ from the base")
    sys.exit(1)
print("PASS base check, GDS: the top cell holds the same cell instances, each in the same place")
