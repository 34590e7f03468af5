#!/usr/bin/env python3
import subprocess
import sys
import time

results = []
for step in sys.argv[1:]:
    name, command = step.split(": ", 1)
    print(f"=== {name}", flush=True)
    start = time.time()
    status = subprocess.call(command, shell=True)
    results.append((name, status, time.time() - start))

print("=== summary")
for name, status, seconds in results:
    verdict = "pass" if status == 0 else f"FAIL (exit {status})"
    print(f"{name:40s} {verdict:16s} {seconds:7.0f} s")
failed = sum(1 for _, status, _ in results if status != 0)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
