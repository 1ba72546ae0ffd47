#!/usr/bin/env python3
"""Idle against workload power of Voltri-IPF."""

import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_models  # noqa: E402

KEY = "idle_power_pct"
LIMIT_PCT = 15.0
SDC = Path("constraints/func.sdc")
RUNS = {
    "idle": ("idle_start_ns", "idle_end_ns"),
    "workload": ("window_start_ns", "window_end_ns"),
}
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")

HARNESS = """`timescale 1ns/1ps

module power_harness;
  ipf_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;

  // Dump the netlist's nets over the window only, then stop
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns) &&
        $value$plusargs("dump_file=%s", dump_file)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(1, power_harness.bench.dut);
      #(to_ns - from_ns);
      $display("DUMP DONE %0.1f %0.1f", from_ns, to_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
"""

POWER_SESSION = """
read_db {odb}
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
source {setrc}

# Propagate the clock only once a tree drives the registers
set tree 1
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {{
  set master [[$iterm getInst] getMaster]
  if {{![$iterm isOutputSignal] && ([$master isSequential] || [$master isBlock])}} {{
    set tree 0
  }}
}}
puts "CLOCK TREE $tree"
set clock_tree_built $tree
read_sdc {sdc}
if {{$tree}} {{
  set_propagated_clock [all_clocks]
}}
{parasitics}
read_vcd -scope {scope} {vcd}
report_power
puts "SESSION DONE"
"""


class Miss(Exception):
    pass


def bench_settings(design_path):
    design = json.loads(design_path.read_text())
    bench = design.get("bench") or {}
    files = bench.get("files")
    if not files or bench.get("top") != "ipf_tb":
        raise Miss(f"{design_path} names no bench ipf_tb")
    period = design["clocks"][0]["period_ns"]
    return files, period


def build(netlist, design_path, out, timeout):
    """Compile the bench, the harness and the netlist with Verilator."""
    models = netlist_models.prepare(netlist, out / "models", fix_or_write=True)
    files, period = bench_settings(design_path)
    harness = out / "power_harness.sv"
    netlist_models.write_if_changed(harness, HARNESS)
    binary = out / "obj_dir" / "Vpower_harness"
    command = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "power_harness", "-j", "4", "--build-jobs", "4",
               "--Mdir", str(out / "obj_dir"), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"] + \
        models + [str(Path(netlist).resolve())] + files + [str(harness)]
    # Keep the last build when its command and inputs are unchanged
    stamp = out / "build.cmd"
    inputs = [Path(name) for name in command if Path(name).is_file()]
    if binary.is_file() and stamp.is_file() and stamp.read_text() == " ".join(command) and \
            all(path.stat().st_mtime < binary.stat().st_mtime for path in inputs):
        print(f"idle_power: netlist bench unchanged, {binary} kept", flush=True)
        return binary, period
    stamp.unlink(missing_ok=True)
    started = time.monotonic()
    status = netlist_models.run(command, out / "build.log", timeout)
    if status != 0 or not binary.is_file():
        raise Miss(f"Verilator build failed ({'time-out' if status is None else status}), log in {out / 'build.log'}")
    stamp.write_text(" ".join(command))
    print(f"idle_power: built the netlist bench in {time.monotonic() - started:.0f} s", flush=True)
    return binary, period


def simulate(binary, run, period, out, timeout):
    """Run the bench once for its window, then again dumping the window."""
    log = out / f"{run}.log"
    plusargs = [f"+test={run}", f"+period_ns={period}"]
    status = netlist_models.run([str(binary.resolve())] + plusargs, log, timeout)
    text = log.read_text()
    if status != 0 or not re.search(r"^BENCH PASS\s*$", text, flags=re.M) or "BENCH FAIL" in text:
        raise Miss(f"the {run} run did not pass on the netlist ({'time-out' if status is None else status}), "
                   f"log in {log}")
    window = []
    for name in RUNS[run]:
        found = re.search(rf"^FIGURE {name} ([0-9.]+)\s*$", text, flags=re.M)
        if not found:
            raise Miss(f"the {run} run printed no FIGURE {name}")
        window.append(float(found.group(1)))
    if window[1] <= window[0]:
        raise Miss(f"the {run} window {window[0]} to {window[1]} ns is empty")
    print(f"idle_power: {run} passed on the netlist, window {window[0]:.1f} to {window[1]:.1f} ns", flush=True)

    directory = out / run
    directory.mkdir(exist_ok=True)
    dump_log = directory / "dump.log"
    produced = directory / "window.vcd"
    produced.unlink(missing_ok=True)
    status = netlist_models.run([str(binary.resolve())] + plusargs +
                                [f"+dump_from_ns={window[0]}", f"+dump_to_ns={window[1]}", f"+dump_file={produced}"],
                                dump_log, timeout)
    if status != 0 or "DUMP DONE" not in dump_log.read_text():
        raise Miss(f"the {run} dump run failed, log in {dump_log}")
    if not produced.is_file():
        raise Miss(f"the {run} dump run wrote no {produced}")
    vcd = directory / "activity.vcd"
    rebase(produced, vcd, window[0])
    produced.unlink()
    return window, vcd


def rebase(source, target, from_ns):
    """Move the window to time 0, so the timer divides toggles by the window alone."""
    header = []
    scale = None
    with open(source) as reader, open(target, "w") as writer:
        offset = None
        for line in reader:
            if offset is None:
                header.append(line)
                found = re.search(r"\b(\d+)\s*(s|ms|us|ns|ps|fs)\b", line) if "$timescale" in "".join(header[-3:]) \
                    else None
                if found and scale is None:
                    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
                    scale = int(found.group(1)) * units[found.group(2)]
                if line.startswith("#"):
                    if scale is None:
                        raise Miss("the dump has no timescale")
                    offset = int(line[1:])
                    if abs(offset * scale - from_ns) > 1.0:
                        raise Miss(f"the dump starts at {offset * scale} ns, not {from_ns} ns")
                    writer.write("".join(header[:-1]))
                    writer.write("#0\n")
                continue
            if line.startswith("#"):
                writer.write(f"#{int(line[1:]) - offset}\n")
            else:
                writer.write(line)
    if offset is None:
        raise Miss(f"{source} holds no time step")


def dut_scope(vcd):
    scopes = []
    with open(vcd) as reader:
        for line in reader:
            line = line.strip()
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var") and scopes and scopes[-1] == "dut":
                return "/".join(scopes)
            elif line.startswith("$enddefinitions"):
                break
    raise Miss(f"{vcd} has no dut scope")


def power(run, odb, vcd, spef, out, timeout):
    """Standard-cell power over the window from the dump."""
    libraries = [name.replace("_SS_", "_TT_") for name in os.environ.get("LIB_FILES", "").split()]
    libraries += os.environ.get("MACRO_LIB_FILES", "").split()
    if not libraries:
        raise Miss("LIB_FILES and MACRO_LIB_FILES are not set; run through make")
    missing = [name for name in libraries if not Path(name).is_file()]
    if missing:
        raise Miss(f"missing Liberty {missing[0]}")
    setrc = Path(os.environ.get("PLATFORM_DIR", "")) / "setRC.tcl"
    if not setrc.is_file():
        raise Miss(f"no {setrc}; run through make")
    script = out / run / "power.tcl"
    script.write_text(POWER_SESSION.format(setrc=setrc,
        odb=odb.resolve(), libs=" ".join(libraries), sdc=SDC, scope=dut_scope(vcd), vcd=vcd.resolve(),
        parasitics=f"read_spef {spef.resolve()}" if spef else "estimate_parasitics -placement"))
    log = out / run / "power.log"
    status = netlist_models.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                                log, timeout)
    text = log.read_text()
    if status != 0 or "SESSION DONE" not in text:
        raise Miss(f"the {run} power session failed, log in {log}")
    tree = re.search(r"^CLOCK TREE ([01])$", text, flags=re.M)
    if not tree:
        raise Miss(f"no clock tree report in {log}")
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    if not annotated or int(annotated.group(1)) == 0:
        raise Miss(f"the {run} dump annotated no pin activity, log in {log}")
    groups = {}
    for name in STANDARD_GROUPS + ("Macro", "Pad", "Total"):
        found = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, flags=re.M)
        if not found:
            raise Miss(f"no {name} row in {log}")
        try:
            groups[name] = float(found.group(4))
        except ValueError:
            raise Miss(f"cannot parse the {name} row in {log}")
    standard = sum(groups[name] for name in STANDARD_GROUPS)
    print(f"  {run:8} sequential {groups['Sequential'] * 1e3:8.3f} mW, combinational "
          f"{groups['Combinational'] * 1e3:8.3f} mW, clock {groups['Clock'] * 1e3:8.3f} mW, "
          f"macros {groups['Macro'] * 1e3:8.3f} mW (left out), clock "
          f"{'propagated' if tree.group(1) == '1' else 'ideal, no tree'}, {annotated.group(1)} pins annotated",
          flush=True)
    if standard <= 0:
        raise Miss(f"the {run} standard-cell power is zero")
    return standard


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path("build/ipf/final/ipf.v"))
    parser.add_argument("--odb", type=Path, help="default: ipf.odb beside the netlist")
    parser.add_argument("--spef", type=Path, help="default: ipf.spef beside the netlist, if there is one")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="names the bench to run")
    parser.add_argument("--out", type=Path, default=Path("build/ipf/idle_power"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--result", type=Path, help="file for the result line")
    arguments = parser.parse_args()
    out = arguments.out.resolve()

    try:
        for tool in ("verilator", "openroad"):
            netlist_models.need_tool(tool)
        for path in (arguments.netlist, SDC, arguments.design):
            if not path.is_file():
                raise Miss(f"{path} is missing")
        odb = arguments.odb or arguments.netlist.parent / "ipf.odb"
        if not odb.is_file():
            raise Miss(f"database {odb} is missing")
        spef = arguments.spef or arguments.netlist.parent / "ipf.spef"
        if arguments.spef and not spef.is_file():
            raise Miss(f"SPEF {spef} is missing")
        spef = spef if spef.is_file() else None
        print(f"idle_power: {arguments.netlist}, parasitics "
              f"{spef if spef else 'not extracted, so wire load is estimated from placement'}", flush=True)

        # Simulate both runs on the netlist and time each window's activity
        out.mkdir(parents=True, exist_ok=True)
        binary, period = build(arguments.netlist, arguments.design, out, arguments.timeout)
        figures = {}
        for run in RUNS:
            window, vcd = simulate(binary, run, period, out, arguments.timeout)
            figures[run] = power(run, odb, vcd, spef, out, arguments.timeout)
        ratio = 100.0 * figures["idle"] / figures["workload"]
    except (Miss, netlist_models.ModelError) as error:
        print(f"idle_power: ERROR: {error}", flush=True)
        line = f"{KEY} unmeasured"
        ratio = None

    if ratio is not None:
        line = f"{KEY} {ratio:.2f}"
        print(f"idle_power: standard cells idle {figures['idle'] * 1e3:.3f} mW, workload "
              f"{figures['workload'] * 1e3:.3f} mW, ratio {ratio:.2f}%, limit {LIMIT_PCT:g}%", flush=True)
    if arguments.result:
        arguments.result.parent.mkdir(parents=True, exist_ok=True)
        arguments.result.write_text(line + "\n")
    print(line, flush=True)
    if ratio is None:
        sys.exit(2)
    passed = ratio <= LIMIT_PCT
    print(f"idle_power: {'PASS' if passed else 'FAIL'}", flush=True)
    sys.exit(0 if passed else 1)


main()
