#!/usr/bin/env python3
"""Runs testbench runs at several core periods and reg_clk offsets and tabulates them."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

PHASE_LINE = re.compile(r"core_clk (\d+\.\d+) ns, reg_clk 20 ns from (\d+\.\d+) ns")
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (.+)$")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="testbench executable")
    parser.add_argument("--out", required=True, help="folder for logs and the table")
    parser.add_argument("--periods", required=True, nargs="+", type=float)
    parser.add_argument("--tests", required=True, nargs="+")
    parser.add_argument("--seeds", required=True, nargs="+", type=int)
    parser.add_argument("--pending", help="list of open items, whose periods rows excuse a miss")
    parser.add_argument("--release", action="store_true", help="every run must pass, open items or not")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0)
    return parser.parse_args()


def run_key(test, period, seed):
    return f"periods:test={test},period_ns={period:g},seed={seed}"


# seed n of count starts reg_clk (n - 1) / count of a core period late, plus a
# fixed fraction, so that no reg_clk edge falls exactly on a core edge at 10 ns
def reg_phase(period, seed, count):
    return round(((seed - 1) / count + 0.037) * period, 3)


def run_one(bench, out, test, period, seed, phase, timeout):
    log = out / f"{test}_{period:g}_{seed}.log"
    command = [bench, f"+test={test}", f"+seed={seed}", f"+reg_phase_ns={phase:.3f}", f"+period_ns={period:g}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        text += f"\nrun stopped after {timeout:.0f} s\n"
        code = None
    seconds = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + text)

    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL [")]
    figures = {}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match and match.group(1) != "cycles":
            figures[match.group(1)] = match.group(2).strip()

    problems = []
    if code is None:
        problems.append("timed out")
    elif code != 0:
        problems.append(f"exit code {code}")
    if not verdicts or verdicts[-1] != "BENCH PASS" or failures:
        problems.append(failures[0] if failures else (verdicts[-1] if verdicts else "no BENCH line"))
    match = next((PHASE_LINE.search(line) for line in lines if PHASE_LINE.search(line)), None)
    if not match:
        problems.append("no line gives the clocks")
    elif abs(float(match.group(1)) - period) > 0.0005 or abs(float(match.group(2)) - phase) > 0.0051:
        problems.append(f"clocks {match.group(1)} ns and {match.group(2)} ns, not {period:g} and {phase:.3f}")
    return {"test": test, "period": period, "seed": seed, "phase": phase, "seconds": seconds,
            "problems": problems, "figures": figures, "log": log}


def read_pending(path):
    keys = set()
    if path and pathlib.Path(path).exists():
        for line in pathlib.Path(path).read_text().splitlines():
            fields = line.split()
            if fields and fields[0].startswith("periods:"):
                keys.add(fields[0])
    return keys


def main():
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = str(pathlib.Path(args.bench).resolve())
    if not pathlib.Path(bench).is_file():
        print(f"bench periods: FAIL, no testbench at {args.bench}")
        return 1

    jobs = []
    for period in args.periods:
        for test in args.tests:
            for seed in args.seeds:
                jobs.append((test, period, seed, reg_phase(period, seed, len(args.seeds))))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, bench, out, test, period, seed, phase, args.timeout)
                   for test, period, seed, phase in jobs]
        results = [future.result() for future in futures]

    pending = read_pending(args.pending)
    names = sorted({name for result in results for name in result["figures"]})
    with open(out / "table.tsv", "w") as table:
        table.write("\t".join(["period_ns", "test", "seed", "reg_phase_ns", "verdict", "seconds"] + names + ["first problem"]) + "\n")
        for result in results:
            verdict = "pass" if not result["problems"] else "FAIL"
            row = [f"{result['period']:g}", result["test"], str(result["seed"]), f"{result['phase']:.3f}", verdict,
                   f"{result['seconds']:.1f}"] + [result["figures"].get(name, "") for name in names]
            table.write("\t".join(row + [result["problems"][0] if result["problems"] else ""]) + "\n")

    for period in args.periods:
        for test in args.tests:
            group = [result for result in results if result["period"] == period and result["test"] == test]
            passed = sum(1 for result in group if not result["problems"])
            print(f"period {period:g} ns, {test}: {passed} of {len(group)} passed, "
                  f"{max(result['seconds'] for result in group):.1f} s at most")

    misses = [result for result in results if result["problems"]]
    excused = [result for result in misses
               if run_key(result["test"], result["period"], result["seed"]) in pending and not args.release]
    for result in misses:
        state = "open" if result in excused else "FAIL"
        print(f"{state} {run_key(result['test'], result['period'], result['seed'])}: {result['problems'][0]} "
              f"({result['log']})")
    stale = [key for key in pending
             if key not in {run_key(r["test"], r["period"], r["seed"]) for r in misses}]
    for key in sorted(stale):
        print(f"FAIL {key}: listed as open, but the run passed or was not run")

    unexcused = len(misses) - len(excused) + len(stale)
    if unexcused:
        print(f"bench periods: FAIL, {unexcused} of {len(results)} runs")
        return 1
    if excused:
        print(f"bench periods: passed with {len(excused)} open of {len(results)} runs")
        return 0
    print(f"bench periods: passed, {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
