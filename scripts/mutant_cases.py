#!/usr/bin/env python3
# A case passes when its run fails with a testbench failure line on a copy of its release's
# RTL with the mutant's patch applied, and passes on the unpatched copy. The simulator command
# is a template with {files}, {top} and {plusargs}.
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

TREES = {
    "base": ("design.json", "."),
    "eco": ("eco/design.json", "build/eco/src"),
    "metal": ("metal/design.json", "build/metal/src"),
    "ghz": ("ghz/design.json", "build/ghz/src"),
    "lp": ("lp/design.json", "build/lp/src"),
}

MODELS = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeregfile_64x64.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]


def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected 4 tab-separated fields (case, tree, plusargs, first failure), got {len(fields)}")
            name, tree, plusargs, expected = fields
            if tree not in TREES:
                sys.exit(f"{path}:{number}: unknown tree {tree}")
            rows.append({"name": name, "tree": tree, "plusargs": plusargs, "expected": expected, "line": number})
    if not rows:
        sys.exit(f"{path}: no cases")
    return rows


def copy_tree(tree, destination, roots):
    config, root = TREES[tree]
    source = roots.get(tree, root)
    with open(config) as handle:
        design = json.load(handle)
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    files = []
    for group in (design["files"], design["bench"]["files"]):
        for path in group:
            relative = os.path.relpath(path, root)
            if relative.startswith(".."):
                sys.exit(f"{config}: {path} lies outside {root}")
            target = os.path.join(destination, relative)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(os.path.join(source, relative), target)
            files.append(os.path.abspath(target))
    rtl = files[:len(design["files"])]
    bench = files[len(design["files"]):]
    return rtl + [os.path.abspath(model) for model in MODELS] + bench, design["bench"]["top"]


def simulate(template, files, top, plusargs, folder):
    command = template.format(files=" ".join(shlex.quote(f) for f in files), top=top, plusargs=plusargs)
    log = os.path.join(folder, "run.log")
    with open(log, "w") as out:
        status = subprocess.run(command, shell=True, cwd=folder, stdout=out, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    return status, text


def judge_clean(template, out, roots, tree, plusargs):
    folder = os.path.join(out, "clean", tree + "_" + re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_"))
    files, top = copy_tree(tree, os.path.join(folder, "src"), roots)
    status, text = simulate(template, files, top, plusargs, folder)
    lines = [l for l in text.splitlines() if l.strip()]
    passed = status == 0 and lines and lines[-1].startswith("BENCH PASS") and "BENCH FAIL" not in text
    return passed, folder


def judge_case(template, out, roots, case):
    folder = os.path.join(out, case["name"])
    files, top = copy_tree(case["tree"], os.path.join(folder, "src"), roots)
    patch = os.path.abspath(os.path.join("tests/cases/mutants", case["name"] + ".patch"))
    applied = subprocess.run(["patch", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-p1",
                              "-d", os.path.join(folder, "src"), "-i", patch],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if applied.returncode != 0:
        return False, f"patch does not apply: {applied.stdout.strip().splitlines()[-1:]}"
    status, text = simulate(template, files, top, case["plusargs"], folder)
    failure = next((l for l in text.splitlines() if l.startswith("BENCH FAIL")), None)
    if failure is None:
        return False, f"no testbench failure on the mutant (status {status}, see {folder}/run.log)"
    if case["expected"] != "-" and case["expected"] not in failure:
        return False, f"fails, but not with '{case['expected']}': {failure}"
    return True, failure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/cases/mutants.tsv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--root", action="append", default=[], help="TREE=FOLDER, a copy of that release's sources")
    arguments = parser.parse_args()
    roots = dict(item.split("=", 1) for item in arguments.root)

    cases = read_table(arguments.table)
    os.makedirs(arguments.out, exist_ok=True)
    status = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        clean_runs = sorted({(c["tree"], c["plusargs"]) for c in cases})
        clean = {key: pool.submit(judge_clean, arguments.simulate, arguments.out, roots, *key) for key in clean_runs}
        results = {c["name"]: pool.submit(judge_case, arguments.simulate, arguments.out, roots, c) for c in cases}
        for key in clean_runs:
            passed, folder = clean[key].result()
            if not passed:
                print(f"clean {key[0]} '{key[1]}': the run does not pass on the unpatched RTL (see {folder}/run.log)")
                status = 1
        for case in cases:
            passed, detail = results[case["name"]].result()
            if passed:
                print(f"{case['name']} ({case['tree']}, {case['plusargs']}): caught, {detail}")
            else:
                print(f"{case['name']} ({case['tree']}, {case['plusargs']}): NOT caught, {detail}")
                status = 1
    print(f"mutant cases: {len(cases)} cases, {'all caught' if status == 0 else 'failed'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
