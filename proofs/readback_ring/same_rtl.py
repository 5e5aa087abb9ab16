import filecmp
import json
import os
import sys

design_20, tree_21 = sys.argv[1], sys.argv[2]
CHANGED = "config_ring.sv"

with open(design_20) as handle:
    files_20 = json.load(handle)["files"]
with open(os.path.join(tree_21, "pdcch3", "design.json")) as handle:
    design = json.load(handle)
files_21 = [os.path.join(tree_21, name) for name in design["files"]]

# Files are paired by name, since the copy names them by other paths.
by_name_20 = {os.path.basename(name): name for name in files_20}
by_name_21 = {os.path.basename(name): name for name in files_21}
problems = []
with open(design_20) as handle:
    if json.load(handle)["top"] != design["top"]:
        problems.append("the top differs")
if len(by_name_20) != len(files_20) or len(by_name_21) != len(files_21):
    problems.append("a file name appears twice in a design file")
if set(by_name_20) != set(by_name_21):
    problems.append("files only in 2.0: %s, only in 2.1: %s" % (
        sorted(set(by_name_20) - set(by_name_21)), sorted(set(by_name_21) - set(by_name_20))))
if CHANGED not in by_name_20:
    problems.append("no %s in %s" % (CHANGED, design_20))
for name in sorted(set(by_name_20) & set(by_name_21)):
    if name == CHANGED:
        continue
    if not os.path.isfile(by_name_21[name]):
        problems.append("%s is missing" % by_name_21[name])
    elif not filecmp.cmp(by_name_20[name], by_name_21[name], shallow=False):
        problems.append("%s differs from %s" % (by_name_21[name], by_name_20[name]))

if problems:
    for problem in problems:
        print("FAIL rest of the RTL: %s" % problem)
    sys.exit(1)
print("PASS rest of the RTL: %d files of release 2.1 equal to 2.0's, all but %s" % (len(by_name_21) - 1, CHANGED))
