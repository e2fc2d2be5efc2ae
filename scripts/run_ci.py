#!/usr/bin/env python3
import subprocess
import sys
import time

targets = sys.argv[1:]
if not targets:
    print("run_ci.py: no targets given")
    sys.exit(2)

# A target may carry variables, as in "flat-timing CHECK_TOP=tmx_top_eco1".
results = []
for target in targets:
    start = time.monotonic()
    print(f"=== make {target}", flush=True)
    status = subprocess.run(["make", "--no-print-directory", *target.split()]).returncode
    seconds = time.monotonic() - start
    results.append((target, status, seconds))
    print(f"=== make {target}: {'pass' if status == 0 else 'FAIL'} ({seconds:.0f} s)", flush=True)

# SUMMARY
print()
for target, status, seconds in results:
    print(f"{'pass' if status == 0 else 'FAIL':4}  {seconds:6.0f} s  {target}")
passed = sum(1 for _, status, _ in results if status == 0)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(0 if failed == 0 else 1)
