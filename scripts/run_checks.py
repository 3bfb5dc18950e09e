#!/usr/bin/env python3
import subprocess
import sys
import time

passed = []
failed = []
for entry in sys.argv[1:]:
    name, command = entry.split("=", 1)
    start = time.time()
    print(f"== {name}: {command}", flush=True)
    result = subprocess.run(command, shell=True)
    seconds = time.time() - start
    if result.returncode == 0:
        passed.append(name)
        print(f"== {name}: passed in {seconds:.0f} s", flush=True)
    else:
        failed.append(name)
        print(f"== {name}: FAILED (exit {result.returncode}) in {seconds:.0f} s", flush=True)

if failed:
    print("failed: " + ", ".join(failed))
print(f"checks: {len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed or not passed else 0)
