#!/usr/bin/env python3
# =============================================================================
# peak_memory.py  Run a command and report its tree's peak memory
# =============================================================================
"""Usage: peak_memory.py REPORT COMMAND [ARG ...]

Runs COMMAND, sums the resident memory of it and every process below it
every second, and writes the peak to REPORT as "peak_rss_gb N" with the
command line. The exit status is the command's. A tree that could not be
read at all is a failure, so that a report never holds a zero peak.
"""

import os
import subprocess
import sys
import time


def children(pid_table, root):
    tree, stack = [], [root]
    while stack:
        pid = stack.pop()
        tree.append(pid)
        stack.extend(pid_table.get(pid, []))
    return tree


def read_table():
    table, rss = {}, {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        pid, parent = int(entry), int(fields[1])
        table.setdefault(parent, []).append(pid)
        rss[pid] = pages * os.sysconf("SC_PAGE_SIZE")
    return table, rss


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    report, command = sys.argv[1], sys.argv[2:]
    process = subprocess.Popen(command)
    peak, samples = 0, 0
    while process.poll() is None:
        table, rss = read_table()
        total = sum(rss.get(pid, 0) for pid in children(table, process.pid))
        if total:
            samples += 1
        peak = max(peak, total)
        time.sleep(1.0)
    status = process.wait()

    with open(report, "w") as handle:
        if samples:
            handle.write(f"peak_rss_gb {peak / 2**30:.2f}\n")
        else:
            handle.write("peak_rss_gb unread\n")
        handle.write(f"samples {samples}\nstatus {status}\ncommand {' '.join(command)}\n")
    if not samples:
        print(f"peak_memory: no sample of {command[0]}'s tree was read", file=sys.stderr)
        sys.exit(status or 1)
    print(f"peak memory {peak / 2**30:.2f} GB over {samples} s: {' '.join(command)}")
    sys.exit(status)


if __name__ == "__main__":
    main()
