#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift_sim import (REPO, CheckError, load_library, model_files_for, run_simulator, simulator_command,
                            sram_models, write_cell_wrappers)

DESIGN = REPO / "eco/design.json"

# MUTANTS OF THE NEW LOGIC
# Each mutant is a name and its edits of the patched RTL: a file, text that must occur exactly once in it, and
# the text that replaces it. Left out as equivalent: any change of the set_busy term that still holds at 2'b11
# and fails at 2'b00 (set_busy != 2'b00, set_busy[0], set_busy[1]), because tone_ready is low only with both sets
# claimed or in the cycle after reset, when both are free.
HELD = "assign held = tone_valid && tone_first && !tone_ready && set_busy == 2'b11;"
EVENTS = "error_flags <= (error_flags & ~clear_bits) | error_events;"
STICKY = "error_flags <= error_flags | error_events;"
SYNC = """  sync_cell #(.WIDTH(1)) u_held_sync (
    .clk (hclk),
    .d   (error_flags[5]),
    .q   (error_seen[5])
  );"""
ID = "ID_VALUE = {8'h02,"


def held(expression):
    return [("tone_ingress.sv", HELD, f"assign held = {expression};")]


MUTANTS = [
    ("held without tone_valid", held("tone_first && !tone_ready && set_busy == 2'b11")),
    ("held without tone_first", held("tone_valid && !tone_ready && set_busy == 2'b11")),
    ("held without !tone_ready", held("tone_valid && tone_first && set_busy == 2'b11")),
    ("held without the set term", held("tone_valid && tone_first && !tone_ready")),
    ("held with tone_ready", held("tone_valid && tone_first && tone_ready && set_busy == 2'b11")),
    ("held with tone_first or !tone_ready", held("tone_valid && (tone_first || !tone_ready) && set_busy == 2'b11")),
    ("held at set_busy 2'b10", held("tone_valid && tone_first && !tone_ready && set_busy == 2'b10")),
    ("held at set_busy other than 2'b11", held("tone_valid && tone_first && !tone_ready && set_busy != 2'b11")),
    ("held_err resets to 1", [("tone_ingress.sv", "held_err <= 1'b0;", "held_err <= 1'b1;")]),
    ("held_err without reset", [("tone_ingress.sv", "      held_err <= 1'b0;\n", "")]),
    ("held_err stuck at 0", [("tone_ingress.sv", "held_err <= held;", "held_err <= 1'b0;")]),
    ("held_err a cycle late",
     [("tone_ingress.sv", "  logic       held;\n", "  logic       held;\n  logic       held_late;\n"),
      ("tone_ingress.sv", "held_err <= 1'b0;", "held_err <= 1'b0;\n      held_late <= 1'b0;"),
      ("tone_ingress.sv", "held_err <= held;", "held_late <= held;\n      held_err <= held_late;")]),
    ("held_err not registered", [("tone_ingress.sv", "      held_err <= 1'b0;\n", ""),
                                 ("tone_ingress.sv", "      held_err <= held;\n", ""),
                                 ("tone_ingress.sv", HELD, HELD + "\n  assign held_err = held;")]),
    ("held_err from the overrun flag", [("cli_rsrp.sv", ".held_err          (held_err),",
                                         ".held_err          (overrun_err),")]),
    ("ERRORS[5] never raised", [("config_regs.sv", "error_events = {held_err,", "error_events = {1'b0,")]),
    ("ERRORS[5] raised in the clear cycle is lost",
     [("config_regs.sv", EVENTS, "error_flags <= (error_flags & ~clear_bits) | (error_events & 6'b011111);")]),
    ("ERRORS[5] ignores its clear bit",
     [("config_regs.sv", EVENTS, "error_flags <= (error_flags & ~(clear_bits & 6'b011111)) | error_events;")]),
    ("ERRORS[5] cleared by every write",
     [("config_regs.sv", EVENTS, "error_flags <= (error_flags & ~(clear_bits | 6'b100000)) | error_events;")]),
    ("ERRORS[5] not sticky", [("config_regs.sv", STICKY, "error_flags <= (error_flags & 6'b011111) | error_events;")]),
    ("ERRORS[5] kept through rst_n", [("config_regs.sv", "error_flags <= 6'd0;", "error_flags[4:0] <= 5'd0;")]),
    ("ERRORS[5] cleared by the bus reset",
     [("config_regs.sv", STICKY, "error_flags <= (error_flags & {!fabric_in_reset, 5'h1F}) | error_events;")]),
    ("synchronizer input stuck at 0", [("config_regs.sv", SYNC, SYNC.replace("(error_flags[5])", "(1'b0)"))]),
    ("synchronizer input inverted", [("config_regs.sv", SYNC, SYNC.replace("(error_flags[5])", "(!error_flags[5])"))]),
    ("synchronizer input from ERRORS[4]", [("config_regs.sv", SYNC, SYNC.replace("error_flags[5]", "error_flags[4]"))]),
    ("synchronizer clocked by clk", [("config_regs.sv", SYNC, SYNC.replace("(hclk)", "(clk)"))]),
    ("synchronizer of one stage",
     [("config_regs.sv", SYNC, "  always_ff @(posedge hclk)\n    error_seen[5] <= error_flags[5];")]),
    ("synchronizer of three stages",
     [("config_regs.sv", SYNC, "  logic held_early;\n\n  always_ff @(posedge hclk)\n"
       "    held_early <= error_flags[5];\n\n" + SYNC.replace("(error_flags[5])", "(held_early)"))]),
    ("no synchronizer", [("config_regs.sv", SYNC, "  assign error_seen[5] = error_flags[5];")]),
    ("ERRORS read without bit 5",
     [("config_regs.sv", "8'h0c: reg_rdata[5:0] = error_seen;", "8'h0c: reg_rdata[4:0] = error_seen[4:0];")]),
    ("ERRORS[5] reads 1",
     [("config_regs.sv", "8'h0c: reg_rdata[5:0] = error_seen;", "8'h0c: reg_rdata[5:0] = {1'b1, error_seen[4:0]};")]),
    ("held clear bit 5 loads 0",
     [("cdc_handshake.sv", "held_data <= src_data;", "held_data <= src_data & ~(WIDTH'(WIDTH == 6) << 5);")]),
    ("held clear bit 5 loads 1",
     [("cdc_handshake.sv", "held_data <= src_data;", "held_data <= src_data | (WIDTH'(WIDTH == 6) << 5);")]),
    ("clear_mask[5] stuck at 0",
     [("ahb_slave.sv", "assign clear_mask = ahb_hwdata[5:0];", "assign clear_mask = {1'b0, ahb_hwdata[4:0]};")]),
    ("clear_mask[5] from hwdata[4]",
     [("ahb_slave.sv", "assign clear_mask = ahb_hwdata[5:0];",
       "assign clear_mask = {ahb_hwdata[4], ahb_hwdata[4:0]};")]),
] + [(f"ID bit {24 + bit} inverted", [("ahb_slave.sv", ID, f"ID_VALUE = {{8'h{0x02 ^ (1 << bit):02x},")])
     for bit in range(8)]


def apply(source, target, edits, name):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    for file_name, old, new in edits:
        path = target / file_name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            raise CheckError(f"mutant '{name}' finds its text {count} times in {file_name}: {old.strip()[:60]}")
        path.write_text(text.replace(old, new))


def run_one(template, top, files, options, plusargs, work_dir, name, timeout):
    work_dir.mkdir(parents=True, exist_ok=True)
    file_list = work_dir / f"{name}.f"
    file_list.write_text("\n".join(options + [str(path) for path in files] + plusargs) + "\n")
    try:
        status, log = run_simulator(template, top, file_list, work_dir, work_dir / f"{name}.log", timeout)
    except CheckError as error:
        if "ran past" in str(error):
            return "hang"
        raise
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    if not any(line.startswith("test ") for line in lines):
        return "no start"
    if status == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines):
        return "pass"
    return "fail"


def main():
    parser = argparse.ArgumentParser(
        description="Hand-chosen mutants of the release 1.3 logic, each in a copy of the patched RTL and run "
                    "through every bench run of eco/design.json. Every mutant must fail at least one run, and "
                    "the unmutated copy must pass them all.")
    parser.add_argument("--out-dir", default=str(REPO / "build/eco/mutants"))
    parser.add_argument("--sim", help="simulator command template, else $SIM_SWEEP, else SIM_SWEEP in tools/tools.mk")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take; longer counts as a hang")
    parser.add_argument("--only", help="mutants whose name contains this text")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"eco mutants: FAIL: {error}")
        return 1


def check(arguments):
    out_dir = Path(arguments.out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    template = simulator_command("SIM_SWEEP", arguments.sim)
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]

    # DESIGN AND BENCH FILES
    rtl = [REPO / name for name in design["files"]]
    source = rtl[0].parent
    if any(path.parent != source for path in rtl):
        raise CheckError(f"the RTL files of {DESIGN.name} are not in one folder")
    missing = [str(path) for path in rtl if not path.exists()]
    if missing:
        raise CheckError(f"missing patched RTL (make eco-rtl): {', '.join(missing)}")
    text = "\n".join(path.read_text(errors="replace") for path in rtl)
    cells = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b", text)))
    masters = set(re.findall(r"\b(fakeram7_\w+)\b", text)) | set(cells)
    library = load_library()
    wrappers = out_dir / "cells.v"
    write_cell_wrappers(library, cells, wrappers)
    models = model_files_for(library, cells) + sram_models(masters) + [wrappers]
    bench_files = [REPO / name for name in bench["files"]]
    options = [f"--timescale {bench['timescale']}"] if bench.get("timescale") else []
    period = design["clocks"][0]["period_ns"]
    runs = [(entry.split() + [f"+period_ns={period}"]) for entry in bench["plusargs"]]
    names = [(re.findall(r"\+test=(\S+)", entry) or [f"run{index}"])[0]
             for index, entry in enumerate(bench["plusargs"])]
    if len(set(names)) != len(names):
        names = [f"run{index}" for index in range(len(runs))]

    mutants = [(name, edits) for name, edits in MUTANTS if not arguments.only or arguments.only in name]
    if not mutants:
        raise CheckError(f"no mutant's name contains '{arguments.only}'")
    variants = [("unmutated", [])] + mutants

    def copy_files(index):
        folder = out_dir / f"{index:02d}"
        return folder, models + [folder / "rtl" / path.name for path in rtl] + bench_files

    for index, (name, edits) in enumerate(variants):
        apply(source, out_dir / f"{index:02d}" / "rtl", edits, name)

    # RUNS
    jobs = [(index, run) for index in range(len(variants)) for run in range(len(runs))]

    def job(item):
        index, run = item
        folder, files = copy_files(index)
        return run_one(template, bench["top"], files, options, runs[run], folder, names[run], arguments.timeout)

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        verdicts = list(pool.map(job, jobs))
    results = {}
    for (index, run), verdict in zip(jobs, verdicts):
        results.setdefault(index, []).append(verdict)

    # VERDICT
    failures = []
    for index, (name, _) in enumerate(variants):
        verdict = results[index]
        unstarted = [names[run] for run, outcome in enumerate(verdict) if outcome == "no start"]
        if unstarted:
            failures.append(f"{name}: the simulator did not start {', '.join(unstarted)} (see {index:02d}/)")
        caught = [names[run] for run, outcome in enumerate(verdict) if outcome in ("fail", "hang")]
        if index == 0:
            print(f"unmutated: {len(verdict) - len(caught)} of {len(verdict)} runs pass")
            if caught:
                failures.append(f"the unmutated copy fails {', '.join(caught)}")
        else:
            outcome = f"caught by {len(caught)} runs: {', '.join(caught)}" if caught else "SURVIVED"
            print(f"{index:2d} {name}: " + ("did not start" if unstarted else outcome))
            if not caught and not unstarted:
                failures.append(f"mutant {index} ({name}) survived")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"eco mutants: FAIL, {len(failures)} problems")
        return 1
    print(f"eco mutants: PASS, all {len(mutants)} mutants caught, the unmutated copy passes {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
