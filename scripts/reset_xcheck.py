#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from scan_shift_sim import (REPO, CheckError, Netlist, load_library, model_files_for, run_simulator,
                            simulator_command, sram_models, write_cell_wrappers)

PORTS = [
    ("clk", "input", 1), ("rst_n", "input", 1), ("hclk", "input", 1), ("hresetn", "input", 1),
    ("tone_valid", "input", 1), ("tone_first", "input", 1), ("tone_last", "input", 1),
    ("tone_data", "input", 32), ("tone_ready", "output", 1),
    ("rpt_valid", "output", 1), ("rpt_ready", "input", 1), ("rpt_data", "output", 64),
    ("ahb_hsel", "input", 1), ("ahb_hwrite", "input", 1), ("ahb_hready", "input", 1),
    ("ahb_haddr", "input", 12), ("ahb_htrans", "input", 2), ("ahb_hsize", "input", 3),
    ("ahb_hwdata", "input", 32), ("ahb_hrdata", "output", 32),
    ("ahb_hreadyout", "output", 1), ("ahb_hresp", "output", 1),
    ("scan_en", "input", 1), ("scan_mode", "input", 1), ("scan_in", "input", 16), ("scan_out", "output", 16),
]
SIGNALS = ["tone_ready", "rpt_valid", "rpt_data", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"]
REGISTER_READS = [0x000, 0x004, 0x008, 0x00C, 0x010] + [0x100 + 0x10 * r + 4 * k for r in range(5) for k in range(3)]
ERROR_READS = [0x3F8, 0x002, 0x10C]

BENCH = """\
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real CLK_PERIOD = 1.01725;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HOLD = 0.2;
  localparam int CYCLES = {cycles};
  localparam int SYMBOL_TONES = 36;
  localparam bit ASSERT_COMPUTE = {assert_compute};
  localparam bit ASSERT_FABRIC = {assert_fabric};

{declarations}

  int checked [{signal_count}];
  int unknown [{signal_count}];
  real first_unknown [{signal_count}];
  string first_phase [{signal_count}];
  string phase = "power-on reset";
  bit in_reset = 1'b1;
  bit read_phase = 1'b0;
  int reads = 0;
  int okay_reads = 0;
  int error_reads = 0;
  int stuck = 0;
  int reports = 0;
  int seed = {seed};
  bit symbols_on = 1'b0;
  bit tone_taken = 1'b0;
  int tone_index = 0;

  {top} dut (
{connections}
  );

  // A single slave on the bus, so its own hreadyout is the bus hready. An unknown hreadyout counts as high
  // here to keep the input known, and is reported by the checks below.
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // CLOCKS
  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // TONE AND REPORT STREAM
  // Random tones until symbols_on, then whole symbols of SYMBOL_TONES tones with random gaps. A tone is held
  // until it transfers, which is seen in the middle of the cycle.
  always @(negedge clk) begin
    tone_taken = tone_valid === 1'b1 && tone_ready === 1'b1;
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      reports++;
    end
  end

  always @(posedge clk) begin
    #(HOLD);
    if (!symbols_on) begin
      tone_valid = $random(seed);
      tone_first = ($random(seed) & 15) == 0;
      tone_last = ($random(seed) & 15) == 0;
      tone_data = $random(seed);
    end else if (tone_taken || tone_valid !== 1'b1) begin
      if (tone_taken) begin
        tone_index = (tone_index + 1) % SYMBOL_TONES;
      end
      tone_valid = ($random(seed) & 3) != 0;
      tone_first = tone_index == 0;
      tone_last = tone_index == SYMBOL_TONES - 1;
      tone_data = $random(seed);
    end
    tone_taken = 1'b0;
    rpt_ready = $random(seed);
    scan_in = $random(seed);
  end

  // CHECKS
  task automatic sample(input int index, input logic [63:0] value, input bit is_unknown);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        first_phase[index] = phase;
      end
      if (unknown[index] < 3) begin
        $display("XCHECK unknown %s at %0.3f ns (%s%s): %h", signal_name(index), $realtime, phase,
                 in_reset ? ", reset asserted" : "", value);
      end
      unknown[index]++;
    end
  endtask

  function automatic string signal_name(input int index);
    case (index)
{signal_names}
      default: return "?";
    endcase
  endfunction

  always @(negedge clk) begin
    sample(0, tone_ready, $isunknown(tone_ready));
    sample(1, rpt_valid, $isunknown(rpt_valid));
    if (rpt_valid === 1'b1) begin
      sample(2, rpt_data, $isunknown(rpt_data));
    end
  end

  always @(negedge hclk) begin
    sample(3, ahb_hreadyout, $isunknown(ahb_hreadyout));
    sample(4, ahb_hresp, $isunknown(ahb_hresp));
    if (read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
      sample(5, ahb_hrdata, $isunknown(ahb_hrdata));
    end
  end

  // AHB MASTER
  task automatic wait_ready();
    int count;
    count = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b0) begin
        break;
      end
      count++;
      if (count == 200) begin
        $display("XCHECK stuck: ahb_hreadyout low for 200 hclk cycles at %0.3f ns", $realtime);
        stuck++;
        break;
      end
    end
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge hclk);
    #(HOLD);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'b010;
    wait_ready();
    @(posedge hclk);
    #(HOLD);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = $random(seed);
    ahb_hwdata = data;
    read_phase = !write;
    wait_ready();
    read_data = ahb_hrdata;
    $display("XCHECK %s 0x%03h %s %h %s", write ? "write" : "read", address, write ? "data" : "gives",
             write ? data : read_data, ahb_hresp === 1'b0 ? "OKAY" : ahb_hresp === 1'b1 ? "ERROR" : "unknown");
    if (!write) begin
      reads++;
      if (ahb_hresp === 1'b0) begin
        okay_reads++;
      end else if (ahb_hresp === 1'b1) begin
        error_reads++;
      end
    end
    @(posedge hclk);
    #(HOLD);
    read_phase = 1'b0;
  endtask

  task automatic read_registers();
    logic [31:0] value;
{register_reads}
  endtask

  // Resource 0 over tones 0 to 35, then a commit, polled until it is no longer outstanding
  task automatic configure();
    logic [31:0] value;
    access(1'b1, 12'h100, 32'h8024_0000, value);
    access(1'b1, 12'h104, 32'h0002_0003, value);
    access(1'b1, 12'h108, 32'h0000_0005, value);
    access(1'b1, 12'h004, 32'h0, value);
    for (int poll = 0; poll < 200; poll++) begin
      access(1'b0, 12'h008, 32'h0, value);
      if (value[0] !== 1'b1) begin
        break;
      end
    end
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    for (int index = 0; index < {signal_count}; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
    end

    // POWER-ON RESET
    // Every input, the resets included, holds its value from time 0 without an event there. Both resets stay
    // low for their minimum lengths and are released apart, hresetn right after an hclk edge as AHB-Lite asks.
    fork
      begin
        repeat (32) @(posedge clk);
        #(HOLD);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        #(HOLD);
        hresetn = 1'b1;
      end
    join
    in_reset = 1'b0;
    phase = "after power-on reset";
    run_cycles(40);
    read_registers();
    access(1'b1, 12'h00C, 32'h1f, value);
    symbols_on = 1'b1;
    configure();
    read_registers();
    run_cycles(CYCLES);

    // FABRIC RESET ALONE
    if (ASSERT_FABRIC) begin
      @(posedge hclk);
      #0.9;
      hresetn = 1'b0;
      in_reset = 1'b1;
      phase = "fabric reset alone";
      repeat (8) @(posedge hclk);
      #(HOLD);
      hresetn = 1'b1;
      in_reset = 1'b0;
      phase = "after fabric reset";
      run_cycles(20);
      read_registers();
      configure();
      run_cycles(CYCLES);
    end

    // COMPUTE RESET ALONE
    if (ASSERT_COMPUTE) begin
      @(posedge clk);
      #0.3;
      rst_n = 1'b0;
      in_reset = 1'b1;
      phase = "compute reset alone";
      repeat (32) @(posedge clk);
      #(HOLD);
      rst_n = 1'b1;
      in_reset = 1'b0;
      phase = "after compute reset";
      run_cycles(40);
      read_registers();
      configure();
      run_cycles(CYCLES);
    end

    // RESULTS
    for (int index = 0; index < {signal_count}; index++) begin
      $display("XCHECK signal %s checked %0d unknown %0d first %0.3f %s", signal_name(index), checked[index],
               unknown[index], unknown[index] ? first_unknown[index] : -1.0,
               unknown[index] ? first_phase[index] : "-");
    end
    $display("XCHECK reads %0d okay %0d error %0d stuck %0d reports %0d", reads, okay_reads, error_reads, stuck,
             reports);
    $display("XCHECK done at %0.3f ns", $realtime);
    $finish;
  end

endmodule
"""


def bench_text(arguments, top):
    start = {"rst_n": "!ASSERT_COMPUTE", "hresetn": "!ASSERT_FABRIC", "ahb_hsize": "3'b010"}
    declarations = []
    connections = []
    for name, direction, width in PORTS:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and name != "ahb_hready":
            value = start.get(name, "'0")
            declarations.append(f"  logic {vector}{name} = {value};")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    names = "\n".join(f'      {index}: return "{name}";' for index, name in enumerate(SIGNALS))
    reads = []
    for address in REGISTER_READS + ERROR_READS:
        reads.append(f"    access(1'b0, 12'h{address:03x}, 32'h0, value);")
    return BENCH.format(
        cycles=arguments.cycles, seed=arguments.seed, top=top, signal_count=len(SIGNALS),
        assert_compute=int("rst_n" not in arguments.no_assert),
        assert_fabric=int("hresetn" not in arguments.no_assert),
        declarations="\n".join(declarations), connections=",\n".join(connections), signal_names=names,
        register_reads="\n".join(reads))


def rtl_file_list():
    result = subprocess.run([sys.executable, str(REPO / "scripts/rtl_files.py")], capture_output=True, text=True,
                            cwd=REPO)
    if result.returncode != 0:
        raise CheckError(f"no RTL file list: {result.stderr.strip()}")
    files = [REPO / name for name in result.stdout.split()]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CheckError(f"missing RTL files: {', '.join(missing)}")
    return files


def main():
    parser = argparse.ArgumentParser(
        description="Four-state simulation of the reset sequence: no control output may be unknown.",
        epilog="--no-assert hresetn (or rst_n) leaves that reset high throughout, a negative test that must fail.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="synthesized or placed netlist")
    source.add_argument("--rtl", action="store_true", help="the RTL, in the order scripts/rtl_files.py gives")
    parser.add_argument("--top", default="cli_rsrp")
    parser.add_argument("--out-dir")
    parser.add_argument("--cycles", type=int, default=300, help="clk cycles checked after each release")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-assert", action="append", default=[], choices=["rst_n", "hresetn"])
    parser.add_argument("--sim", help="simulator command template, else $SIM_GATE (netlist) or $SIM (RTL), "
                                      "else the same variable in tools/tools.mk")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"reset xcheck: FAIL: {error}")
        return 1


def check(arguments):
    kind = "rtl" if arguments.rtl else "netlist"
    out_dir = Path(arguments.out_dir or REPO / f"build/checks/reset_xcheck_{kind}").resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    library = load_library()
    wrappers = out_dir / "cells.v"

    # DESIGN FILES
    if arguments.netlist:
        netlist = Netlist(arguments.netlist, arguments.top, library)
        ports = {name: (direction, 1 if span is None else abs(span[0] - span[1]) + 1)
                 for name, direction, span in netlist.ports}
        expected = {name: (direction, width) for name, direction, width in PORTS}
        if ports != expected:
            different = sorted(set(ports.items()) ^ set(expected.items()))
            raise CheckError(f"netlist ports differ from the interface: {different}")
        masters = netlist.masters()
        cells = [master for master in masters if not master.startswith("fakeram")]
        design = [Path(arguments.netlist).resolve()]
        variable = "SIM_GATE"
    else:
        design = rtl_file_list()
        text = "\n".join(path.read_text(errors="replace") for path in design)
        cells = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b", text)))
        masters = set(re.findall(r"\b(fakeram7_\w+)\b", text)) | set(cells)
        variable = "SIM"
    write_cell_wrappers(library, cells, wrappers)
    files = model_files_for(library, cells) + sram_models(masters) + [wrappers] + design

    # BENCH
    bench_path = out_dir / "reset_xcheck_tb.sv"
    bench_path.write_text(bench_text(arguments, arguments.top))
    file_list = out_dir / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files + [bench_path]))
    template = simulator_command(variable, arguments.sim)
    log_path = out_dir / "simulation.log"
    status, log = run_simulator(template, "reset_xcheck_tb", file_list, out_dir, log_path, arguments.timeout)

    # REPORT
    failures = []
    source = "RTL" if arguments.rtl else Path(arguments.netlist).resolve()
    print(f"design {source}")
    if arguments.no_assert:
        print(f"not asserted: {', '.join(arguments.no_assert)}")
    for line in re.findall(r"^.*XCHECK (?:unknown|stuck).*$", log, re.M):
        print(line[line.index("XCHECK") + 7:])
    print(f"{'signal':<14} {'checked':>8} {'unknown':>8}  first unknown")
    results = re.findall(r"XCHECK signal (\w+) checked (\d+) unknown (\d+) first (\S+) (.*)$", log, re.M)
    for name, checked, unknown, first, phase in results:
        where = f"{float(first):.3f} ns, {phase.strip()}" if int(unknown) else "-"
        print(f"{name:<14} {int(checked):>8} {int(unknown):>8}  {where}")
        if int(unknown):
            failures.append(f"{name} unknown")
        elif int(checked) == 0:
            failures.append(f"{name} never checked")
    if len(results) != len(SIGNALS):
        failures.append(f"no results from the simulator (exit {status}), see {log_path}")
    reads = re.search(r"XCHECK reads (\d+) okay (\d+) error (\d+) stuck (\d+) reports (\d+)", log)
    if reads:
        print(f"register reads: {reads.group(1)}, OKAY {reads.group(2)}, ERROR {reads.group(3)}; "
              f"reports taken: {reads.group(5)}")
        if int(reads.group(4)):
            failures.append(f"bus stuck {reads.group(4)} times")
    if "XCHECK done" not in log:
        failures.append(f"simulation did not finish (exit {status}), see {log_path}")
    if failures:
        print(f"reset xcheck: FAIL ({'; '.join(failures)})")
        return 1
    print("reset xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
