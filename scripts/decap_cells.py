#!/usr/bin/env python3
"""Leakage and supply capacitance of the ASAP7 decap cells, which the kit's Liberty leaves out, in ngspice."""
import argparse
import concurrent.futures
import gzip
import math
import os
import pathlib
import re
import subprocess
import sys

PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
NETLISTS = {
    "extracted": PDK_ROOT / "netlist" / "asap7sc7p5t_28_R.sp",
    "schematic": PDK_ROOT / "netlist" / "asap7sc7p5t_28_R.cdl",
}
LIBERTY = PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
GDS = PLATFORM / "gds" / "asap7sc7p5t_28_R_220121a.gds"

CELLS = ["DECAPx1_ASAP7_75t_R", "DECAPx2_ASAP7_75t_R", "DECAPx4_ASAP7_75t_R", "DECAPx6_ASAP7_75t_R",
         "DECAPx10_ASAP7_75t_R", "FILLER_ASAP7_75t_R"]
REFERENCE = "INVx1_ASAP7_75t_R"
CORNERS = ["TT", "SS"]
SUPPLIES = {"VDD": "vdd", "VSS": "0"}
FREQUENCY = 1e9

# The inverter's leakage must land within this factor of its Liberty value, or the set-up is suspect.
AGREEMENT = 2.0

# The extractor's shorts (10 uOhm) keep the operating point from converging at SS and cut the supply current
# into steps of several pA, so every resistor below 1 Ohm is raised to 1 Ohm, far below a fin's channel.
RESISTOR_FLOOR = 1.0

NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
# An operating point that only the transient ramp reaches was seen to be wrong (8 nA into an inverter's
# input at SS), so it fails the run like an error.
FAILURE = re.compile(r"error|simulation interrupted|no simulations run|singular matrix|timestep too small"
                     r"|transient op started", re.IGNORECASE)


class Failed(Exception):
    pass


# Kit netlists
def read_subcircuits(path):
    """Every .subckt of a netlist as (ports, logical lines), with continuation lines joined."""
    lines = []
    for raw in path.read_text(errors="replace").splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    subcircuits = {}
    name = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            name, ports, body = words[1], words[2:], []
        elif keyword == ".ends" and name:
            subcircuits[name] = (ports, body)
            name = None
        elif name and not line.lstrip().startswith("*"):
            body.append(line)
    return subcircuits


def device_line(line):
    # The OSDI BSIM-CMG needs instance names that start with N, and has no W (NFIN sets the width).
    words = line.split()
    words[0] = "N" + words[0]
    return " ".join(word for word in words if not word.lower().startswith("w="))


def hierarchy(subcircuits, cell):
    """The cell's subcircuit and those it instantiates, as netlist text, with its fins and transistors."""
    text, fins, devices, pending, done = [], 0, [], [cell], set()
    while pending:
        name = pending.pop()
        if name in done:
            continue
        done.add(name)
        ports, body = subcircuits[name]
        text.append(f".subckt {name} {' '.join(ports)}")
        for line in body:
            first = line.split()[0].lower()
            if first.startswith("m"):
                if name != cell:
                    raise Failed(f"{cell}: transistors below the cell's own level, in {name}")
                line = device_line(line)
                devices.append(line.split()[0].lower())
                fin = re.search(r"\bnfin=(\d+)", line, re.IGNORECASE)
                fins += int(fin.group(1)) if fin else 0
            elif first.startswith("r"):
                words = line.split()
                if re.fullmatch(NUMBER, words[3]) and float(words[3]) < RESISTOR_FLOOR:
                    words[3] = f"{RESISTOR_FLOOR:g}"
                    line = " ".join(words)
            elif first.startswith("x"):
                child = line.split("$")[0].split()[-1]
                if child not in subcircuits:
                    raise Failed(f"{cell}: {child} is not in the netlist")
                pending.append(child)
            text.append(line)
        text.append(".ends")
    return "\n".join(text) + "\n", fins, devices


# Liberty
def liberty(corner):
    """Nominal voltage and temperature, and the inverter's leakage in pW by input state."""
    path = pathlib.Path(str(LIBERTY).format(corner=corner))
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    volts = re.search(r"nom_voltage\s*:\s*" + NUMBER, text)
    temperature = re.search(r"nom_temperature\s*:\s*" + NUMBER, text)
    unit = re.search(r'leakage_power_unit\s*:\s*"1pW"', text)
    start = text.find(f"cell ({REFERENCE})")
    if not (volts and temperature and unit) or start < 0:
        raise Failed(f"{path}: no nominal voltage, temperature, pW leakage unit or {REFERENCE}")
    body = text[start:text.find("\n  cell (", start + 1)]
    leakage = {}
    for value, state in re.findall(r"leakage_power \(\) \{\s*value : " + NUMBER + r';\s*when : "([^"]+)";\s*'
                                   r"related_pg_pin : VDD;", body):
        leakage["A=1" if state.startswith("(A") else "A=0"] = float(value)
    if set(leakage) != {"A=0", "A=1"}:
        raise Failed(f"{path}: {REFERENCE} has no leakage for both input states")
    return float(volts.group(1)), float(temperature.group(1)), leakage


# Layout check for cells without a netlist
def transistor_area(cell):
    try:
        import klayout.db as db
    except ImportError:
        raise Failed(f"{cell}: no netlist, and no klayout module to look at its layout")
    layout = db.Layout()
    layout.read(str(GDS))
    if not layout.has_cell(cell):
        raise Failed(f"{cell}: in neither kit netlist nor the kit's GDS")
    top = layout.cell(cell)
    regions = {}
    for name, (layer, datatype) in {"active": (11, 0), "gate": (7, 0)}.items():
        index = layout.find_layer(layer, datatype)
        regions[name] = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    return (regions["active"] & regions["gate"]).area() * layout.dbu ** 2


# Decks
def deck(title, model, volts, temperature, cell, ports, nodes, bias, analyses):
    unknown = [port for port in ports if port.upper() not in nodes]
    if unknown:
        raise Failed(f"{cell}: unexpected ports {unknown}")
    connections = " ".join(nodes[port.upper()] for port in ports)
    sources = "".join(f"Vpin{pin} {nodes[pin]} 0 dc {value * volts:g}\n" for pin, value in bias.items())
    return (f"{title}\n"
            f".include {model}\n"
            f".include {cell}.inc\n"
            ".options tnom=25\n"
            f".temp {temperature:g}\n"
            f"Vsupply vdd 0 dc {volts:g} ac 1\n"
            f"{sources}"
            f"X1 {connections} {cell}\n"
            ".control\n"
            f"{analyses}"
            ".endc\n"
            ".end\n")


def leakage_analysis(devices):
    # Every transistor of a decap is biased so that only its gate leaks, so the sum of the model's gate
    # currents is the supply current without the solver's rounding.
    lines = ["op", "let leak_a = -i(vsupply)", "print leak_a"]
    if devices:
        lines.append("let gate_a = 0")
        lines += [f"let gate_a = gate_a + abs(@n.x1.{device}[igtot])" for device in devices]
        lines.append("print gate_a")
    return "\n".join(lines) + "\n"


CAPACITANCE = (f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}\n"
               f"let cap_f = -imag(i(vsupply)) / (2 * pi * {FREQUENCY:g})\nprint cap_f\n")


def simulate(folder, name, text, wanted):
    path = folder / f"{name}.sp"
    path.write_text(text)
    log = folder / f"{name}.log"
    try:
        run = subprocess.run(["ngspice", "-b", path.name], cwd=folder, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"{path}: ngspice did not run ({error})")
    output = run.stdout + run.stderr
    log.write_text(output)
    problems = [line for line in output.splitlines() if FAILURE.search(line)]
    if run.returncode != 0 or problems:
        raise Failed(f"{path}: ngspice exit {run.returncode}: {'; '.join(problems[:3]) or 'see ' + log.name}")
    values = {}
    for key in wanted:
        match = re.search(rf"^{key}\s*=\s*{NUMBER}\s*$", output, re.MULTILINE)
        if not match or not math.isfinite(float(match.group(1))):
            raise Failed(f"{path}: no number for {key} in {log.name}")
        values[key] = float(match.group(1))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="/var/cache/decap", help="folder for decks and logs")
    parser.add_argument("--cells", default=",".join(CELLS), help="comma-separated supply-only cells")
    parser.add_argument("--models", default=str(PDK_ROOT / "models" / "ngspice"), help="folder of 7nm_*.pm")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME=VOLTS,CELSIUS",
                        help="override a corner's Liberty voltage and temperature")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    try:
        results, validation, corners = run(arguments)
    except Failed as error:
        print(f"decap_cells: FAIL: {error}", file=sys.stderr)
        return 1
    report(results, validation, corners)
    return 0


def run(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = [cell for cell in arguments.cells.split(",") if cell]
    overrides = {}
    for item in arguments.corner:
        match = re.fullmatch(r"(\w+)=" + NUMBER + "," + NUMBER, item)
        if not match:
            raise Failed(f"--corner {item}: expected NAME=VOLTS,CELSIUS")
        if match.group(1) not in CORNERS:
            raise Failed(f"--corner {item}: the corners are {', '.join(CORNERS)}")
        overrides[match.group(1)] = (float(match.group(2)), float(match.group(3)))

    # Corners and netlists
    corners = {}
    for corner in CORNERS:
        volts, temperature, leakage = liberty(corner)
        volts, temperature = overrides.get(corner, (volts, temperature))
        model = pathlib.Path(arguments.models) / f"7nm_{corner}.pm"
        if not model.is_file():
            raise Failed(f"{model}: no such model file")
        corners[corner] = (volts, temperature, leakage, model.resolve())
    netlists = {view: read_subcircuits(path) for view, path in NETLISTS.items()}

    # Decks
    jobs = []
    for corner, (volts, temperature, _, model) in corners.items():
        for view, subcircuits in netlists.items():
            folder = out / corner / view
            folder.mkdir(parents=True, exist_ok=True)
            (folder / ".spiceinit").write_text(f"osdi {PDK_ROOT / 'models' / 'osdi' / 'bsimcmg.osdi'}\n")
            for cell in cells + [REFERENCE]:
                if cell not in subcircuits:
                    continue
                text, fins, devices = hierarchy(subcircuits, cell)
                (folder / f"{cell}.inc").write_text(text)
                ports = subcircuits[cell][0]
                title = f"{cell} {view} netlist at {corner} {volts:g} V {temperature:g} C"
                if cell == REFERENCE:
                    for state in (0, 1):
                        source = deck(title + f" with A={state}", model, volts, temperature, cell, ports,
                                      {**SUPPLIES, "A": "a", "Y": "y"}, {"A": state}, leakage_analysis([]))
                        jobs.append(((corner, view, cell, f"A={state}", fins), folder, f"{cell}_A{state}",
                                     source, ["leak_a"]))
                else:
                    source = deck(title, model, volts, temperature, cell, ports, SUPPLIES, {},
                                  leakage_analysis(devices) + CAPACITANCE)
                    jobs.append(((corner, view, cell, "", fins), folder, cell, source,
                                 ["leak_a", "gate_a", "cap_f"]))

    # Cells that no netlist holds must have no transistor in the layout
    results = {}
    for cell in cells:
        held = [view for view, subcircuits in netlists.items() if cell in subcircuits]
        if held and len(held) < len(netlists):
            raise Failed(f"{cell}: only in the {held[0]} netlist")
        if not held:
            area = transistor_area(cell)
            if area > 0:
                raise Failed(f"{cell}: {area:.4f} um2 of gate over active but no netlist")
            for corner, (volts, *_) in corners.items():
                for view in NETLISTS:
                    results[(corner, view, cell, "")] = {"leak_a": 0.0, "gate_a": 0.0, "cap_f": 0.0, "fins": 0,
                                                         "volts": volts, "layout": True}

    # Runs
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {pool.submit(simulate, folder, name, source, wanted): key
                   for key, folder, name, source, wanted in jobs}
        for future in concurrent.futures.as_completed(futures):
            corner, view, cell, state, fins = futures[future]
            values = future.result()
            if values["leak_a"] < 0 or values.get("cap_f", 0.0) < 0:
                raise Failed(f"{corner} {view} {cell}: negative leakage or capacitance")
            results[(corner, view, cell, state)] = {**values, "fins": fins, "volts": corners[corner][0]}

    # Inverter against Liberty
    validation = []
    for corner, (volts, temperature, leakage, _) in corners.items():
        for state in ("A=0", "A=1"):
            simulated = results[(corner, "schematic", REFERENCE, state)]["leak_a"] * volts * 1e12
            ratio = simulated / leakage[state]
            extracted = results[(corner, "extracted", REFERENCE, state)]["leak_a"] * volts * 1e12
            validation.append((corner, volts, temperature, state, leakage[state], simulated, extracted, ratio))
            if not 1 / AGREEMENT <= ratio <= AGREEMENT:
                raise Failed(f"{REFERENCE} at {corner} {state}: {simulated:.2f} pW against Liberty's "
                             f"{leakage[state]:.2f} pW, outside a factor of {AGREEMENT:g}")
    return results, validation, corners


def report(results, validation, corners):
    cells = sorted({key[2] for key in results if key[2] != REFERENCE},
                   key=lambda cell: (cell.startswith("FILLER"), int(re.sub(r"\D", "", cell.split("_")[0]) or 0)))
    for corner, (volts, temperature, *_) in corners.items():
        print(f"{corner} at {volts:g} V and {temperature:g} C: leakage from VDD (schematic netlist), "
              f"capacitance VDD-VSS at {FREQUENCY / 1e9:g} GHz")
        print(f"{'cell':<22} {'fins':>4} {'supply pA':>10} {'gates pA':>9} {'leakage nW':>11} "
              f"{'C fF':>7} {'C schematic fF':>15}")
        for cell in cells:
            schematic = results[(corner, "schematic", cell, "")]
            extracted = results[(corner, "extracted", cell, "")]
            note = "  no transistor in the layout" if schematic.get("layout") else ""
            print(f"{cell:<22} {schematic['fins']:>4} {schematic['leak_a'] * 1e12:>10.3f} "
                  f"{schematic['gate_a'] * 1e12:>9.3f} {schematic['leak_a'] * volts * 1e9:>11.6f} "
                  f"{extracted['cap_f'] * 1e15:>7.3f} {schematic['cap_f'] * 1e15:>15.3f}{note}")
        print()
    print(f"{REFERENCE} leakage from VDD against the Liberty")
    print(f"{'corner':<6} {'volts':>5} {'C':>5} {'state':<5} {'Liberty pW':>11} {'schematic pW':>13} "
          f"{'extracted pW':>13} {'ratio':>6}")
    for corner, volts, temperature, state, listed, simulated, extracted, ratio in validation:
        print(f"{corner:<6} {volts:>5g} {temperature:>5g} {state:<5} {listed:>11.2f} {simulated:>13.2f} "
              f"{extracted:>13.2f} {ratio:>6.2f}")


if __name__ == "__main__":
    sys.exit(main())
