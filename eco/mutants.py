import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

UNMUTATED = "unmutated"
FIRST_RUNS = ["test-clip", "test-reset", "reset-1", "reset-random"]


class TableError(Exception):
    pass


def read_table(path):
    records, record = [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text[:1] in ("-", "+") and text[1:2] in ("", " "):
                if record is None:
                    raise TableError(f"{path}:{number}: text before the first record")
                if text[0] == "+":
                    record["new"].append(text[2:])
                elif record["new"]:
                    raise TableError(f"{path}:{number}: original text after the replacement")
                else:
                    record["old"].append(text[2:])
                continue
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) < 3:
                raise TableError(f"{path}:{number}: a record needs a name, a file and a catcher")
            record = {"name": fields[0], "path": fields[1], "catcher": " ".join(fields[2:]), "old": [], "new": [],
                      "line": number}
            records.append(record)

    names = set()
    for record in records:
        where = f"{path}:{record['line']}"
        if record["name"] in names or record["name"] == UNMUTATED:
            raise TableError(f"{where}: the name {record['name']} is taken")
        names.add(record["name"])
        if not record["old"]:
            raise TableError(f"{where}: {record['name']} has no original text")
        # only rtl/ is copied, the rest of a work tree links to the patched tree
        parts = record["path"].split("/")
        if parts[0] != "rtl" or ".." in parts:
            raise TableError(f"{where}: {record['path']} is not a file in rtl/")
    return records


# the top bench's runs from four-state registers, as mk/verify.mk names them, and the reset runs from all ones and
# random registers
def bench_runs(tree):
    with open(os.path.join(tree, "designs", "cwd_top.json")) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    runs = {args.replace("+", "").replace("=", "-").replace(" ", "_"): (args, "x") for args in plusargs}
    runs["reset-1"] = ("+test=reset", "1")
    runs["reset-random"] = ("+test=reset", "random")
    missing = [name for name in FIRST_RUNS if name not in runs]
    if missing:
        raise TableError(f"no run {' '.join(missing)} in the patched bench")
    return runs


def run_order(runs, catcher):
    first = [catcher] if catcher in runs else []
    return list(dict.fromkeys(first + FIRST_RUNS + list(runs)))


def make_tree(tree, folder, record):
    shutil.rmtree(folder, ignore_errors=True)
    copy = os.path.join(folder, "tree")
    os.makedirs(copy)
    for entry in sorted(os.listdir(tree)):
        source = os.path.abspath(os.path.join(tree, entry))
        if entry == "rtl":
            shutil.copytree(source, os.path.join(copy, entry))
        else:
            os.symlink(source, os.path.join(copy, entry))
    if record is None:
        return copy

    target = os.path.join(copy, record["path"])
    if not os.path.isfile(target):
        raise TableError(f"{record['name']}: no file {record['path']}")
    with open(target) as handle:
        text = handle.read()
    old, new = "\n".join(record["old"]), "\n".join(record["new"])
    count = text.count(old)
    if count != 1:
        raise TableError(f"{record['name']}: the original text occurs {count} times in {record['path']}")
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    return copy


# a make started from a make recipe must not join that make's job server
def clean_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    return environment


def bench(copy, build, name, args, start, limit):
    os.makedirs(build, exist_ok=True)
    command = ["make", "--no-print-directory", "-C", copy, f"BUILD={build}", "SIM_THREADS=1", "bench-run",
               f"BENCH_RUN={name}", f"BENCH_ARGS={args}", f"BENCH_START={start}"]
    with open(os.path.join(build, f"{name}.make.log"), "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=clean_environment(),
                                   start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "hang"
    if status == 0:
        return "pass"

    # a bench that never printed its run line did not start, which is an error of the check and no catch
    log = os.path.join(build, "verify", "runs", f"{name}.log")
    started = os.path.exists(log) and re.search(r"^run \S", open(log, errors="replace").read(), re.MULTILINE)
    return "fail" if started else "no start"


def try_mutant(record, tree, out, runs, limit):
    name = record["name"] if record else UNMUTATED
    folder = os.path.abspath(os.path.join(out, name))
    started = time.monotonic()
    try:
        copy = make_tree(tree, folder, record)
    except TableError as error:
        return {"name": name, "result": "error", "detail": str(error), "seconds": 0.0}

    order = list(runs) if record is None else run_order(runs, record["catcher"])
    outcomes = {}
    for run in order:
        args, start = runs[run]
        outcome = bench(copy, os.path.join(folder, "build"), run, args, start, limit)
        outcomes[run] = outcome
        if outcome == "no start":
            detail = f"{run} did not start, see {folder}/build/{run}.make.log"
            return {"name": name, "result": "error", "detail": detail, "seconds": time.monotonic() - started}
        if record is not None and outcome in ("fail", "hang"):
            detail = run + (" (time-out)" if outcome == "hang" else "")
            return {"name": name, "result": "caught", "detail": detail, "seconds": time.monotonic() - started}

    seconds = time.monotonic() - started
    if record is None:
        failed = [run for run, outcome in outcomes.items() if outcome != "pass"]
        detail = f"{len(outcomes) - len(failed)} of {len(outcomes)} runs pass" + \
                 (f", {' '.join(failed)} fail" if failed else "")
        return {"name": name, "result": "pass" if not failed else "fail", "detail": detail, "seconds": seconds}
    return {"name": name, "result": "survives", "detail": f"{len(outcomes)} runs pass", "seconds": seconds}


# a survivor is answered when its proof case passed and every control of the proof failed as it must
def proof_answer(catcher, verdicts):
    if not catcher.startswith("proof "):
        return None
    case = catcher.split()[1]
    if not os.path.exists(verdicts):
        return f"no proof verdicts in {verdicts}"
    with open(verdicts) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    cases = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    if not any(line.startswith(f"PASS {case}: proved") for line in cases):
        return f"proof {case} did not pass"
    failed = [line.split(":")[0][5:] for line in cases if line.startswith("FAIL ")]
    if failed:
        return f"proof cases {' '.join(failed)} not as expected"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--proofs", required=True)
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    try:
        records = read_table(options.mutants)
        runs = bench_runs(options.tree)
    except (TableError, OSError, ValueError, KeyError) as error:
        print(f"eco mutants: {error}")
        return 1
    if options.only:
        records = [record for record in records if record["name"] in options.only]
    if not records:
        print(f"eco mutants: no mutant to try in {options.mutants}")
        return 1
    unknown = [record["name"] for record in records
               if record["catcher"] not in runs and not record["catcher"].startswith("proof ")]
    if unknown:
        print(f"eco mutants: no run or proof named as the catcher of {' '.join(unknown)}")
        return 1

    os.makedirs(options.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        jobs = [pool.submit(try_mutant, record, options.tree, options.out, runs, options.timeout)
                for record in [None] + records]
        results = [job.result() for job in jobs]
    reference, results = results[0], results[1:]

    for record, result in zip(records, results):
        if result["result"] == "survives":
            answer = proof_answer(record["catcher"], options.proofs)
            if answer == "":
                result["result"] = "answered"
                result["detail"] = f"{result['detail']}, answered by {record['catcher']}"
            elif answer:
                result["detail"] = f"{result['detail']}, {answer}"

    width = max(len(record["name"]) for record in records) + 2
    lines = [f"{'mutant':<{width}}{'result':<10}{'seconds':>8}  detail"]
    for result in [reference] + results:
        lines.append(f"{result['name']:<{width}}{result['result']:<10}{result['seconds']:>8.1f}  {result['detail']}")
    counts = {kind: sum(result["result"] == kind for result in results)
              for kind in ("caught", "answered", "survives", "error")}
    lines.append(f"eco mutants: {len(results)} tried, {counts['caught']} caught, {counts['answered']} answered by a "
                 f"proof, {counts['survives']} survive, {counts['error']} errors; {UNMUTATED}: {reference['detail']}")
    with open(os.path.join(options.out, "results.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    good = reference["result"] == "pass" and counts["survives"] == 0 and counts["error"] == 0
    return 0 if good else 1


sys.exit(main())
