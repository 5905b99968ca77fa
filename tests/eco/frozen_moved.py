import json
import sys

# The frozen comparison of a copy with one cell moved must fail on that move
# alone: one cell moved, none added, removed or resized, and the placement
# item failed on that cell.
report_file, cell = sys.argv[1:3]
report = json.load(open(report_file))
frozen = report["checks"].get("frozen")
if frozen is None:
    print(f"no frozen check in {report_file}")
    sys.exit(1)
figures = {name: figure["value"] for name, figure in frozen["figures"].items()}
failed = {item["name"]: item["text"] for item in frozen["items"] if item["status"] != "pass"}
for name, text in failed.items():
    print(f"frozen {name}: {text}")
print("frozen figures: " + ", ".join(f"{name} {value}" for name, value in sorted(figures.items())))
expected = {"cells_moved": 1, "cells_added": 0, "cells_removed": 0, "cells_resized": 0}
sys.exit(0 if frozen["status"] == "fail" and cell in failed.get("placement", "")
         and all(figures.get(name) == value for name, value in expected.items()) else 1)
