#!/usr/bin/env python3
# =============================================================================
# release_slot.py  Run a command in one of a fixed number of slots
# =============================================================================
"""Usage: release_slot.py DIR SLOTS COMMAND [ARG ...]

Waits until one of SLOTS lock files in DIR can be taken, runs COMMAND while
holding it, and exits with the command's status. The lock is released when
the process ends, whatever way it ends.
"""

import fcntl
import os
import subprocess
import sys
import time


def main():
    if len(sys.argv) < 4 or not sys.argv[2].isdigit() or int(sys.argv[2]) < 1:
        sys.exit(__doc__)
    folder, slots, command = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
    os.makedirs(folder, exist_ok=True)

    while True:
        for slot in range(slots):
            handle = open(os.path.join(folder, f"slot{slot}.lock"), "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                handle.close()
                continue
            sys.exit(subprocess.call(command))
        time.sleep(5)


if __name__ == "__main__":
    main()
