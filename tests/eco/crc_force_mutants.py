#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUN_TIMEOUT_S = 900

# each ECO's runs of its new logic, as a target of tools/sim.mk and the prefix of its variables
ECO_RUNS = {
    "crc_force": ("eco-crc-sim", "ECO_SIM"),
    "crc_flood": ("flood-crc-sim", "FLOOD_SIM"),
}


def apply_edits(source, target, edits):
    shutil.copytree(source, target)
    for path, old, new in edits:
        file = target / path
        text = file.read_text()
        if text.count(old) != 1:
            return f"{path}: the text to change occurs {text.count(old)} times"
        file.write_text(text.replace(old, new))

    # the copy's design.json names its own files
    design_file = target / "design.json"
    design = json.loads(design_file.read_text())
    prefix = f"{source}/"
    design["files"] = [str(target / f.removeprefix(prefix)) for f in design["files"]]
    design["bench"]["files"] = [str(target / f.removeprefix(prefix)) for f in design["bench"]["files"]]
    design_file.write_text(json.dumps(design, indent=2))
    return None


# caught: a run failed after the bench had started; a hang counts as caught too
def run_eco(eco, source, build):
    target, prefix = ECO_RUNS[eco]
    command = ["make", "--no-print-directory", "-f", "tools/sim.mk", target,
               f"{prefix}_SRC={source}", f"{prefix}_BUILD={build}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return "caught", f"no end within {RUN_TIMEOUT_S} s"
    if result.returncode == 0:
        return "survived", ""
    first_check = ""
    started = False
    for out in sorted((build).glob("*.out")):
        lines = out.read_text().splitlines()
        if any(" ns run " in line for line in lines):
            started = True
        if not first_check:
            first_check = next((line for line in lines if " check: " in line), "")
    if not started:
        return "error", "the bench did not start; see " + str(build)
    return "caught", first_check or "a run ended without BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", choices=sorted(ECO_RUNS), default="crc_force")
    parser.add_argument("--list")
    parser.add_argument("--source")
    parser.add_argument("--out")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    eco = arguments.eco
    source = pathlib.Path(arguments.source or f"build/eco/{eco}/src")
    out = pathlib.Path(arguments.out or f"build/eco/{eco}/mutants")
    mutant_list = pathlib.Path(arguments.list or f"tests/cases/{eco}_mutants.toml")
    if not (source / "design.json").is_file():
        print(f"{source}/design.json is missing: apply the patch first")
        return 1
    mutants = tomllib.loads(mutant_list.read_text())["mutant"]
    if arguments.only:
        mutants = [m for m in mutants if m["name"] in arguments.only]
    shutil.rmtree(out, ignore_errors=True)

    rows = []
    failed = 0
    verdict, note = run_eco(eco, source, out / "unchanged" / "tb")
    if verdict == "survived":
        rows.append(("unchanged", "pass", ""))
    else:
        rows.append(("unchanged", "FAIL", note))
        print(f"the {eco} runs fail on the unchanged copy")
        failed += 1

    for mutant in mutants:
        name = mutant["name"]
        target = out / name / "src"
        problem = apply_edits(source, target, mutant["edits"])
        if problem:
            rows.append((name, "error", problem))
            failed += 1
            continue
        verdict, note = run_eco(eco, target, out / name / "tb")
        if "miss" in mutant:
            if verdict == "survived":
                verdict, note = "listed miss", mutant["miss"]
            else:
                note = "listed as a miss but caught: " + note
                failed += 1
        elif verdict != "caught":
            failed += 1
        rows.append((name, verdict, note))
        print(f"{name}: {verdict}", flush=True)

    width = max(len(row[0]) for row in rows)
    table = [f"{name:<{width}}  {verdict:<11}  {note}" for name, verdict, note in rows]
    (out / "summary.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    caught = sum(1 for row in rows if row[1] == "caught")
    print(f"{caught} of {len(mutants)} mutants caught, {failed} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
