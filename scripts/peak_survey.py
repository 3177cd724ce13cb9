#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# peak_survey.py  Power and drop over every kernel of every bench run
# -----------------------------------------------------------------------------
#
# peak_survey.py [--runs=A,B] [--below=NS] OUT JOBS MIN_NS RELEASE:CONFIG:COPY [...]
#
# For each release, each run of its testbench is simulated in the release's
# copy with scripts/kernel_window.sh, which lists every kernel (the engine's
# start to its stop). Each kernel of at least MIN_NS becomes a window; a
# kernel of the same length (within 0.01 ns) as an earlier one of the same
# run repeats its program and is left out. For each window a copy of the
# release's configuration with that run and window in [power] is written,
# and the sign-off command's power and drop analysis is run on it, JOBS at a
# time. OUT/survey.tsv holds one row a window; OUT/kernels.tsv every kernel
# seen, with the reason any was not analysed. --runs keeps the named bench
# runs only, and --below the kernels shorter than NS only. Any run that fails, or a report without the figures, fails the
# survey.

import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

NETS = ("VDD_SW", "VSS", "VDD_AON")


def fail(message):
    print(f"SURVEY FAIL {message}")
    sys.exit(1)


def bench_runs(copy):
    with open(os.path.join(copy, "design.json")) as handle:
        bench = json.load(handle)["bench"]
    runs = []
    for plusargs in bench["plusargs"]:
        match = re.fullmatch(r"\+test=(\w+)", plusargs)
        if not match:
            fail(f"{copy}: unparsed bench run {plusargs!r}")
        runs.append(match.group(1))
    return runs


def kernels(copy, run, work):
    result = subprocess.run([os.path.abspath("scripts/kernel_window.sh"), run, work, "all"],
                            cwd=copy, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{copy} {run}: {result.stderr.strip()}")
    found = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) != 2:
            fail(f"{copy} {run}: unparsed kernel {line!r}")
        found.append((float(fields[0]), float(fields[1])))
    return found


def window_config(config, run, start, stop, path):
    """The release's configuration with one run and window in [power]."""
    text = open(config).read()
    changed = 0
    lines = []
    in_power = False
    for line in text.splitlines():
        if line.startswith("["):
            in_power = line.strip() == "[power]"
            if in_power:
                lines += [line, f'workload = "test={run}"', f"from_ns  = {start:.3f}", f"to_ns    = {stop:.3f}"]
                changed += 1
                continue
        if in_power and re.match(r"(workload|from_ns|to_ns)\s*=", line):
            continue
        lines.append(line)
    if changed != 1:
        fail(f"{config}: {changed} [power] tables, not one")
    with open(path, "w") as handle:
        handle.write(f"# Written by scripts/peak_survey.py from {config}\n")
        handle.write("\n".join(lines) + "\n")


def analyse(job):
    label, config, out = job
    log = out + ".log"
    with open(log, "w") as handle:
        status = subprocess.run(["signoff", "run", config, "--only", "power,ir", "--out", out],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    try:
        with open(os.path.join(out, "report.json")) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]["figures"]["power_mw"]["value"]
        drops = {}
        for item in report["checks"]["ir"]["items"]:
            match = re.fullmatch(r"drop/(\w+)", item["name"])
            if match:
                value = re.match(r"([0-9.]+) %", item["text"])
                if not value:
                    raise ValueError(f"unparsed drop {item['text']!r}")
                drops[match.group(1)] = float(value.group(1))
        missing = [net for net in NETS if net not in drops]
        if missing:
            raise ValueError(f"no drop for {', '.join(missing)}")
        verdict = report["checks"]["power"]["status"] + "/" + report["checks"]["ir"]["status"]
    except (OSError, KeyError, ValueError, TypeError) as error:
        return label, None, f"status {status}, {error}, see {log}"
    return label, (power, drops, verdict), None


def main():
    only = None
    below = None
    while len(sys.argv) > 1 and sys.argv[1].startswith("--"):
        option = sys.argv.pop(1)
        if option.startswith("--runs="):
            only = option[len("--runs="):].split(",")
        elif option.startswith("--below="):
            below = float(option[len("--below="):])
        else:
            fail(f"unknown option {option}")
    if len(sys.argv) < 5:
        fail("usage: peak_survey.py OUT JOBS MIN_NS RELEASE:CONFIG:COPY ...")
    out = os.path.abspath(sys.argv[1])
    jobs = int(sys.argv[2])
    min_ns = float(sys.argv[3])
    os.makedirs(os.path.join(out, "configs"), exist_ok=True)
    os.makedirs(os.path.join(out, "runs"), exist_ok=True)
    seen = []
    todo = []
    for spec in sys.argv[4:]:
        parts = spec.split(":")
        if len(parts) != 3:
            fail(f"{spec}: not RELEASE:CONFIG:COPY")
        release, config, copy = parts
        runs = bench_runs(copy)
        if only:
            unknown = [run for run in only if run not in runs]
            if unknown:
                fail(f"{copy}: no bench run {', '.join(unknown)}")
            runs = [run for run in runs if run in only]
        for run in runs:
            lengths = []
            for index, (start, stop) in enumerate(kernels(copy, run, os.path.join(out, "sim", release)), 1):
                length = stop - start
                if length < min_ns:
                    reason = f"shorter than {min_ns:g} ns"
                elif below is not None and length >= below:
                    reason = f"not shorter than {below:g} ns"
                elif any(abs(length - other) < 0.01 for other in lengths):
                    reason = "repeats an earlier kernel of the run"
                else:
                    reason = ""
                    label = f"{release}_{run}_{index}"
                    path = os.path.join(out, "configs", label + ".toml")
                    window_config(config, run, start, stop, path)
                    todo.append((label, path, os.path.join(out, "runs", label)))
                    lengths.append(length)
                seen.append((release, run, index, start, stop, reason))
    with open(os.path.join(out, "kernels.tsv"), "w") as handle:
        handle.write("release\trun\tkernel\tfrom_ns\tto_ns\tlength_ns\tnot analysed\n")
        for release, run, index, start, stop, reason in seen:
            handle.write(f"{release}\t{run}\t{index}\t{start:.3f}\t{stop:.3f}\t{stop - start:.1f}\t{reason}\n")
    print(f"survey: {len(seen)} kernels, {len(todo)} windows to analyse, {jobs} at a time")
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(analyse, todo))
    errors = [f"{label}: {error}" for label, _, error in results if error]
    rows = {label: figures for label, figures, error in results if not error}
    with open(os.path.join(out, "survey.tsv"), "w") as handle:
        handle.write("release\trun\tkernel\tfrom_ns\tto_ns\tlength_ns\tpower_mw\t" + "\t".join(NETS) + "\tverdict\n")
        for release, run, index, start, stop, reason in seen:
            label = f"{release}_{run}_{index}"
            if label in rows:
                power, drops, verdict = rows[label]
                handle.write(f"{release}\t{run}\t{index}\t{start:.3f}\t{stop:.3f}\t{stop - start:.1f}\t{power:.2f}\t"
                             + "\t".join(f"{drops[net]:.3f}" for net in NETS) + f"\t{verdict}\n")
    for label, figures, error in sorted(results, key=lambda result: -(result[1] or (0,))[0]):
        if figures:
            power, drops, verdict = figures
            print(f"{label:28s} {power:7.2f} mW  " + "  ".join(f"{net} {drops[net]:.3f}%" for net in NETS))
    if errors:
        fail("; ".join(errors))
    print(f"SURVEY PASS {len(todo)} windows, table in {out}/survey.tsv")


if __name__ == "__main__":
    main()
