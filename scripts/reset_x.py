#!/usr/bin/env python3
"""Four-state reset check: no control output unknown once reset has acted."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import module_names, read_netlists, write_cell_library  # noqa: E402

# Control outputs of the partitions, by name; data, tags, lines, ids and qualifiers are left out.
CONTROL = re.compile(r"(valid|ready|ack|credit|rsv_now|rsv_next|req_write)$|^ev_")


def run(command, work, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    with open(log_path) as log:
        return result.returncode, log.read()


# Partition stimulus
# A partition's netlist replays the inputs that one of its instances saw in the top's RTL run, its reset
# included, so that every port keeps its protocol. Unknown payload bits are replayed as 0, since gates are
# pessimistic about unknown inputs that a valid bit masks.

def input_ports(module):
    return [(port, module.ports[port][1]) for port in module.port_order
            if module.ports[port][0] == "input" and port != "clk"]


def write_recorder(path, recordings):
    lines = ["`timescale 1ns/1ps", "module reset_x_recorder;", "  integer files [string];", "  initial begin"]
    for instance, module, out in recordings:
        lines.append(f'    files["{instance}"] = $fopen("{out}", "w");')
    lines += ["  end", "  always @(negedge reset_x_harness.clk) begin"]
    for instance, module, out in recordings:
        fields = ", ".join(f"reset_x_harness.dut.{instance}.{port}" for port, _ in input_ports(module))
        lines.append(f'    $fwrite(files["{instance}"], "%b\\n", {{{fields}}});')
    lines += ["  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_replay_harness(path, module, stimulus):
    inputs = input_ports(module)
    total = sum((w[0] - w[1] + 1) if w else 1 for _, w in inputs)
    controls = []
    lines = ["`timescale 1ns/1ps", "module reset_x_harness;", "  logic clk = 1'b0;", "  always #0.625 clk = ~clk;"]
    for port in module.port_order:
        direction, width = module.ports[port]
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if port == "clk":
            continue
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{port};")
        if direction == "output" and CONTROL.search(port):
            controls.append(port)
    lines.append(f"  {module.name} dut (" + ", ".join(f".{p}({p})" for p in module.port_order) + ");")
    lines += [f"  logic [{total - 1}:0] vector;", "  integer file;", "  integer cycle = 0;", "  integer unknowns = 0;",
              "  integer checks = 0;", "  integer active = 0;", "  bit in_reset = 0;", "  bit checked = 0;", "  initial begin",
              f'    file = $fopen("{stimulus}", "r");',
              "    while ($fscanf(file, \"%b\\n\", vector) == 1) begin",
              "      for (int i = 0; i < $bits(vector); i++) if (vector[i] !== 1'b1) vector[i] = 1'b0;",
              "      {" + ", ".join(port for port, _ in inputs) + "} = vector;",
              "      if (rst) in_reset = 1;",
              "      #0.5;",
              "      if (checked) begin"]
    for port in controls:
        lines += ["        checks++;", f"        if ($isunknown({port})) begin", "          unknowns++;",
                  f'          if (unknowns <= 20) $display("RESETX unknown {port} = %b at clk cycle %0d", {port}, cycle);',
                  "        end", f"        active += ({port} !== '0);"]
    lines += ["      end", "      @(negedge clk);", "      cycle++;", "      if (in_reset && !rst) checked = 1;", "    end",
              '    $display("RESETX %0d cycles replayed, %0d checks, %0d with a control output not 0, %0d unknown", cycle, checks, active, unknowns);',
              '    if (cycle < 100 || !checked) $error("RESET X FAIL: stimulus too short or reset never released");',
              '    else if (unknowns > 0) $error("RESET X FAIL: %0d unknown control outputs after reset", unknowns);',
              '    else $display("RESET X PASS");', "    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return controls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files, package first")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL, for a faulted run")
    parser.add_argument("--harness", help="harness of the RTL top")
    parser.add_argument("--netlist", help="placed netlist of a partition")
    parser.add_argument("--top", help="partition of the netlist")
    parser.add_argument("--instance", help="instance of the partition in the top, whose inputs are replayed")
    parser.add_argument("--kit-models", help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    started = time.time()
    if os.path.exists(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    models = [os.path.abspath(path) for path in args.models]
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
        modules = read_netlists([netlist])
        harness = os.path.join(args.work, "reset_x_harness.sv")
        if args.instance:
            # Top RTL run that records the instance's inputs
            stimulus = os.path.join(args.work, "stimulus.txt")
            recorder = os.path.join(args.work, "reset_x_recorder.sv")
            write_recorder(recorder, [(args.instance, modules[args.top], stimulus)])
            record_list = os.path.join(args.work, "record.f")
            with open(record_list, "w") as handle:
                handle.write("\n".join([os.path.abspath(p) for p in args.rtl] + models +
                                       [os.path.abspath(args.harness), recorder]) + "\n")
            code, text = run(args.simulate.split() + [record_list, str(args.seed), "reset_x_harness",
                                                      "reset_x_recorder"],
                             args.work, os.path.join(args.work, "record.log"))
            if code != 0 or "RESET X PASS" not in text:
                raise SystemExit(f"FAIL: the top's RTL run that records {args.instance} failed, see record.log")
            controls = write_replay_harness(harness, modules[args.top], stimulus)
        else:
            raise SystemExit("FAIL: a partition's netlist needs --instance, whose inputs it replays")
        cells = os.path.join(args.work, "cells.v")
        write_cell_library(args.kit_models, [netlist], module_names(models), cells)
        sources = [cells] + models + [netlist, harness]
        subject = f"{args.top} placed netlist" + (f" with the inputs of {args.instance}" if args.instance else "")
    else:
        sources = [os.path.abspath(path) for path in args.rtl]
        if args.patch:
            # Faulted copy: the patch names files as rtl/NAME
            copy = os.path.join(args.work, "rtl")
            os.makedirs(copy)
            for path in sources:
                shutil.copy(path, copy)
            code, text = run(["patch", "-p1", "-i", os.path.abspath(args.patch)], args.work,
                             os.path.join(args.work, "patch.log"))
            if code != 0:
                print(text)
                raise SystemExit("FAIL: the patch does not apply")
            sources = [os.path.join(copy, os.path.basename(path)) for path in sources]
        sources = sources + models + [os.path.abspath(args.harness)]
        controls = ["ld*_req_ready", "ld*_rsp_valid", "st_req_ready", "l2_req_valid", "l2_req_write", "reg_ack"]
        subject = "diadem_l1d RTL" + (" with " + os.path.basename(args.patch) if args.patch else "")
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    command = args.simulate.split() + [file_list, str(args.seed), "reset_x_harness"]
    log_path = os.path.join(args.work, "sim.log")
    code, text = run(command, args.work, log_path)
    lines = [line for line in text.splitlines() if "RESETX" in line or "RESET X" in line]
    passed = code == 0 and "RESET X PASS" in text
    elapsed = time.time() - started
    with open(args.report, "w") as report:
        report.write(f"reset check of {subject}, seed {args.seed}\n")
        report.write(f"control outputs: {', '.join(controls)}\n")
        report.write("\n".join(lines) + "\n")
        if not lines:
            report.write(f"FAIL simulation gave no result (exit {code}), see {log_path}\n")
        verdict = "PASS" if passed else "FAIL"
        report.write(f"RESET X {verdict} {subject} ({elapsed:.0f} s)\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
