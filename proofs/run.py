import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import tomllib

# a bounded search finds a difference quickly; only the reachability engine can prove that none exists
SEARCH = "read_aiger {aig}; fold; strash; print_stats; bmc3 -F {depth} -T {limit}; write_cex -n {cex}"
PROOF = "read_aiger {aig}; fold; strash; print_stats; pdr -T {limit}; write_cex -n {cex}"
SEARCH_DEPTH = 40
SEARCH_SECONDS = 60

DIFFERENCE = re.compile(r"Output 0 of miter \S+ was asserted in frame (\d+)")
INVARIANT = re.compile(r"Verification of invariant with \d+ clauses was successful")


def run(command, log, limit, environment=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, env=environment)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def read(log):
    with open(log) as handle:
        return handle.read()


def prove(case, table, cases, out, limit):
    folder = os.path.abspath(os.path.join(out, case["name"]))
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))

    started = time.monotonic()
    environment = dict(os.environ)
    environment.update({
        "PROOF_ROOT": os.getcwd(),
        "PROOF_DIR": folder,
        "PROOF_CASES": os.path.abspath(cases),
        "PROOF_CASE": case["name"],
    })
    builder = table.get("script", "proofs/miter.py")
    failure = table.get("failure", "an output differs")
    status = run(["yosys", "-q", "-l", f"{folder}/yosys.log", "-y", builder],
                 f"{folder}/yosys.out", limit, environment)

    def remaining():
        return limit - (time.monotonic() - started)

    verdict, detail, engine = "undecided", "", ""
    if status != 0 or not os.path.exists(f"{folder}/miter.aig"):
        detail = "no model, see yosys.log"
    elif remaining() < SEARCH_SECONDS + 10:
        detail = "no time left after the model"
    else:
        aig = f"{folder}/miter.aig"
        script = SEARCH.format(aig=aig, depth=SEARCH_DEPTH, limit=SEARCH_SECONDS, cex=f"{folder}/search.cex")
        status = run(["yosys-abc", "-c", script], f"{folder}/search.log", SEARCH_SECONDS + 10)
        found = DIFFERENCE.search(read(f"{folder}/search.log")) if status is not None else None
        if found:
            verdict, detail, engine = "fails", f"{failure} in cycle {found.group(1)}", "bmc3"
        elif remaining() < 10:
            detail = "no time left for the proof"
        else:
            script = PROOF.format(aig=aig, limit=int(remaining()) - 5, cex=f"{folder}/proof.cex")
            status = run(["yosys-abc", "-c", script], f"{folder}/proof.log", remaining())
            text = read(f"{folder}/proof.log") if status is not None else ""
            found = DIFFERENCE.search(text)
            engine = "pdr"
            if status is None:
                detail = f"time-out after {limit} s"
            elif found and "Property proved." not in text:
                verdict, detail = "fails", f"{failure} in cycle {found.group(1)}"
            elif "Property proved." in text and INVARIANT.search(text) and not found:
                verdict = "proved"
    seconds = time.monotonic() - started

    good = verdict == case["expect"]
    outcome = verdict + (f" ({detail})" if detail else "") + (f" by {engine}" if engine else "")
    line = f"{'PASS' if good else 'FAIL'} {case['name']}: {outcome}, expected {case['expect']}, {seconds:.0f} s"
    with open(f"{folder}/verdict.txt", "w") as handle:
        handle.write(f"{line}\n{case['mutant']}\n")
    return good, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--case", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=1)
    options = parser.parse_args()

    with open(options.cases, "rb") as handle:
        table = tomllib.load(handle)
    cases = [case for case in table["case"] if not options.case or case["name"] in options.case]
    missing = set(options.case) - {case["name"] for case in cases}
    if not cases or missing:
        print(f"no case {' '.join(sorted(missing))} in {options.cases}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda case: prove(case, table, options.cases, options.out, options.timeout), cases))
    for good, line in results:
        print(line)
    passed = sum(good for good, line in results)
    print(f"{options.cases}: {passed} of {len(results)} cases as expected")
    return 0 if passed == len(results) else 1


sys.exit(main())
