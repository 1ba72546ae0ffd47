#!/usr/bin/env python3
"""Hand-off views of the signed-off Voltri-IPF block."""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff_sdc  # noqa: E402

CORNERS = ("SS", "TT", "FF")
SESSION = Path("flow/ipf/handoff.tcl")
# The kit's ICG cells carry this condition on their falling clock arc
ICG_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
SLACK_TOLERANCE_PS = 0.05
COMPARED = ("setup_ps", "hold_ps", "input_setup_ps", "input_hold_ps", "output_setup_ps", "output_hold_ps", "mean_ps",
            "registers")


class Failed(Exception):
    pass


def log(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def config_modes(config):
    """The modes of a sign-off configuration and of the files it includes."""
    data = tomllib.loads(config.read_text())
    included = data.get("include", [])
    if isinstance(included, str):
        included = [included]
    found = list(data.get("mode", []))
    for path in included:
        found.extend(config_modes(Path(path)))
    return found


def modes(config):
    """Each mode's name and SDC, as the sign-off configuration gives them."""
    found = {}
    for mode in config_modes(config):
        if mode.get("vars") or mode.get("corners"):
            raise Failed(f"mode {mode['name']} in {config} sets vars or corners, which the hand-off does not follow")
        if len(mode.get("sdc", [])) != 1:
            raise Failed(f"mode {mode['name']} in {config} names {len(mode.get('sdc', []))} SDC files, not one")
        found[mode["name"]] = Path(mode["sdc"][0])
    if not found:
        raise Failed(f"{config} names no mode")
    return found


def runtime_liberty(path, folder):
    """A copy of a cell library with the condition on the ICG's falling clock arc dropped.

    With scan_en held high, OpenSTA finds that condition true and then turns off
    the unconditional rising arc beside it, so every flop behind a gate loses its
    clock in shift mode. Without the condition both arcs stay.
    """
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        lines = handle.read().splitlines(keepends=True)
    groups = []
    dropped = 0
    gates = 0
    kept = []
    for line in lines:
        if (line.strip() == ICG_CONDITION and len(groups) >= 3 and groups[-1][0] == "timing" and
                groups[-2] == ("pin", "GCLK") and groups[-3][1].startswith("ICG")):
            dropped += 1
            continue
        kept.append(line)
        found = re.match(r"\s*(\w+)\s*\((.*?)\)\s*{", line)
        for index in range(line.count("{")):
            groups.append((found.group(1), found.group(2).strip().strip('"')) if found and not index else ("", ""))
            if found and not index and found.group(1) == "cell" and groups[-1][1].startswith("ICG"):
                gates += 1
        groups = groups[:len(groups) - line.count("}")]
    if not gates:
        return path, 0
    if dropped != gates:
        raise Failed(f"{path} has {gates} ICG cells and {dropped} conditions {ICG_CONDITION} on their clock arcs")
    copy = folder / path.name.removesuffix(".gz")
    copy.write_text("".join(kept))
    return copy, dropped


def corner_libraries(corner, folder):
    """One corner's cell views, run-time copies where an ICG arc needs it, and the macros' views."""
    names = os.environ.get("LIB_FILES", "").split()
    macros = os.environ.get("MACRO_LIB_FILES", "").split()
    if not names or not macros:
        raise Failed("LIB_FILES and MACRO_LIB_FILES are not set; run through make")
    libraries = []
    folder.mkdir(parents=True, exist_ok=True)
    for name in names:
        path = Path(name.replace("_SS_", f"_{corner}_"))
        if not path.is_file():
            raise Failed(f"missing Liberty {path}")
        if "_SEQ_" in path.name:
            path, dropped = runtime_liberty(path, folder)
            if dropped:
                log(f"  {path.name}: {dropped} ICG arc conditions dropped")
        libraries.append(str(path))
    for name in macros:
        if not Path(name).is_file():
            raise Failed(f"missing Liberty {name}")
        libraries.append(name)
    return libraries


def session(step, name, work, environment, timeout, script=SESSION):
    """Run one openroad session of the hand-off script, or of another flow script."""
    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    log_path = logs / f"{name}.log"
    env = dict(os.environ, HANDOFF_STEP=step, **environment)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("HANDOFF_THREADS", "4"),
               str(script)]
    started = time.monotonic()
    try:
        with open(log_path, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    timeout=timeout).returncode
    except FileNotFoundError:
        raise Failed("openroad not found")
    except subprocess.TimeoutExpired:
        raise Failed(f"session {name} timed out after {timeout} s, log in {log_path}")
    text = log_path.read_text()
    errors = [line for line in text.splitlines() if line.startswith("[ERROR")]
    if status != 0 or errors:
        raise Failed(f"session {name} failed (status {status}){': ' + errors[0] if errors else ''}, log in {log_path}")
    log(f"  {name}: {time.monotonic() - started:.0f} s")
    return text


def compare(reference, handoff, label):
    """Stop unless the stand-alone SDC times the block as the committed one does."""
    for key in COMPARED:
        if reference[key] == handoff[key] == "none":
            continue
        if "none" in (reference[key], handoff[key]) or \
                abs(float(reference[key]) - float(handoff[key])) > SLACK_TOLERANCE_PS:
            raise Failed(f"{label}: {key} is {handoff[key]} with the hand-off SDC and {reference[key]} "
                         f"with the committed one")


def check_liberty(path, ports, corner):
    """Stop unless the model names the block and every port, with timing arcs."""
    text = path.read_text() if path.is_file() else ""
    if not re.search(rf"^\s*library\s*\(\s*\"?ipf_{corner}\"?\s*\)", text, flags=re.M):
        raise Failed(f"{path} holds no library ipf_{corner}")
    if not re.search(r"^\s*cell\s*\(\s*\"?ipf\"?\s*\)", text, flags=re.M):
        raise Failed(f"{path} holds no cell ipf")
    named = set(re.findall(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", text, flags=re.M))
    missing = [port for port in ports if port not in named]
    if missing:
        raise Failed(f"{path} has no pin {missing[0]} ({len(missing)} ports missing)")
    arcs = {kind: len(re.findall(rf"timing_type\s*:\s*\"?{kind}\"?", text))
            for kind in ("setup_rising", "hold_rising", "rising_edge")}
    if not all(arcs.values()):
        raise Failed(f"{path} lacks arcs: {arcs}")
    return arcs


def check_views(folder, ports):
    """Stop unless the models and the abstract of a hand-off folder hold what the chip needs."""
    for corner in CORNERS:
        check_liberty(folder / "liberty" / f"ipf_{corner}.lib", ports, corner)

    # Each corner's model must be its own, since a slow clock-to-output at FF hides hold
    slowest = {corner: clock_to_output(folder / "liberty" / f"ipf_{corner}.lib") for corner in CORNERS}
    if not slowest["SS"] > slowest["TT"] > slowest["FF"]:
        raise Failed(f"the models' greatest clock-to-output does not fall from SS to FF: {slowest}")

    lef = (folder / "ipf.lef").read_text()
    for pattern, what in ((r"^MACRO ipf\b", "macro ipf"), (r"^\s*PIN VDD\b", "pin VDD"), (r"^\s*PIN VSS\b", "pin VSS"),
                          (r"^\s*USE POWER\b", "a power pin"), (r"^\s*USE GROUND\b", "a ground pin"),
                          (r"^\s*OBS\b", "obstructions")):
        if not re.search(pattern, lef, flags=re.M):
            raise Failed(f"the abstract has no {what}")


def port_names(netlist):
    """Top-level port names, buses as a whole, from a flat Verilog netlist."""
    text = netlist.read_text()
    header = re.search(r"module\s+ipf\s*\((.*?)\);", text, flags=re.S)
    if not header:
        raise Failed(f"{netlist} has no module ipf")
    return [name.strip() for name in header.group(1).split(",") if name.strip()]


def clock_to_output(path):
    """Greatest value in the model's clock-to-output tables, in the library's time unit."""
    text = path.read_text()
    greatest = None
    for block in re.finditer(r"timing_type\s*:\s*\"?rising_edge\"?\s*;(.*?)\n\s*}\s*\n\s*}", text, flags=re.S):
        for values in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*{[^}]*?values\s*\(([^)]*)\)", block.group(1),
                                 flags=re.S):
            for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values):
                greatest = float(number) if greatest is None else max(greatest, float(number))
    if greatest is None:
        raise Failed(f"no clock-to-output table in {path}")
    return greatest


def supply_pins(path):
    """Make the model's supply ports pg_pin groups, as in the kit's libraries.

    write_timing_model writes them as plain inputs, which the top would then
    take for signals to drive and constrain.
    """
    text = path.read_text()
    volts = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, flags=re.M)
    if not volts:
        raise Failed(f"{path} has no nom_voltage")
    for net, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        group = re.compile(rf'^    pin\("{net}"\) {{\n      direction : input;\n      capacitance : [0-9.]+;\n    }}\n',
                           flags=re.M)
        if len(group.findall(text)) != 1:
            raise Failed(f"{path} has no single supply pin {net} as write_timing_model leaves it")
        text = group.sub(f'    pg_pin("{net}") {{\n      pg_type : {kind};\n      voltage_name : "{net}";\n    }}\n', text)
    text = re.sub(r"^(\s*nom_voltage\s*:.*\n)", rf"\1  voltage_map (VDD, {volts.group(1)});\n  voltage_map (VSS, 0);\n",
                  text, count=1, flags=re.M)
    path.write_text(text)
    return float(volts.group(1))


def feed_points(toml_path, lef_text, volts, folder):
    """One source file a net for the drop analysis, from the flow's list of feed points.

    Each point is a square as wide as the M7 strap that the chip's M8 strap crosses.
    """
    sources = tomllib.loads(toml_path.read_text()).get("power", {}).get("sources", {})
    width = re.search(r"PIN VDD\b.*?LAYER M7 ;\s*RECT\s+(\S+)\s+\S+\s+(\S+)", lef_text, flags=re.S)
    if not width:
        raise Failed("the abstract has no M7 strap on VDD")
    size = float(width.group(2)) - float(width.group(1))
    counts = {}
    for net, voltage in (("VDD", volts), ("VSS", 0.0)):
        points = sources.get(net, [])
        if not points:
            raise Failed(f"{toml_path} lists no feed point on {net}")
        (folder / f"{net}.vsrc").write_text("".join(f"{x},{y},{size},{voltage}\n" for _, x, y in points))
        counts[net] = len(points)
    return counts, size


def own_ir(work, database, spef, sdc, libraries, lef_text, volts, timeout, target):
    """Run the flow's own drop analysis at TT, where sign-off's does not match the database."""
    folder = work / "ir"
    folder.mkdir(parents=True, exist_ok=True)
    toml_path = folder / "power_sources.toml"
    session("", "power_sources", work, {"STAGE_INPUT": str(database), "STAGE_OUTPUT": str(toml_path)}, timeout,
            script=Path("flow/ipf/power_sources.tcl"))
    counts, size = feed_points(toml_path, lef_text, volts, folder)
    macro_mw = {}
    for path in (Path("signoff/ipf.limits.toml"), Path("signoff/ipf.power.toml")):
        macro_mw.update(tomllib.loads(path.read_text()).get("power", {}).get("macro_mw", {}))
    if not macro_mw:
        raise Failed("the sign-off limits give no macro power")
    text = session("ir", "ir_TT", work, {"HANDOFF_DB": str(database), "HANDOFF_SPEF": str(spef),
                   "HANDOFF_SDC": str(sdc), "HANDOFF_LIBS": " ".join(libraries), "HANDOFF_OUT": str(folder),
                   "HANDOFF_MACRO_MW": " ".join(f"{name} {value}" for name, value in macro_mw.items())}, timeout)
    reports = re.findall(r"Net\s*:\s*(\S+)\s*\n.*?Supply voltage\s*:\s*(\S+) V.*?Worstcase IR drop:\s*(\S+) V"
                         r".*?Percentage drop\s*:\s*(\S+) %", text, flags=re.S)
    if sorted(net for net, *_ in reports) != ["VDD", "VSS"]:
        raise Failed(f"the drop analysis reported {[net for net, *_ in reports]}, not VDD and VSS")
    power = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        found = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", (folder / "power.rpt").read_text(), flags=re.M)
        if not found:
            raise Failed(f"no {group} row in the power report")
        power[group] = float(found.group(1)) * 1e3
    macros = re.search(r"^\[FLOW\] (\d+) macros draw ([0-9.]+) mW above", text, flags=re.M)
    if not macros:
        raise Failed("the drop analysis added no macro power")
    cells = power["Sequential"] + power["Combinational"] + power["Clock"]
    lines = [f"Static IR drop from the flow's own analysis, as no sign-off run read this database: PSM at TT on "
             f"{counts['VDD']} VDD and {counts['VSS']} VSS feed points ({size:g} um squares on the M7 straps under "
             f"the chip's M8 straps). Cells draw {cells:.1f} mW at the timer's default activity, and the "
             f"{macros.group(1)} macros {power['Macro']:.1f} mW from their Liberty views plus "
             f"{float(macros.group(2)):.1f} mW that sign-off adds ("
             + ", ".join(f"{value:g} mW a {name}" for name, value in macro_mw.items()) + ")."]
    for net, supply, drop, percent in sorted(reports):
        lines.append(f"drop/{net}: {float(percent):.2f} %, {float(drop) * 1e3:.1f} mV")
    target.mkdir(parents=True, exist_ok=True)
    shutil.copy(folder / "power.rpt", target / "power.rpt")
    (target / "ir.txt").write_text("\n".join(lines) + "\n")
    (target / "ir.log").write_text(text)
    return lines


def signoff_ir(report_dir, database, config, target):
    """Copy sign-off's drop reports when its last run read this very database."""
    report = report_dir / "report.json"
    if not report.is_file():
        return None, f"no sign-off report at {report}"
    data = json.loads(report.read_text())
    odb_key = tomllib.loads(config.read_text())["files"]["odb"]
    recorded = data.get("inputs", {}).get(odb_key)
    if recorded != sha256(database):
        return None, f"the sign-off run in {report_dir} read another database"
    check = data.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        return None, f"the sign-off run in {report_dir} has no ir result"
    figures = data.get("figures", {})
    power = ""
    if "power_mw" in figures and "macro_power_mw" in figures:
        power = (f", on {figures['power_mw']:.1f} mW of workload power, {figures['macro_power_mw']:.1f} mW of it "
                 "in the macros with sign-off's assumed power added")
    lines = [f"Static IR drop from the sign-off run in {report_dir} on the same database "
             f"(verdict {data.get('verdict')}, ir {check['status']}){power}"]
    for item in check["items"]:
        lines.append(f"{item['name']}: {item['status']} {item['text']}")
    target.mkdir(parents=True, exist_ok=True)
    for net_log in sorted((report_dir / "ir").glob("*.log")):
        shutil.copy(net_log, target / net_log.name)
    (target / "ir.txt").write_text("\n".join(lines) + "\n")
    return lines, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", type=Path, default=Path("build/ipf/final"), help="the final stage's folder")
    parser.add_argument("--out", type=Path, default=Path("build/handoff/ipf"))
    parser.add_argument("--work", type=Path, default=Path("build/handoff/work"))
    parser.add_argument("--config", type=Path, default=Path("signoff/ipf.toml"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/ipf"),
                        help="sign-off's output, whose drop reports serve if it read the same database")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--check-views", type=Path, metavar="FOLDER",
                        help="check the models and the abstract of a hand-off folder, and nothing else")
    parser.add_argument("--sdc-fault", action="store_true",
                        help="time the first mode at SS with the latest flop as the hand-off reference, which must fail")
    arguments = parser.parse_args()

    try:
        if arguments.check_views:
            check_views(arguments.check_views, port_names(arguments.check_views / "ipf.v"))
            log(f"the models and the abstract in {arguments.check_views} hold what the chip needs")
        elif arguments.sdc_fault:
            sdc_fault(arguments)
        else:
            run(arguments)
    except (Failed, handoff_sdc.Refused, OSError) as error:
        log(f"FAIL {error}")
        sys.exit(1)


def time_mode(label, sdc, corner_env, arguments, handoff_file, database, wrong_pin=False):
    """Time one mode at one corner with the committed SDC, then with its hand-off copy."""
    reference_dir = arguments.work / label / "committed"
    session("timing", f"{label}_committed", arguments.work,
            dict(corner_env, HANDOFF_SDC=str(sdc), HANDOFF_OUT=str(reference_dir)), arguments.timeout)
    reference = handoff_sdc.read_figures(reference_dir / "figures.txt")
    picked = dict(reference)
    if wrong_pin:
        picked["reference_pin"] = reference["latest_pin"]
        log(f"  {label}: the hand-off SDC takes {picked['reference_pin']}, the latest flop, as its reference")
    text, _ = handoff_sdc.standalone(sdc.read_text(), str(sdc), picked, database)
    handoff_file.write_text(text)

    handoff_dir = arguments.work / label / "handoff"
    session("timing", f"{label}_handoff", arguments.work,
            dict(corner_env, HANDOFF_SDC=str(handoff_file), HANDOFF_OUT=str(handoff_dir)), arguments.timeout)
    result = handoff_sdc.read_figures(handoff_dir / "figures.txt")
    compare(reference, result, label)
    return reference, result


def sdc_fault(arguments):
    """Show that the comparison fails on a hand-off SDC with the wrong reference pin."""
    database = arguments.final / "ipf.odb"
    mode, sdc = next(iter(modes(arguments.config).items()))
    shutil.rmtree(arguments.work, ignore_errors=True)
    corner_env = {"HANDOFF_DB": str(database), "HANDOFF_SPEF": str(arguments.final / "ipf.spef"),
                  "HANDOFF_CORNER": "SS", "HANDOFF_MODE": mode,
                  "HANDOFF_LIBS": " ".join(corner_libraries("SS", arguments.work / "liberty"))}
    handoff_file = arguments.work / f"ipf_{mode}_SS.sdc"
    time_mode(f"{mode}_SS", sdc, corner_env, arguments, handoff_file, str(database), wrong_pin=True)
    log("the hand-off SDC with the wrong reference pin timed alike")


def run(arguments):
    final = arguments.final
    inputs = {name: final / f"ipf.{name}" for name in ("odb", "gds", "v", "spef")}
    inputs["chains"] = final / "chains.txt"
    for path in inputs.values():
        if not path.is_file() or path.stat().st_size == 0:
            raise Failed(f"{path} is missing or empty")
    database = inputs["odb"]
    digest = sha256(database)
    log(f"{database}, sha256 {digest[:12]}")
    mode_sdc = modes(arguments.config)

    # Start from empty folders, and write the views where they go only at the end
    staging = arguments.out.with_name(arguments.out.name + ".partial")
    for folder in (arguments.out, staging, arguments.work):
        shutil.rmtree(folder, ignore_errors=True)
    for folder in ("liberty", "spef", "sdc", "reports"):
        (staging / folder).mkdir(parents=True)
    common = {"HANDOFF_DB": str(database), "HANDOFF_SPEF": str(inputs["spef"])}

    # Copy the layout, the netlist and the parasitics
    shutil.copy(inputs["gds"], staging / "ipf.gds")
    shutil.copy(inputs["v"], staging / "ipf.v")
    shutil.copy(inputs["chains"], staging / "scan_chains.txt")
    for corner in CORNERS:
        shutil.copy(inputs["spef"], staging / "spef" / f"ipf_{corner}.spef")
    log("copied the GDS, the netlist without taps and fill, the scan chains and the SPEF for each corner")

    # Abstract and netlist with physical cells
    session("abstract", "abstract", arguments.work, dict(common, HANDOFF_OUT=str(arguments.work / "abstract"),
            HANDOFF_LEF=str(staging / "ipf.lef"), HANDOFF_PHYSICAL_NETLIST=str(staging / "ipf_physical.v")),
            arguments.timeout)
    layout = handoff_sdc.read_figures(arguments.work / "abstract" / "figures.txt")

    # Time each mode at each corner with the committed SDC, then with its hand-off copy
    ports = port_names(inputs["v"])
    figures = {}
    insertion = {}
    volts = {}
    for corner in CORNERS:
        libraries = corner_libraries(corner, arguments.work / "liberty")
        for mode, sdc in mode_sdc.items():
            corner_env = dict(common, HANDOFF_CORNER=corner, HANDOFF_MODE=mode, HANDOFF_LIBS=" ".join(libraries))
            label = f"{mode}_{corner}"
            reference, result = time_mode(label, sdc, corner_env, arguments, staging / "sdc" / f"ipf_{label}.sdc",
                                          f"{database} (sha256 {digest[:12]})")
            for kind in ("setup", "hold"):
                shutil.copy(arguments.work / label / "handoff" / f"{kind}.rpt",
                            staging / "reports" / f"{label}_{kind}.rpt")
            figures[label] = dict(result, reference_pin=reference["reference_pin"])
            log(f"  {label}: setup {result['setup_ps']} ps, hold {result['hold_ps']} ps, reference "
                f"{reference['reference_pin']}, the same with the hand-off SDC")

        # Liberty model of the functional mode, without port drivers
        mode = next(iter(mode_sdc))
        model_sdc = arguments.work / f"model_{corner}.sdc"
        reference = handoff_sdc.read_figures(arguments.work / f"{mode}_{corner}" / "committed" / "figures.txt")
        text, _ = handoff_sdc.standalone(mode_sdc[mode].read_text(), str(mode_sdc[mode]), reference,
                                         f"{database} (sha256 {digest[:12]})", drivers=False)
        model_sdc.write_text(text)
        model = staging / "liberty" / f"ipf_{corner}.lib"
        model_dir = arguments.work / f"model_{corner}"
        session("model", f"model_{corner}", arguments.work,
                dict(corner_env, HANDOFF_MODE=mode, HANDOFF_SDC=str(model_sdc), HANDOFF_OUT=str(model_dir), HANDOFF_LIBERTY=str(model)),
                arguments.timeout)
        arcs = check_liberty(model, ports, corner)
        volts[corner] = supply_pins(model)
        insertion[corner] = handoff_sdc.read_figures(model_dir / "figures.txt")
        log(f"  model {corner}: {arcs['setup_rising']} setup, {arcs['hold_rising']} hold and "
            f"{arcs['rising_edge']} clock-to-output arc groups; insertion from the clk pin "
            f"{insertion[corner]['mean_ps']} ps mean")

    # Read the abstract and the models back, and count what the abstract and netlists hold
    check_views(staging, ports)
    lef = (staging / "ipf.lef").read_text()
    session("readback", "readback", arguments.work, {"HANDOFF_OUT": str(arguments.work / "readback"),
            "HANDOFF_LEF": str(staging / "ipf.lef"),
            "HANDOFF_MODELS": " ".join(str(staging / "liberty" / f"ipf_{corner}.lib") for corner in CORNERS)},
            arguments.timeout)
    readback = handoff_sdc.read_figures(arguments.work / "readback" / "figures.txt")
    if int(readback["lef_pins"]) != int(layout["ports"]) or int(readback["model_cells"]) != len(CORNERS):
        raise Failed(f"read back, the abstract has {readback['lef_pins']} pins for {layout['ports']} ports and the "
                     f"models {readback['model_cells']} cells")
    instances = {}
    for name in ("ipf_physical.v", "ipf.v"):
        instances[name] = len(re.findall(r"^ \S+ \S+ +\(", (staging / name).read_text(), flags=re.M))
    if instances["ipf_physical.v"] != int(layout["instances"]) or \
            instances["ipf.v"] != int(layout["instances"]) - int(layout["physical"]):
        raise Failed(f"the netlists hold {instances} instances, the database {layout['instances']} with "
                     f"{layout['physical']} taps and fill")
    log(f"abstract of {readback['lef_pins']} pins and three models read back; netlists of "
        f"{instances['ipf_physical.v']:,} and {instances['ipf.v']:,} instances")

    # Static IR drop, from sign-off if it read this database
    target = staging / "reports" / "ir"
    ir_lines, reason = signoff_ir(arguments.signoff, database, arguments.config, target)
    if ir_lines is None:
        log(f"{reason}, so the flow's own analysis runs")
        ir_lines = own_ir(arguments.work, database, inputs["spef"], mode_sdc[next(iter(mode_sdc))],
                          corner_libraries("TT", arguments.work / "liberty"), lef, volts["TT"], arguments.timeout,
                          target)
    log(ir_lines[0])

    # Summary of the hand-off
    summary = [f"Voltri-IPF hand-off of {database} (sha256 {digest})", "",
               f"{'view':36} {'bytes':>12}"]
    for path in sorted(staging.rglob("*")):
        if path.is_file():
            summary.append(f"{str(path.relative_to(staging)):36} {path.stat().st_size:12,}")
    summary += ["", f"Abstract: {readback['lef_pins']} pins. Netlists: {instances['ipf_physical.v']:,} instances with "
                f"taps and fill, {instances['ipf.v']:,} without. The three SPEF files are one extraction, because "
                "ASAP7 has one rule set.",
                "", "Worst slack with the hand-off SDC, ps (the committed SDC gives the same)",
                f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8}  reference pin"]
    for label, result in figures.items():
        summary.append(f"{result['mode']:6} {result['corner']:6} {result['setup_ps']:>8} {result['hold_ps']:>8}  "
                       f"{result['reference_pin']}")
    summary += ["", "Clock insertion delay from the clk pin to the flops, ps (no port driver, functional mode)",
                f"{'corner':6} {'mean':>8} {'least':>8} {'greatest':>8} {'flops':>6}"]
    for corner, result in insertion.items():
        summary.append(f"{corner:6} {result['mean_ps']:>8} {result['least_ps']:>8} {result['greatest_ps']:>8} "
                       f"{result['registers']:>6}")
    summary += ["", "Static IR drop"] + ir_lines
    (staging / "handoff.txt").write_text("\n".join(summary) + "\n")
    staging.rename(arguments.out)
    print("\n".join(summary), flush=True)
    log(f"PASS views in {arguments.out}")


if __name__ == "__main__":
    main()
