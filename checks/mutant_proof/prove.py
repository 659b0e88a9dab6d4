#!/usr/bin/env python3
"""Prove a mutant of an RTL module equal to the original at every output.

Exit 0: proved for all time. Exit 1: refuted, with a counterexample trace
in which an output differs. Exit 2: anything else (a failed step, no
verdict, a time-out, a lemma that fails with no output seen to differ).
"""

import argparse
import os
import pathlib
import re
import runpy
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
REPOSITORY = HERE.parent.parent

ENGINES = {"pdr": "abc pdr", "induction": "smtbmc yices"}

JOB = """\
[options]
mode {mode}
{depth}timeout {timeout}

[engines]
{engine}

[script]
read_rtlil miter.il
{extra}prep -top {top}

[files]
miter.il
"""


def run_logged(command, log, timeout, env=None, cwd=None):
    with open(log, "w", encoding="utf-8") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  env=env, cwd=cwd, timeout=timeout, check=False).returncode
        except subprocess.TimeoutExpired:
            return None


def give_up(message, log=None):
    print(f"ERROR: {message}")
    if log is not None and log.exists():
        print("".join(log.read_text(encoding="utf-8", errors="replace").splitlines(True)[-15:]), end="")
    sys.exit(2)


def run_job(work, name, job, timeout):
    """Run one prover job in work/name and return its verdict, exit and log text."""
    (work / f"{name}.sby").write_text(job, encoding="utf-8")
    log = work / f"{name}.out"
    # The prover takes the paths under [files] from its working folder.
    status = run_logged(["sby", "-f", "-j", "1", "-d", name, f"{name}.sby"],
                        log, timeout + 60, cwd=work)
    if status is None:
        give_up(f"the prover did not finish within {timeout + 60} s", log)
    text = log.read_text(encoding="utf-8", errors="replace")
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    for line in text.splitlines():
        if "summary:" in line and "Elapsed clock time" in line:
            print(f"{name}: {line.split('summary: ', 1)[1]}")
    return (done.group(1) if done else "none"), status, text


def failed_checks(text):
    """Names and summary lines of the failed assertions in a prover log."""
    failures = []
    for line in text.splitlines():
        found = re.search(r"summary:\s+(failed assertion \S+?\.(\w+) at .*)", line)
        if found:
            failures.append((found.group(2), found.group(1)))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("edit", help="mutation, a Python file with MODULE, FIND and REPLACE")
    parser.add_argument("work", help="folder for the mutant, the miter and the prover's run")
    parser.add_argument("--wrapper", required=True,
                        help="miter of the original and the mutant, named after its module")
    parser.add_argument("--start", choices=("shared", "independent"), default="shared",
                        help="whether both copies power up in the same arbitrary state")
    parser.add_argument("--engine", choices=sorted(ENGINES), default="pdr",
                        help="property directed reachability, or k-induction over the lemmas")
    parser.add_argument("--depth", type=int, default=2, help="k of the induction")
    parser.add_argument("--search-depth", type=int, default=20,
                        help="cycles searched for a differing output after a lemma fails")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each prover job")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = REPOSITORY / "rtl"
    wrapper = pathlib.Path(args.wrapper).resolve()
    top = wrapper.stem
    if not wrapper.exists():
        give_up(f"the miter {wrapper} does not exist")

    # mutant
    module = runpy.run_path(args.edit).get("MODULE")
    if not module:
        give_up(f"{args.edit} names no MODULE")
    mutant = work / f"{module}_mutant.sv"
    status = subprocess.run([sys.executable, str(HERE / "mutate.py"), args.edit,
                             str(rtl / f"{module}.sv"), str(mutant),
                             "--module", f"{module}_mutant"], check=False).returncode
    if status != 0:
        give_up(f"the mutation {args.edit} could not be applied")

    # miter
    miter_log = work / "miter.log"
    miter = work / "miter.il"
    miter.unlink(missing_ok=True)
    env = dict(os.environ,
               MITER_RTL=str(rtl), MITER_MODULE=module, MITER_MUTANT=str(mutant),
               MITER_WRAPPER=str(wrapper), MITER_TOP=top,
               MITER_OUTPUT=str(miter), MITER_START=args.start)
    status = run_logged(["yosys", "-q", "-l", str(miter_log), "-y", str(HERE / "build_miter.py")],
                        work / "miter.out", 300, env)
    if status != 0 or not miter.exists():
        give_up(f"building the miter failed (exit {status})", work / "miter.out")
    for line in (work / "miter.out").read_text(encoding="utf-8").splitlines():
        if line.startswith(("register bits:", "start:")):
            print(line)

    # proof
    edit_name = pathlib.Path(args.edit).name
    depth = f"depth {args.depth}\n" if args.engine == "induction" else ""
    verdict, status, text = run_job(
        work, "proof", JOB.format(mode="prove", depth=depth, timeout=args.timeout,
                                  engine=ENGINES[args.engine], extra="", top=top),
        args.timeout)

    if args.engine == "pdr":
        proved = "engine_0 (abc pdr) returned PASS" in text and "Property proved." in text
    else:
        proved = "returned pass for basecase" in text and "returned pass for induction" in text \
            and "successful proof by k-induction." in text
    if verdict == "PASS" and status == 0 and proved:
        print(f"PROVED: {edit_name}, every output check of {wrapper.name} holds in every cycle")
        sys.exit(0)

    # A failed check of the proof comes with a trace from the reset, except
    # where the induction step fails, which ends UNKNOWN.
    failures = failed_checks(text)
    trace = work / "proof" / "engine_0" / "trace.vcd"
    if verdict not in ("FAIL", "UNKNOWN") or (verdict == "FAIL" and not trace.exists()):
        give_up(f"no verdict from the prover (status {verdict}, exit {status})", work / "proof.out")

    outputs = [line for check, line in failures if not check.startswith("lemma_")]
    if verdict == "FAIL" and outputs:
        print(f"REFUTED: {edit_name}")
        for line in outputs:
            print(f"  {line}")
        print(f"  counterexample: {trace}")
        sys.exit(1)

    # search
    # A failed lemma shows registers that part, not yet an output that does,
    # and a failed induction step shows nothing. The outputs alone are then
    # searched from the reset for a difference.
    for _, line in failures:
        print(f"proof: {line} ({'from the reset' if verdict == 'FAIL' else 'in the induction step'})")
    verdict, status, text = run_job(
        work, "search", JOB.format(mode="bmc", depth=f"depth {args.search_depth}\n",
                                   timeout=args.timeout, engine=ENGINES["induction"],
                                   extra="chformal -remove c:lemma_*\nselect -assert-none c:lemma_*\n",
                                   top=top),
        args.timeout)
    failures = failed_checks(text)
    trace = work / "search" / "engine_0" / "trace.vcd"
    if verdict == "FAIL" and failures and trace.exists() \
            and not any(check.startswith("lemma_") for check, _ in failures):
        print(f"REFUTED: {edit_name}")
        for _, line in failures:
            print(f"  {line}")
        print(f"  counterexample: {trace}")
        sys.exit(1)
    if verdict == "PASS" and status == 0:
        give_up(f"not proved, and no output differs within {args.search_depth} cycles of the reset")
    give_up(f"no verdict from the search (status {verdict}, exit {status})", work / "search.out")


if __name__ == "__main__":
    main()
