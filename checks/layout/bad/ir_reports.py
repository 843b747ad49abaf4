"""Sign-off reports with a missing ir check and with drops over the budget."""

import json
import sys

folder = sys.argv[1]


def report(drops):
    checks = {"placement": {"status": "pass", "items": []}}
    if drops is not None:
        checks["ir"] = {"status": "pass", "items": [
            {"name": f"drop/{rail}", "status": "pass", "text": f"{value} % (at most 5), {10 * value:.3g} mV at u_cell (1, 2)"}
            for rail, value in drops.items()]}
    return {"version": 1, "verdict": "PARTIAL", "not_run": [], "figures": {}, "checks": checks}


for name, drops in (("engine", {"VDD": 0.4, "VSS": 0.3}), ("no_ir", None), ("over", {"VDD": 1.7, "VSS": 1.0})):
    with open(f"{folder}/{name}.json", "w") as stream:
        json.dump(report(drops), stream, indent=1)
    print(f"ir_reports: wrote {folder}/{name}.json")
