#!/usr/bin/env python3
"""Scan faults planted in a copy of a Voltri-IPF netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_check import Miss, read_chains  # noqa: E402


def instance_statement(text, name):
    """Return the span of the named instance's statement."""
    found = re.search(rf"^\s*\w+\s+(\\{re.escape(name)}\s|{re.escape(name)}\s)[^;]*;", text, flags=re.M)
    if not found:
        raise Miss(f"instance {name} not found in the netlist")
    return found.span()


def scan_input(statement):
    found = re.search(r"\.SI\(([^()]*)\)", statement)
    if not found:
        raise Miss("scan flop without an SI connection")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--faults", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        text = arguments.netlist.read_text()
        for line in arguments.faults.read_text().splitlines():
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            places = [tuple(int(part) for part in field.split(":")) for field in line[1:]]
            names = [chains[chain][position] for chain, position in places]

            # Swap the scan inputs of two flops
            if line[0] == "swap" and len(names) == 2:
                spans = [instance_statement(text, name) for name in names]
                statements = [text[start:end] for start, end in spans]
                nets = [scan_input(statement).group(1) for statement in statements]
                for (start, end), statement, net in sorted(zip(spans, statements, reversed(nets)), reverse=True):
                    found = scan_input(statement)
                    text = text[:start] + statement[:found.start(1)] + net + statement[found.end(1):] + text[end:]

            # Cut a chain by tying one scan input low
            elif line[0] == "cut" and len(names) == 1:
                start, end = instance_statement(text, names[0])
                statement = text[start:end]
                found = scan_input(statement)
                text = text[:start] + statement[:found.start(1)] + "1'b0" + statement[found.end(1):] + text[end:]
            # Put a plain flip-flop in the place of a scan flop
            elif line[0] == "plain" and len(names) == 1:
                start, end = instance_statement(text, names[0])
                statement = re.sub(r"^(\s*)SDFH(x\d+)_", r"\1DFFHQN\2_", text[start:end])
                text = text[:start] + statement + text[end:]
            else:
                raise Miss(f"cannot parse the fault '{' '.join(line)}'")
            print(f"scan_fault: {line[0]} {' '.join(names)}", flush=True)
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
    except (Miss, IndexError, ValueError) as error:
        print(f"scan_fault: ERROR: {error}", flush=True)
        sys.exit(2)


main()
