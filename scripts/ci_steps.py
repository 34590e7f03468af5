#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time


def pending_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                name, _, text = line.strip().partition(" ")
                rows[name] = text.strip()
    return rows


def listed_miss(listing, output, rows):
    row, pattern = listing
    if row not in rows:
        return False, f"no pending row {row}"
    found = re.findall(pattern, output)
    if not found:
        return False, f"no figure /{pattern}/ in its output"
    for figure in found:
        number = figure.replace(",", "")
        forms = {figure, number, f"{int(number):,}"} if number.isdigit() else {figure}
        if not any(re.search(rf"(?<![\w.,]){re.escape(form)}(?![\w]|[.,]\d)", rows[row]) for form in forms):
            return False, f"figure {figure} is not in pending row {row}"
    return True, f"{row}: {', '.join(found)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", help="pending list whose rows may name a failing step")
    parser.add_argument("--listed", action="append", default=[], metavar="STEP=ROW=REGEX",
                        help="a failure of STEP is a listed miss if ROW is pending and gives every REGEX figure")
    parser.add_argument("steps", nargs="+", metavar="NAME: COMMAND")
    args = parser.parse_args()

    listings = {}
    for entry in args.listed:
        step, row, pattern = entry.split("=", 2)
        listings[step] = (row, pattern)
    rows = pending_rows(args.pending) if args.pending else {}
    if listings and not args.pending:
        sys.exit("ci_steps: --listed needs --pending")

    results = []
    for step in args.steps:
        name, command = step.split(": ", 1)
        print(f"=== {name}", flush=True)
        start = time.time()
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output = []
        for line in process.stdout:
            print(line, end="", flush=True)
            output.append(line)
        status = process.wait()
        if status == 0:
            verdict, counted = "pass", False
        elif name in listings:
            listed, reason = listed_miss(listings[name], "".join(output), rows)
            verdict = f"listed miss ({reason})" if listed else f"FAIL (exit {status}; {reason})"
            counted = not listed
        else:
            verdict, counted = f"FAIL (exit {status})", True
        results.append((name, verdict, counted, time.time() - start))

    print("=== summary")
    for name, verdict, _, seconds in results:
        print(f"{name:40s} {verdict:16s} {seconds:7.0f} s")
    failed = sum(1 for result in results if result[2])
    listed = sum(1 for result in results if result[1].startswith("listed"))
    passed = len(results) - failed - listed
    print(f"{passed} passed, {failed} failed" + (f", {listed} failed as listed in the pending list" if listed else ""))
    sys.exit(1 if failed else 0)


main()
