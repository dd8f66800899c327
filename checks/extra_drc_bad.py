# ===========================================================================
# extra_drc_bad.py : a bad copy of an extra-rules sign-off run, for the
#                    summary's failing case
# ===========================================================================
#
# Copies report.json and drc/*.lyrdb of a sign-off run folder into a new
# folder and adds one marker of a rule that no row of the table of known
# marks names (Bad.x, in the middle of the die) to the extra deck's marker
# database, with sign-off's item for it in the copied report.json.
# checks/extra_drc_summary.py must fail on the copy.

import argparse
import json
import shutil
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

RULE = "Bad.x"
BOX = (1100.0, 700.0, 1100.5, 700.5)  # um, in the top cell

parser = argparse.ArgumentParser(description="bad copy of an extra-rules sign-off run")
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
run, out = Path(args.run), Path(args.out)

extra = sorted((run / "drc").glob("extra*.lyrdb"))
if not (run / "report.json").is_file() or not extra:
    sys.exit(f"extra_drc_bad: {run} has no report.json or no extra*.lyrdb")
(out / "drc").mkdir(parents=True)
for path in (run / "drc").glob("*.lyrdb"):
    shutil.copy(path, out / "drc" / path.name)

# The marker, in the form that KLayout writes.
tree = ElementTree.parse(out / "drc" / extra[0].name)
root = tree.getroot()
category = ElementTree.SubElement(root.find("categories"), "category")
ElementTree.SubElement(category, "name").text = RULE
ElementTree.SubElement(category, "description").text = "a rule that no table row names"
item = ElementTree.SubElement(root.find("items"), "item")
ElementTree.SubElement(item, "category").text = f"'{RULE}'"
ElementTree.SubElement(item, "cell").text = root.findtext("top-cell")
values = ElementTree.SubElement(item, "values")
ElementTree.SubElement(values, "value").text = "box: ({:.3f},{:.3f};{:.3f},{:.3f})".format(*BOX)
tree.write(out / "drc" / extra[0].name, encoding="utf-8", xml_declaration=True)

# Sign-off's item for it.
report = json.loads((run / "report.json").read_text())
report["checks"]["drc"]["items"].append({
    "name": f"rule/{RULE}", "status": "fail",
    "text": f"1 of 'a rule that no table row names' at ({(BOX[0] + BOX[2]) / 2:.2f}, {(BOX[1] + BOX[3]) / 2:.2f}) in xtc"})
(out / "report.json").write_text(json.dumps(report, indent=1))
print(f"extra_drc_bad: {out} holds {run}'s markers and one {RULE} marker at {BOX}")
