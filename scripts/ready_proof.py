#!/usr/bin/env python3
# ==============================================================================
# ready_proof.py            encoder proved equal to release 1.4's
# ==============================================================================

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

# The module has the registers of release 1.4 under the same names, so
# every output and register input is proved equal for every input and
# register state, submodules flattened. The simulation assertions are
# left out, since the induction step cannot read them.
SCRIPT = """\
read_slang {files} --top {old} --top {new}
proc
chformal -remove
setattr -mod -set keep 1 {old} {new}
flatten {old} {new}
memory_map
opt_clean
equiv_make {old} {new} equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
"""

UNITS = {
    "encoder": ("rlc_enc_1_4", "rlc_enc", "tests/formal/rlc_enc_1_4.sv",
                ["rlc_enc.sv", "rlc_enc_store.sv", "rlc_enc_match.sv", "rlc_enc_packer.sv", "rlc_hash.sv"]),
}


def prove(args, unit):
    old, new, kept, sources = UNITS[unit]
    script = os.path.join(args.work, unit + ".ys")
    log = os.path.join(args.work, unit + ".log")
    files = [os.path.abspath(kept)] + [os.path.join(args.rtl, name) for name in sources]
    for path in files:
        if not os.path.isfile(path):
            return unit, "cannot run", f"{path} not found"
    with open(script, "w") as handle:
        handle.write(SCRIPT.format(files=" ".join(files), old=old, new=new))
    try:
        result = subprocess.run([args.yosys, "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=args.timeout)
    except FileNotFoundError:
        return unit, "cannot run", f"{args.yosys} not found"
    except subprocess.TimeoutExpired:
        return unit, "undecided", "time-out"
    try:
        text = open(log).read()
    except OSError:
        return unit, "cannot run", f"no log {log}"
    if result.returncode == 0 and "Equivalence successfully proven!" in text:
        cells = [line for line in text.splitlines() if "are proven and 0 are unproven" in line]
        return unit, "proved", (cells[-1].strip() if cells else "") + f", {log}"
    if "unproven $equiv cells in 'equiv_status -assert'" in text:
        return unit, "fails", log
    return unit, "cannot run", log


def broken(args, patch):
    """Applies a broken copy to a copy of the RTL; the proof of its unit must fail."""
    name = os.path.basename(patch)[:-len(".patch")]
    unit = name.split("_")[0]
    if unit not in UNITS:
        return name, "cannot run", f"no unit named by {name}"
    tree = os.path.join(args.work, name)
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(args.rtl, os.path.join(tree, "rtl"))
    with open(patch) as handle:
        applied = subprocess.run(["patch", "-p0", "-s", "-d", tree, "--no-backup-if-mismatch"], stdin=handle,
                                 capture_output=True, text=True)
    if applied.returncode != 0:
        return name, "does not apply", applied.stdout + applied.stderr
    copy = argparse.Namespace(**vars(args))
    copy.rtl = os.path.join(tree, "rtl")
    copy.work = tree
    _, verdict, detail = prove(copy, unit)
    return name, "caught" if verdict == "fails" else f"NOT caught ({verdict})", detail


def main():
    parser = argparse.ArgumentParser(description="Prove the encoder equal to release 1.4's")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to prove")
    parser.add_argument("--unit", action="append", choices=sorted(UNITS), help="units (default all)")
    parser.add_argument("--work", required=True, help="folder for scripts and logs")
    parser.add_argument("--bad", nargs="+", metavar="PATCH",
                        help="broken copies of the RTL, each of which must fail the proof of its unit")
    parser.add_argument("--jobs", type=int, default=4, help="broken copies proved side by side")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=600, help="seconds one proof may take")
    args = parser.parse_args()

    args.rtl = os.path.abspath(args.rtl)
    os.makedirs(args.work, exist_ok=True)
    if args.bad:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda patch: broken(args, patch), args.bad))
        for name, verdict, detail in results:
            print(f"{name}: {verdict}" + ("" if verdict == "caught" else f", see {detail}"))
        missed = [name for name, verdict, _ in results if verdict != "caught"]
        if missed:
            print(f"FAIL  {len(missed)} of {len(results)} broken copies not caught by the proof")
            return 1
        print(f"PASS  every one of {len(results)} broken copies fails the proof")
        return 0
    units = args.unit or sorted(UNITS)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(units)) as pool:
        results = list(pool.map(lambda unit: prove(args, unit), units))

    for name, verdict, detail in results:
        print(f"{name:<12}{verdict:<12}{detail}")
    failed = [name for name, verdict, _ in results if verdict != "proved"]
    if failed:
        print(f"FAIL  {len(failed)} of {len(results)} proofs not proved")
        return 1
    print(f"PASS  {len(results)} of {len(results)} proofs: outputs and registers equal release 1.4's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
