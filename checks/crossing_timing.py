#!/usr/bin/env python3
"""Holds the crossing's measured transfers to the table of the interface specification."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

# rows of the table, by the start of their first cell
ROWS = {
    "round trip, no command": "round none",
    "round trip, with a command": "round command",
    "snapshot interval, no command": "interval none",
    "snapshot interval, with a command": "interval command",
    "COEF_BUSY": "busy",
    "SYNC_PENDING after a CTRL write, no command": "pending plain",
    "SYNC_PENDING after a CTRL write, a command": "pending command",
    "SYNC_PENDING after a core reset": "reset core",
    "SYNC_PENDING after a register reset": "reset register",
}
MEASURE_LINE = re.compile(r"^(round|interval|busy|pending|reset)( \w+)? (\d+)$")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--spec", required=True, help="interface specification")
    parser.add_argument("--out", required=True)
    parser.add_argument("--phases", type=int, default=8, help="reg_clk offsets over a core period")
    parser.add_argument("--steps", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=8)
    return parser.parse_args()


def stated_table(spec):
    text = pathlib.Path(spec).read_text()
    start = text.find("Crossing timing\n")
    if start < 0:
        raise ValueError("the specification has no section Crossing timing")
    cells = []
    for line in text[start:].splitlines()[2:]:
        if line.startswith("   * - "):
            cells.append([line[7:].strip()])
        elif line.startswith("     - ") and cells:
            cells[-1].append(line[7:].strip())
        elif cells and line and not line.startswith(" "):
            break
    header, rows = cells[0], cells[1:]
    periods = [float(cell.split()[0]) for cell in header[1:] if cell.endswith(" ns") and " to " not in cell]
    table = {}
    for row in rows:
        key = next((key for label, key in ROWS.items() if row[0].startswith(label)), None)
        if key is None:
            raise ValueError(f"unknown row '{row[0]}' in Crossing timing")
        table[key] = {}
        for period, cell in zip(periods, row[1:]):
            numbers = [int(value) for value in re.findall(r"\d+", cell)]
            table[key][period] = (numbers[0], numbers[-1])
        numbers = [int(value) for value in re.findall(r"\d+", row[len(periods) + 1])]
        table[key]["all"] = (numbers[0], numbers[-1])
    if set(table) != set(ROWS.values()):
        raise ValueError(f"Crossing timing lacks rows: {sorted(set(ROWS.values()) - set(table))}")
    return periods, table


def run(bench, out, period, phase, seed, steps):
    log = out / f"{period:g}_{seed}.log"
    command = [bench, f"+period_ns={period:g}", f"+reg_phase_ns={phase:.3f}", f"+seed={seed}", f"+steps={steps}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    values = {}
    done = False
    for line in result.stdout.splitlines():
        match = MEASURE_LINE.match(line)
        if match:
            key = match.group(1) + (match.group(2) or "")
            values.setdefault(key, []).append(int(match.group(3)))
        done = done or line == "crossing timing: done"
    if result.returncode != 0 or not done:
        raise RuntimeError(f"the run at {period:g} ns, seed {seed} did not end ({log})")
    return period, values


def main():
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        periods, table = stated_table(args.spec)
    except (OSError, ValueError, IndexError) as error:
        print(f"crossing timing: FAIL, {error}")
        return 1

    measured = {key: {period: [] for period in periods} for key in table}
    jobs = []
    for period in periods:
        for seed in range(1, args.phases + 1):
            jobs.append((period, (seed - 1 + 0.29) / args.phases * period, seed))
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run, str(pathlib.Path(args.bench).resolve()), out, period, phase, seed, args.steps)
                       for period, phase, seed in jobs]
            for future in futures:
                period, values = future.result()
                for key, found in values.items():
                    measured[key][period].extend(found)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"crossing timing: FAIL, {error}")
        return 1

    failures = 0
    print("figure            " + "".join(f"{period:>14g}" for period in periods) + "    stated 6.5 to 10 ns")
    for key, stated in table.items():
        cells = []
        for period in periods:
            found = measured[key][period]
            seen = (min(found), max(found)) if found else None
            cells.append(f"{seen[0]}-{seen[1]}" if seen else "none")
            if seen != stated[period]:
                failures += 1
                cells[-1] += "!"
            elif not stated["all"][0] <= seen[0] <= seen[1] <= stated["all"][1]:
                failures += 1
                cells[-1] += "?"
        print(f"{key:18s}" + "".join(f"{cell:>14s}" for cell in cells) + f"    {stated['all'][0]}-{stated['all'][1]}")
    counts = sum(len(found) for rows in measured.values() for found in rows.values())
    if failures:
        print(f"crossing timing: FAIL, {failures} figures differ from the specification "
              "(! not the stated range, ? outside the 6.5 to 10 ns column)")
        return 1
    print(f"crossing timing: passed, {counts} transfers, commands and recoveries over {len(jobs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
