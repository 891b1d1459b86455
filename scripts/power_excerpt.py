"""Short excerpt of a sign-off power report: its items and figures."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--title", required=True)
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)

# A power report without its power check is an error, not an empty excerpt
check = report.get("checks", {}).get("power")
if check is None:
    sys.exit(f"{args.report}: no power check")

print(f"# {args.title}")
print(f"power: {check['status']}")
for item in check["items"]:
    print(f"   {item['status']}  {item['name']}: {item['text']}")
for note in check.get("notes", []):
    print(f"   note: {note}")
figures = check["figures"]
for name, figure in figures.items():
    print(f"{name} = {figure['value']:.4f}")
standard_cells = figures["power_mw"]["value"] - figures["macro_power_mw"]["value"] - figures["pad_power_mw"]["value"]
print(f"standard-cell power (power - macro - pad) = {standard_cells:.4f} mW")
