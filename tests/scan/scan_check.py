#!/usr/bin/env python3
"""Scan shift through every chain of both levels, against the chain lists."""
# Seen to fail with a chain list whose chain 33 was cut by one flop (runs/checks.rst).
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import netlist  # noqa: E402

# scan_in and scan_out bits by level and clock, as the interface gives them
EXPECTED = {"kv_core": [("clk", range(0, 32))], "calypso_kvc": [("clk", range(32, 38)), ("pclk", range(38, 39))]}


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip():
            continue
        words = line.split(None, 4)
        if words[0] != "chain" or len(words) < 4:
            raise ValueError(f"{path}: unreadable line: {line[:60]}")
        members = re.findall(r"\{([^}]*)\}|(\S+)", words[4]) if len(words) > 4 else []
        names = [netlist.layout_name(braced or plain) for braced, plain in members]
        chains[int(words[1])] = {"clock": words[2], "length": int(words[3]), "members": names}
    return chains


def check_level(level, chain_path, netlist_path, problems):
    chains = read_chains(chain_path)
    cells = netlist.instances(netlist_path)
    expected = {bit: clock for clock, bits in EXPECTED[level] for bit in bits}
    if sorted(chains) != sorted(expected):
        problems.append(f"{level}: chains {sorted(chains)}, expected {sorted(expected)}")
    spares = netlist.idle_spare_flops(netlist_path)
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDF")} - spares
    seen = set()
    for bit, chain in sorted(chains.items()):
        if bit in expected and chain["clock"] != expected[bit]:
            problems.append(f"{level}: chain {bit} on {chain['clock']}, expected {expected[bit]}")
        if chain["length"] != len(chain["members"]):
            problems.append(f"{level}: chain {bit} says {chain['length']} flops and lists {len(chain['members'])}")
        chain["inversions"] = 0
        for name in chain["members"]:
            cell = cells.get(name)
            if cell is None:
                problems.append(f"{level}: chain {bit}: {name} is not in the netlist")
            elif not cell.startswith("SDF"):
                problems.append(f"{level}: chain {bit}: {name} is a {cell}, not a scan flop")
            if name in seen:
                problems.append(f"{level}: {name} is on two chains")
            seen.add(name)
            # every kit scan flop drives the chain from QN
            if cell and cell.startswith(("SDFH", "SDFL")):
                chain["inversions"] += 1
    left_out = scan_flops - seen
    if left_out:
        problems.append(f"{level}: {len(left_out)} scan flops on no chain, {sorted(left_out)[0]} among them")
    print(f"{level}: {len(chains)} chains, {sum(c['length'] for c in chains.values())} flops listed, "
          f"{len(scan_flops)} scan flops in the netlist, {len(spares)} idle spare flops apart")
    return chains


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: scan_check.py OUT_DIR CELL_MODELS.v TOP.v TOP_CHAINS KV_CORE.v KV_CORE_CHAINS")
    out, cells, top, top_chains, core, core_chains = sys.argv[1:]
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (cells, top, top_chains, core, core_chains):
        if not os.path.isfile(path):
            print(f"check-scan: FAIL ({path} is missing)")
            return 1

    # chain lists against the interface and the netlists
    problems = []
    chains = check_level("kv_core", core_chains, core, problems)
    chains.update(check_level("calypso_kvc", top_chains, top, problems))
    for problem in problems[:20]:
        print(problem)
    bits = range(39)
    lengths = [chains[bit]["length"] if bit in chains else 0 for bit in bits]
    inverts = [chains[bit]["inversions"] % 2 if bit in chains else 0 for bit in bits]
    (out / "scan_chains.sv").write_text(
        "// Written by tests/scan/scan_check.py from the chain lists\n"
        "package scan_chains;\n"
        f"  localparam int LENGTH [39] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit INVERT [39] = '{{{', '.join(map(str, inverts))}}};\n"
        "endpackage\n")

    # shift simulation of the placed top with its placed partition
    memories = sorted(str(path) for path in pathlib.Path("rtl/models").glob("*.v"))
    (out / "scan.f").write_text("\n".join([str(out / "scan_chains.sv"), *memories, top, core, "tests/scan/scan_tb.sv", cells]) + "\n")
    command = (shlex.split(os.environ["SIM"]) + shlex.split(os.environ["SIM_GATES"]) + shlex.split(os.environ["SIM_FILES"])
               + [str(out / "scan.f")] + shlex.split(os.environ["SIM_TOP"]) + ["scan_tb"])
    start = time.time()
    with open(out / "scan.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    log = (out / "scan.log").read_text()
    verdicts = re.findall(r"^SCAN (PASS|FAIL).*$", log, re.M)
    for line in re.findall(r"^chain .*$", log, re.M):
        if "ok" not in line:
            print(line)
    print(f"simulation: {seconds:.0f} s, log {out / 'scan.log'}")
    if verdicts != ["PASS"]:
        print("\n".join(log.splitlines()[-5:]) if not verdicts else "")
        problems.append("shift simulation failed")
    if problems:
        print(f"check-scan: FAIL ({len(problems)} problems)")
        return 1
    print(f"check-scan: PASS ({len(chains)} chains, longest {max(lengths)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
