#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_windows.py  Each configuration's power window against its own kernel
# -----------------------------------------------------------------------------
#
# check_windows.py WORK CONFIG:COPY [CONFIG:COPY ...]
#
# Each sign-off configuration states the window of its power and drop
# analysis as times ([power] from_ns and to_ns), since the testbench prints
# none. For each configuration this runs the configuration's bench run
# ([power] workload, test=NAME) in the copy that builds the release (its
# own RTL, bench and clk period), lists the run's kernels with
# scripts/kernel_window.sh, and requires the stated window to be one of
# them to the bench's 1 ps. A window that is no kernel of the run, a
# configuration without a window or without a named run, or a run that
# cannot be made, fails.

import os
import re
import subprocess
import sys
import tomllib


def fail(message):
    print(f"WINDOWS FAIL {message}")
    sys.exit(1)


def power_table(config):
    """The [power] table of a configuration, its includes read too."""
    try:
        with open(config, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{config}: {error}")
    power = {}
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for included in includes:
        for key, value in power_table(included).items():
            if key in power:
                fail(f"{config}: [power] {key} is set twice")
            power[key] = value
    for key, value in data.get("power", {}).items():
        if key in power:
            fail(f"{config}: [power] {key} is set twice")
        power[key] = value
    return power


def main():
    if len(sys.argv) < 3:
        fail("usage: check_windows.py WORK CONFIG:COPY ...")
    work = os.path.abspath(sys.argv[1])
    script = os.path.abspath("scripts/kernel_window.sh")
    failed = 0
    for pair in sys.argv[2:]:
        config, _, copy = pair.partition(":")
        if not copy:
            fail(f"{pair}: no copy given")
        power = power_table(config)
        run = re.fullmatch(r"test=(\w+)", str(power.get("workload", "")))
        if not run:
            print(f"WINDOWS FAIL {config}: [power] workload {power.get('workload')!r} names no bench run")
            failed += 1
            continue
        run = run.group(1)
        if "from_ns" not in power or "to_ns" not in power:
            print(f"WINDOWS FAIL {config}: no from_ns and to_ns in [power]")
            failed += 1
            continue
        name = os.path.splitext(os.path.basename(config))[0]
        result = subprocess.run([script, run, os.path.join(work, name), "all"],
                                cwd=copy, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"WINDOWS FAIL {config}: {result.stderr.strip() or 'kernel_window.sh failed'}")
            failed += 1
            continue
        kernels = []
        for line in result.stdout.splitlines():
            fields = line.split()
            if len(fields) != 2:
                kernels = None
                break
            kernels.append((round(float(fields[0]), 3), round(float(fields[1]), 3)))
        if not kernels:
            print(f"WINDOWS FAIL {config}: unparsed kernel list {result.stdout.strip()!r}")
            failed += 1
            continue
        # The bench's times carry three decimals, and so do the stated ones.
        stated = (round(float(power["from_ns"]), 3), round(float(power["to_ns"]), 3))
        if stated not in kernels:
            listed = ", ".join(f"{start:.3f} to {stop:.3f}" for start, stop in kernels)
            print(f"WINDOWS FAIL {config}: states {stated[0]:.3f} to {stated[1]:.3f} ns, "
                  f"but the kernels of run {run} in {copy} run {listed} ns")
            failed += 1
            continue
        index = kernels.index(stated) + 1
        print(f"window {config}: run {run}, kernel {index} of {len(kernels)}, "
              f"{stated[0]:.3f} to {stated[1]:.3f} ns ({stated[1] - stated[0]:.3f} ns), as {copy} runs it")
    if failed:
        fail(f"{failed} of {len(sys.argv) - 2} configurations")
    print(f"WINDOWS PASS {len(sys.argv) - 2} configurations")


if __name__ == "__main__":
    main()
