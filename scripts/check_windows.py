#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_windows.py  Each configuration's power window against its own kernel
# -----------------------------------------------------------------------------
#
# check_windows.py WORK CONFIG:COPY [CONFIG:COPY ...]
#
# Each sign-off configuration states the window of its power and drop
# analysis as times ([power] from_ns and to_ns), since the testbench prints
# none. For each configuration this runs the testbench's workload run in
# the copy that builds the release (its own RTL, bench and clk period),
# takes the kernel's start and stop from scripts/kernel_window.sh, and
# compares them with the stated times. Any difference, a configuration
# without a window or with a run other than the workload's, or a run that
# cannot be made, fails.

import os
import subprocess
import sys
import tomllib

WORKLOAD = "test=workload"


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
        if power.get("workload") != WORKLOAD:
            print(f"WINDOWS FAIL {config}: the run is {power.get('workload')!r}, not {WORKLOAD!r}")
            failed += 1
            continue
        if "from_ns" not in power or "to_ns" not in power:
            print(f"WINDOWS FAIL {config}: no from_ns and to_ns in [power]")
            failed += 1
            continue
        name = os.path.splitext(os.path.basename(config))[0]
        result = subprocess.run([script, "workload", os.path.join(work, name)],
                                cwd=copy, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"WINDOWS FAIL {config}: {result.stderr.strip() or 'kernel_window.sh failed'}")
            failed += 1
            continue
        fields = result.stdout.split()
        if len(fields) != 2:
            print(f"WINDOWS FAIL {config}: unparsed kernel window {result.stdout.strip()!r}")
            failed += 1
            continue
        kernel = [float(field) for field in fields]
        stated = [float(power["from_ns"]), float(power["to_ns"])]
        # The bench's times carry three decimals, and so do the stated ones.
        if [round(value, 3) for value in kernel] != [round(value, 3) for value in stated]:
            print(f"WINDOWS FAIL {config}: states {stated[0]:.3f} to {stated[1]:.3f} ns, "
                  f"but the kernel of {copy} runs from {kernel[0]:.3f} to {kernel[1]:.3f} ns")
            failed += 1
            continue
        print(f"window {config}: {kernel[0]:.3f} to {kernel[1]:.3f} ns "
              f"({kernel[1] - kernel[0]:.3f} ns), as {copy} runs it")
    if failed:
        fail(f"{failed} of {len(sys.argv) - 2} configurations")
    print(f"WINDOWS PASS {len(sys.argv) - 2} configurations")


if __name__ == "__main__":
    main()
