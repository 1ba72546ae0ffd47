#!/usr/bin/env python3
"""Scan shift simulation for Voltri-IPF."""

import argparse
import random
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_models  # noqa: E402

CHAINS = 8
EXTRA_BITS = 300
PERIOD_NS = 10.0
BUFFERS = re.compile(r"^(BUF|HB[0-9]|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTERS = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
FLIP_FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")


class Miss(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    """Read 'chain position instance' lines (or 'chain instance', in shift order)."""
    if not path.is_file():
        raise Miss(f"no chain list {path}")
    chains = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        try:
            chain = int(fields[0])
            # The final stage adds a fourth field, the inverters from scan_in
            if len(fields) in (3, 4):
                position = int(fields[1])
                instance = fields[2]
            elif len(fields) == 2:
                position = len(chains[chain])
                instance = fields[1]
            else:
                raise ValueError
            if len(fields) == 4:
                int(fields[3])
        except ValueError:
            raise Miss(f"{path}:{number}: cannot parse '{line}'")
        if position != len(chains[chain]):
            raise Miss(f"{path}:{number}: chain {chain} position {position} out of order")
        chains[chain].append(plain(instance))
    if sorted(chains) != list(range(CHAINS)):
        raise Miss(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return [chains[index] for index in range(CHAINS)]


def read_netlist(path):
    """Return instance masters, instance pins and the loads of each net, with assigns as aliases."""
    text = Path(path).read_text()
    masters = {}
    pins = {}
    loads = defaultdict(list)
    alias = {}
    body = text.split(";")
    for statement in body:
        statement = statement.strip()
        found = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if found:
            alias[plain(found.group(1))] = plain(found.group(2))
            continue
        found = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not found or found.group(1) in ("module", "input", "output", "wire"):
            continue
        master, instance = found.group(1), plain(found.group(2))
        masters[instance] = master
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", found.group(3)):
            net = plain(net)
            if net:
                connections[pin] = net
                loads[net].append((instance, pin))
        pins[instance] = connections
    return masters, pins, loads, alias


def trace(chain, members, netlist):
    """Follow the chain from its scan_in port; return the number of inversions to scan_out."""
    masters, pins, loads, alias = netlist
    drives = defaultdict(list)
    for target, source in alias.items():
        drives[source].append(target)
    net = f"scan_in[{chain}]"
    inversions = 0
    for position, member in enumerate(members + [None]):
        # Walk buffers and inverters to the next scan input or to the port
        frontier = [(net, 0)]
        found = None
        seen = set()
        while frontier and found is None:
            current, flips = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if member is None and current == f"scan_out[{chain}]":
                found = ("port", flips)
                break
            for target in drives.get(current, []):
                frontier.append((target, flips))
            for instance, pin in loads.get(current, []):
                master = masters[instance]
                if pin == "SI" and SCAN_FLOP.match(master):
                    if instance == member:
                        found = (instance, flips)
                        break
                elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                    output = pins[instance].get("Y")
                    if output:
                        frontier.append((output, flips + (1 if INVERTERS.match(master) else 0)))
        where = "scan_out" if member is None else f"position {position} ({member})"
        if found is None:
            raise Miss(f"chain {chain}: the netlist does not connect {net} to {where}")
        inversions += found[1]
        if member is not None:
            if member not in masters or not SCAN_FLOP.match(masters[member]):
                raise Miss(f"chain {chain}: {member} is not a scan flop in the netlist")
            net = pins[member].get("QN")
            if net is None:
                raise Miss(f"chain {chain}: {member} has no QN net")
            inversions += 1
    return inversions


def write_bench(path, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "  logic clk = 1'b0;",
             "  logic [7:0] scan_in = '0;", "  wire [7:0] scan_out;", f"  logic [7:0] pattern [0:{cycles - 1}];",
             "", "  ipf dut (", "    .clk(clk),", "    .rst_n(1'b1),", "    .scan_en(1'b1),",
             "    .scan_in(scan_in),", "    .scan_out(scan_out),"]
    inputs = {"miss_valid": 1, "miss_kind": 2, "miss_line": 42, "miss_slot": 4, "miss_context": 16,
              "btb_ready": 1, "fill_valid": 1, "fill_tag": 6, "fill_data": 512, "prefetch_ready": 1,
              "reg_req": 1, "reg_write": 1, "reg_addr": 12, "reg_wdata": 32}
    outputs = ["miss_ready", "btb_valid", "btb_record", "prefetch_valid", "prefetch_line", "prefetch_tag",
               "reg_ack", "reg_rdata"]
    for name, width in inputs.items():
        lines.append(f"    .{name}({width}'d0),")
    lines += [f"    .{name}()," for name in outputs[:-1]] + [f"    .{outputs[-1]}()", "  );", ""]
    half = PERIOD_NS / 2
    lines += [
        "  // Shift one bit a cycle and print what leaves each chain",
        "  initial begin",
        '    $readmemb("patterns.txt", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        f"      #{half} clk = 1'b1;",
        f"      #{half} clk = 1'b0;",
        '      $display("OUT %0d %b", cycle, scan_out);',
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    (path.parent / "patterns.txt").write_text(
        "".join("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
                for cycle in range(cycles)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path("build/ipf/final/ipf.v"))
    parser.add_argument("--chains", type=Path, help="default: chains.txt beside the netlist")
    parser.add_argument("--out", type=Path, default=Path("build/ipf/scan_check"))
    parser.add_argument("--timeout", type=int, default=60, help="seconds for the shift")
    parser.add_argument("--build-timeout", type=int, default=900, help="seconds for the build")
    parser.add_argument("--result", type=Path, help="file for the result line")
    arguments = parser.parse_args()
    chains_path = arguments.chains or arguments.netlist.parent / "chains.txt"
    out = arguments.out.resolve()
    key = "scan_shift_errors"

    try:
        for tool in ("verilator",):
            netlist_models.need_tool(tool)
        if not arguments.netlist.is_file():
            raise Miss(f"no netlist {arguments.netlist}")

        # Read the chain list and follow every chain in the netlist
        chains = read_chains(chains_path)
        lengths = [len(chain) for chain in chains]
        print(f"scan_check: {chains_path}: lengths {' '.join(map(str, lengths))}", flush=True)
        netlist = read_netlist(arguments.netlist)
        print(f"scan_check: {arguments.netlist}: {len(netlist[0])} instances", flush=True)
        scan_flops = {name for name, master in netlist[0].items() if SCAN_FLOP.match(master)}
        plain_flops = sorted(name for name, master in netlist[0].items()
                             if FLIP_FLOP.match(master) and not SCAN_FLOP.match(master))
        if plain_flops:
            raise Miss(f"{len(plain_flops)} flip-flops are not scan flops, the first {plain_flops[0]}")
        print(f"scan_check: every one of {len(scan_flops)} flip-flops is a scan flop", flush=True)
        listed = [name for chain in chains for name in chain]
        if len(set(listed)) != len(listed):
            raise Miss("a flop is listed twice in the chain list")
        if set(listed) != scan_flops:
            raise Miss(f"the chain list has {len(set(listed))} flops, the netlist {len(scan_flops)} scan flops, "
                       f"{len(scan_flops - set(listed))} of them unlisted")
        parity = []
        traced_misses = []
        for chain, members in enumerate(chains):
            try:
                inversions = trace(chain, members, netlist)
                parity.append(inversions % 2)
                print(f"scan_check: chain {chain}: {len(members)} flops, {inversions} inversions", flush=True)
            except Miss as error:
                # Keep simulating, with each flop inverting once, so the shift shows the fault too
                traced_misses.append(str(error))
                parity.append(len(members) % 2)
                print(f"scan_check: FAIL {error}", flush=True)

        # Build the models and the shift bench
        out.mkdir(parents=True, exist_ok=True)
        models = netlist_models.prepare(arguments.netlist, out / "models")
        cycles = max(lengths) + EXTRA_BITS
        generator = random.Random(20261220)
        patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
        bench = out / "scan_shift_tb.sv"
        write_bench(bench, patterns, cycles)

        # Compile and run the shift; Verilator runs it in seconds where Icarus takes minutes
        started = time.monotonic()
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_shift_tb", "-j", "4", "--build-jobs", "4", "--Mdir", str(out / "obj_dir"),
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + \
            models + [str(arguments.netlist.resolve()), str(bench)]
        status = netlist_models.run(command, out / "build.log", arguments.build_timeout)
        binary = out / "obj_dir" / "Vscan_shift_tb"
        if status != 0 or not binary.is_file():
            raise Miss(f"Verilator build failed ({'time-out' if status is None else status}), "
                       f"log in {out / 'build.log'}")
        print(f"scan_check: built in {time.monotonic() - started:.0f} s", flush=True)
        started = time.monotonic()
        status = netlist_models.run([str(binary)], out / "run.log", arguments.timeout, cwd=out)
        elapsed = time.monotonic() - started
        if status != 0:
            raise Miss(f"the shift failed ({'time-out' if status is None else status}) after {elapsed:.1f} s, "
                       f"log in {out / 'run.log'}")
        print(f"scan_check: shifted {cycles} cycles in {elapsed:.1f} s", flush=True)

        # Compare each bit that leaves a chain once it has passed every flop
        samples = {}
        for line in (out / "run.log").read_text().splitlines():
            found = re.match(r"^OUT (\d+) ([01xz]{8})$", line)
            if found:
                samples[int(found.group(1))] = found.group(2)[::-1]
        if "SHIFT DONE" not in (out / "run.log").read_text() or len(samples) != cycles:
            raise Miss(f"the shift printed {len(samples)} of {cycles} cycles")
        errors = 0
        for chain in range(CHAINS):
            length = lengths[chain]
            wrong = []
            for cycle in range(length - 1, cycles):
                expected = patterns[chain][cycle - length + 1] ^ parity[chain]
                if samples[cycle][chain] != str(expected):
                    wrong.append(cycle)
            checked = cycles - length + 1
            state = "ok  " if not wrong else "FAIL"
            detail = f", first at cycle {wrong[0]} ({samples[wrong[0]][chain]})" if wrong else ""
            print(f"  {state} chain {chain}: {length} flops, {'inverting' if parity[chain] else 'non-inverting'}, "
                  f"{checked - len(wrong)} of {checked} bits right{detail}", flush=True)
            errors += len(wrong)
        errors += len(traced_misses)
        result = f"{key} {errors}"
    except (Miss, netlist_models.ModelError) as error:
        print(f"scan_check: ERROR: {error}", flush=True)
        result = f"{key} unmeasured"
        errors = None

    if arguments.result:
        arguments.result.parent.mkdir(parents=True, exist_ok=True)
        arguments.result.write_text(result + "\n")
    print(result)
    if errors is None:
        sys.exit(2)
    print("scan_check: " + ("PASS" if errors == 0 else "FAIL"))
    sys.exit(0 if errors == 0 else 1)


if __name__ == "__main__":
    main()
