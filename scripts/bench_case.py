#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

from scan_shift_sim import REPO, CheckError, run_simulator, simulator_command
from short_reset import design_files

BENCH_FILES = [REPO / "model/cli_rsrp_model_pkg.sv", REPO / "tb/cli_rsrp_tb_pkg.sv", REPO / "tb/cli_rsrp_tb.sv"]
ERROR_LINE = re.compile(r"^\s*[0-9.]+\s+ERROR (.*)$")


# The RTL, the bench and the model are copied, so a patch may change any of them.
def patched_copy(out_dir, patch):
    copy = out_dir / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(REPO / folder, copy / folder)
    result = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copy


def main():
    parser = argparse.ArgumentParser(
        description="One test of the bench on a copy of the RTL and bench with a patch applied. It passes only if "
                    "the bench's verdict is BENCH FAIL and each expected pattern matches one of its error lines.")
    parser.add_argument("--patch", required=True, help="patch of rtl/, tb/ or model/, applied to a copy")
    parser.add_argument("--test", required=True, help="the bench's +test= name")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", required=True, action="append",
                        help="regular expression that a bench error line must match (each one given)")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--sim", help="simulator template with {top} and {files}; else SIM from the make include")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    name = Path(arguments.patch).stem
    out_dir = Path(arguments.out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        template = simulator_command("SIM", arguments.sim)
        copy = patched_copy(out_dir, arguments.patch)
        files = []
        for path in design_files(out_dir, None):
            path = Path(path)
            if path.name == "short_reset_tb.sv" or path in BENCH_FILES:
                continue
            files.append(copy / path.relative_to(REPO) if path.parent == REPO / "rtl" else path)
        files += [copy / path.relative_to(REPO) for path in BENCH_FILES]
        file_list = out_dir / "files.f"
        file_list.write_text("".join(f"{path}\n" for path in files))
        template = f"{template} +test={arguments.test} +seed={arguments.seed}"
        status, log = run_simulator(template, "cli_rsrp_tb", file_list, out_dir, out_dir / "simulation.log",
                                    arguments.timeout)
    except CheckError as error:
        print(f"bench case {name}: FAIL ({error})")
        return 1

    errors = [match.group(1) for match in map(ERROR_LINE.match, log.splitlines()) if match]
    for text in errors[:5]:
        print(f"bench error: {text}")
    if re.search(r"^BENCH PASS", log, re.M):
        print(f"bench case {name}: FAIL (the bench passed the bad input, exit {status})")
        return 1
    if not re.search(r"^BENCH FAIL", log, re.M):
        print(f"bench case {name}: FAIL (the bench gave no verdict, exit {status}, see {out_dir}/simulation.log)")
        return 1
    hits = []
    for pattern in arguments.expect:
        found = [text for text in errors if re.search(pattern, text)]
        if not found:
            print(f"bench case {name}: FAIL ({len(errors)} bench errors, none matches '{pattern}')")
            return 1
        hits.append(found[0])
    for text in hits:
        print(f"bench case {name}: found: {text}")
    print(f"bench case {name}: PASS (the bench fails the bad input)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
