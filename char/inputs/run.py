#!/usr/bin/env python3
"""Run the input setup and hold bench at the three sign-off corners, a few corners at a time."""

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
RESULTS = os.path.join(os.path.dirname(HERE), "results")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--corners", default="tt,ss,ff")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    waiting = arguments.corners.split(",")
    running = {}
    failed = []
    while waiting or running:
        while waiting and len(running) < arguments.jobs:
            corner = waiting.pop(0)
            log = open(os.path.join(arguments.build, f"inputs_{corner}.out"), "w")
            command = [sys.executable, os.path.join(HERE, "setup_hold.py"), "--corner", corner,
                       "--build", os.path.join(arguments.build, f"inputs_{corner}"),
                       "--output", os.path.join(RESULTS, f"inputs_{corner}.csv"), "--run", f"inputs-{corner}"]
            running[corner] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, time.time())
        time.sleep(5)
        for corner, (process, log, started) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            del running[corner]
            print(f"{corner}: exit {process.returncode} after {time.time() - started:.0f} s")
            if process.returncode != 0:
                failed.append(corner)
    if failed:
        print("failed: " + " ".join(failed), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
