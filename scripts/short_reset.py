#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from reset_xcheck import rtl_file_list
from scan_shift_sim import (REPO, CheckError, load_library, model_files_for, run_simulator, simulator_command,
                            sram_models, write_cell_wrappers)

BENCH = REPO / "tests/short_reset/short_reset_tb.sv"
BENCH_FILES = [REPO / "model/cli_rsrp_model_pkg.sv", REPO / "tb/cli_rsrp_tb_pkg.sv", BENCH]
SPECIFIED_LENGTH = 32

PARTS = ("after", "measure", "read")
POINT = re.compile(r"^POINT length (\d+) offset (-?\d+) input (\w+) left (\w+) "
                   + " ".join(rf"{part} (match|differs \[[^\]]*\])" for part in PARTS) + "$")
BENCH_LINE = re.compile(r"^(POINT|SETUP|CALIBRATION|SWEEP) ")
DONE = re.compile(r"^SWEEP DONE (\d+) points")


def span(text):
    first, _, last = text.partition(":")
    return range(int(first), int(last or first) + 1)


def design_files(out_dir, patch):
    rtl = rtl_file_list()
    if patch:
        # the patch applies to a copy in the run's folder, never to rtl/
        copy = out_dir / "patched"
        shutil.rmtree(copy, ignore_errors=True)
        (copy / "rtl").mkdir(parents=True)
        for path in rtl:
            shutil.copy(path, copy / "rtl" / path.name)
        result = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        rtl = [copy / "rtl" / path.name for path in rtl]
    text = "\n".join(path.read_text(errors="replace") for path in rtl)
    cells = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b", text)))
    masters = set(re.findall(r"\b(fakeram7_\w+)\b", text)) | set(cells)
    library = load_library()
    wrappers = out_dir / "cells.v"
    write_cell_wrappers(library, cells, wrappers)
    return model_files_for(library, cells) + sram_models(masters) + [wrappers] + rtl + BENCH_FILES


def run_job(template, files, job_dir, points, timeout):
    job_dir.mkdir(parents=True, exist_ok=True)
    (job_dir / "points.txt").write_text("".join(f"{length} {offset}\n" for length, offset in points))
    file_list = job_dir / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    try:
        status, log = run_simulator(template, "short_reset_tb", file_list, job_dir, job_dir / "simulation.log",
                                    timeout)
    except CheckError as error:
        return None, str(error)
    return status, log


def main():
    parser = argparse.ArgumentParser(
        description="Compute resets of several lengths during a measurement, each followed by a commit and a "
                    "fresh measurement that must match a cleanly reset block at the ports.",
        epilog="Lengths are clk edges with rst_n low (0 is a pulse between two edges); offsets are clk cycles "
               "after the first measurement tone reached the despread input.")
    parser.add_argument("--out-dir", default=str(REPO / "build/short_reset"))
    parser.add_argument("--lengths", default="0:34")
    parser.add_argument("--offsets", default="-8:499")
    parser.add_argument("--patch", help="run on a copy of the RTL with this patch applied")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--sim", help="simulator command template, else $SIM_SWEEP, else SIM_SWEEP in tools/tools.mk")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"short reset: FAIL: {error}")
        return 1


def check(arguments):
    out_dir = Path(arguments.out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    files = design_files(out_dir, arguments.patch)
    template = simulator_command("SIM_SWEEP", arguments.sim)

    # POINTS
    points = [(length, offset) for length in span(arguments.lengths) for offset in span(arguments.offsets)]
    jobs = max(1, min(arguments.jobs, len(points)))
    share = [points[index::jobs] for index in range(jobs)]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        runs = list(pool.map(lambda index: run_job(template, files, out_dir / f"job{index}", share[index],
                                                   arguments.timeout), range(jobs)))

    # RESULTS
    # Every line that the bench did not print is a simulator message, such as a failing RTL assertion. Those
    # printed within a point belong to it, since the bench prints the point's line at its end.
    failures = []
    results = {}
    messages = defaultdict(list)
    for index, (status, log) in enumerate(runs):
        if status is None:
            failures.append(f"job {index}: {log}")
            continue
        pending = []
        finished = False
        for line in log.splitlines():
            if not line.strip():
                continue
            if not BENCH_LINE.match(line):
                pending.append(line.strip())
            elif line.startswith("SETUP"):
                print(f"job {index}: {line}")
                failures.append(f"job {index}: {line}")
            elif line.startswith("CALIBRATION"):
                if pending:
                    failures.append(f"job {index}: simulator messages before the sweep, first: {pending[0]}")
                    pending = []
                if index == 0:
                    print(line)
            elif line.startswith("POINT"):
                match = POINT.match(line)
                if not match:
                    failures.append(f"job {index}: cannot parse: {line}")
                    continue
                key = (int(match.group(1)), int(match.group(2)))
                if key in results:
                    failures.append(f"job {index}: point {key} given twice")
                results[key] = match.groups()[2:]
                messages[key] = pending
                pending = []
            else:
                done = DONE.match(line)
                finished = bool(done) and int(done.group(1)) == len(share[index])
        if pending:
            failures.append(f"job {index}: simulator messages outside a point, first: {pending[0]}")
        if not finished:
            failures.append(f"job {index}: the sweep did not finish its {len(share[index])} points")
        elif status != 0 and not any(messages[key] for key in share[index]):
            failures.append(f"job {index}: the simulator exited {status} without a message, see "
                            f"{out_dir}/job{index}/simulation.log")
    missing = [key for key in points if key not in results]
    if missing:
        failures.append(f"{len(missing)} of {len(points)} points have no result, first {missing[0]}")

    # TABLE
    # points.txt keeps every point's line; the differing ones and a table by length are printed.
    lines = []
    differing = defaultdict(list)
    flagged = defaultdict(list)
    for key in points:
        if key not in results:
            continue
        length, offset = key
        kind, left, *verdicts = results[key]
        text = (f"length {length} offset {offset} input {kind} left {left} "
                + " ".join(f"{part} {verdict}" for part, verdict in zip(PARTS, verdicts)))
        if messages[key]:
            text += f" messages {len(messages[key])} first [{messages[key][0]}]"
            flagged[length].append(offset)
        lines.append(text)
        if any(verdict != "match" for verdict in verdicts):
            differing[length].append(offset)
            print(text)
    (out_dir / "points.txt").write_text("".join(line + "\n" for line in lines))

    print(f"{'length':>6}  {'offsets':>9}  {'points':>6}  {'differ':>6}  {'messages':>8}  offsets that differ")
    for length in span(arguments.lengths):
        offsets = [offset for (key_length, offset) in results if key_length == length]
        if not offsets:
            continue
        listed = " ".join(str(offset) for offset in differing[length]) or "-"
        print(f"{length:>6}  {min(offsets):>4}:{max(offsets):<4}  {len(offsets):>6}  {len(differing[length]):>6}  "
              f"{len(flagged[length]):>8}  {listed}")

    specified = sum(len(offsets) for length, offsets in differing.items() if length >= SPECIFIED_LENGTH)
    if specified:
        first = min(length for length in differing if length >= SPECIFIED_LENGTH)
        failures.append(f"{specified} points of length {SPECIFIED_LENGTH} or more differ, first length {first} "
                        f"offset {differing[first][0]}")
    noisy = sum(len(offsets) for length, offsets in flagged.items() if length >= SPECIFIED_LENGTH)
    if noisy:
        failures.append(f"{noisy} points of length {SPECIFIED_LENGTH} or more have simulator messages")
    shorter = sum(len(offsets) for length, offsets in differing.items() if length < SPECIFIED_LENGTH)
    shorter_flagged = sum(len(offsets) for length, offsets in flagged.items() if length < SPECIFIED_LENGTH)
    print(f"{len(results)} points of {len(points)}; below length {SPECIFIED_LENGTH} (reported, not failed) "
          f"{shorter} differ at a port and {shorter_flagged} have simulator messages")
    if failures:
        print(f"short reset: FAIL ({'; '.join(failures)})")
        return 1
    print("short reset: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
