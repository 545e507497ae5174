#!/usr/bin/env python3
# ==============================================================================
# compare_proof.py          copy compares proved equal to release 1.3's
# ==============================================================================

import argparse
import concurrent.futures
import os
import subprocess
import sys

SCRIPT = """\
read_slang -G SHIFTS={shifts} {old} {new} {proof} --top rlc_compare_proof
hierarchy -check -top rlc_compare_proof
proc
flatten
opt_clean
async2sync
"""

# One proof a match bit, since a single proof of all of them took minutes.
# The flags are proved last, with the match bits equal as proved before.
PROOF = ("sat -seq 1 -prove {old} {new} -set u_new.window u_old.window -set u_new.newest u_old.newest"
         "{extra} -timeout {timeout}\n")


def prove(args, shifts, work):
    name = f"shifts{shifts}"
    script = os.path.join(work, name + ".ys")
    log = os.path.join(work, name + ".log")
    pairs = [(f"match_old[{j}]", f"match_new[{j}]") for j in range(shifts)] + [("flags_old", "flags_new")]
    with open(script, "w") as handle:
        handle.write(SCRIPT.format(shifts=shifts, old=args.old, new=args.new, proof=args.proof))
        for old, new in pairs:
            extra = " -set match_new match_old" if old == "flags_old" else ""
            handle.write(PROOF.format(old=old, new=new, extra=extra, timeout=args.timeout))
    try:
        result = subprocess.run([args.yosys, "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=len(pairs) * args.timeout + 120)
        code = result.returncode
    except FileNotFoundError:
        return name, "cannot run", f"{args.yosys} not found"
    except subprocess.TimeoutExpired:
        return name, "undecided", "time-out"
    try:
        text = open(log).read()
    except OSError:
        return name, "cannot run", f"no log {log}"
    proved = text.count("SAT proof finished - no model found: SUCCESS!")
    refuted = text.count("SAT proof finished - model found: FAIL!")
    if code == 0 and proved == len(pairs) and refuted == 0:
        return name, "proved", f"{proved} outputs, {log}"
    if refuted:
        return name, "fails", log
    if "TIMEOUT" in text.upper():
        return name, "undecided", log
    return name, "cannot run", log


def main():
    parser = argparse.ArgumentParser(description="Prove the copy compares equal to release 1.3's")
    parser.add_argument("--old", default="tests/formal/rlc_enc_match_1_3.sv")
    parser.add_argument("--new", default="rtl/rlc_enc_match.sv")
    parser.add_argument("--proof", default="tests/formal/rlc_compare_proof.sv")
    parser.add_argument("--shifts", type=int, action="append", help="SHIFTS values (default 8, 16, 32)")
    parser.add_argument("--work", required=True, help="folder for scripts and logs")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=120, help="seconds one output's proof may take")
    parser.add_argument("--jobs", type=int, default=3, help="proofs run side by side")
    args = parser.parse_args()

    for path in (args.old, args.new, args.proof):
        if not os.path.isfile(path):
            print(f"compare_proof: cannot run: {path} not found")
            return 2
    args.old, args.new, args.proof = (os.path.abspath(path) for path in (args.old, args.new, args.proof))
    os.makedirs(args.work, exist_ok=True)

    cases = args.shifts or [8, 16, 32]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda shifts: prove(args, shifts, args.work), cases))

    for name, verdict, detail in results:
        print(f"{name:<20}{verdict:<12}{detail}")
    failed = [name for name, verdict, _ in results if verdict != "proved"]
    if failed:
        print(f"FAIL  {len(failed)} of {len(results)} proofs not proved")
        return 1
    print(f"PASS  {len(results)} of {len(results)} proofs: the copy match bits equal release 1.3's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
