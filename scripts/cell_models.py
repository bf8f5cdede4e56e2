#!/usr/bin/env python3
# The kit ships simulation models for RVT only. The flavors share their logic, so each
# run-time copy renames the modules and leaves out the primitives, which the RVT files define.
import argparse
import pathlib
import re
import sys

FLAVORS = {"L": "LVT", "SL": "SLVT"}

parser = argparse.ArgumentParser()
parser.add_argument("model_dir", type=pathlib.Path)
parser.add_argument("out_dir", type=pathlib.Path)
args = parser.parse_args()

sources = sorted(args.model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [args.model_dir / "empty.v"]
missing = [str(path) for path in sources if not path.is_file()]
if len(sources) < 6 or missing:
    sys.exit(f"cell models missing in {args.model_dir}: {missing or 'no RVT files'}")

args.out_dir.mkdir(parents=True, exist_ok=True)
primitive = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.S | re.M)
for suffix, flavor in FLAVORS.items():
    text = []
    for path in sources:
        body = primitive.sub("", path.read_text())
        text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", body))
    target = args.out_dir / f"asap7_cells_{flavor}.v"
    target.write_text("\n".join(text))
    print(f"{target}: {len(re.findall(r'^module ', target.read_text(), re.M))} cells")
