#!/usr/bin/env python3
"""Power-down run of the testbench on the netlists, with VDD_KV's logic held unknown while it is off."""
# Seen to fail on copies of the top netlist with the clamps tied open and with the partition always idle to
# the sequencer, and on a bench that skipped beat 12 (runs/checks.rst).
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import netlist  # noqa: E402

BENCH = ["tb/kvc_ref_pkg.sv", "tb/kvc_apb_master.sv", "tb/kvc_axi_slave.sv", "tb/kvc_ingress_driver.sv",
         "tb/calypso_kvc_tb.sv"]
DUT = "calypso_kvc_tb.dut"
SEQUENCER = {"clamp_open": "u_seq.clamp_open", "clock_on": "u_seq.clock_on", "partition_reset_n": "u_seq.reset_n"}
# beats of a key vector after which the bench must request power-down, desc_ready low
REQUIRED_BEATS = {0, 1, 12, 31}
# a passing run takes 2 to 4 minutes
TIME_LIMIT = 1200


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def has_state(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def output_pin(cell):
    return "Q" if re.match(r"DFF[HL]Q[^N]", cell) else "QN"


def memory_rows(cell):
    return int(re.match(r"fakeram7_(\d+)x\d+", cell).group(1))


def reference(*names):
    return ".".join(netlist.verilog_reference(name) for name in names)


def sequencer_flop(cells, register):
    # The flop keeps the register's name and value; a QN output reads its complement.
    matches = [name for name in cells if name.startswith(register + "$") or name == register]
    if len(matches) != 1:
        raise SystemExit(f"powerdown: {len(matches)} flops named {register} in the top netlist")
    name = matches[0]
    pin = output_pin(cells[name])
    value = f"{DUT}.{reference(name)}.{pin}"
    return value if pin == "Q" else "~" + value


def write_probes(path, top, core):
    top_cells = netlist.instances(top)
    core_cells = netlist.instances(core)
    core_instances = [name for name, cell in top_cells.items() if cell == "kv_core"]
    if core_instances != ["u_core"]:
        raise SystemExit(f"powerdown: kv_core instances in the top: {core_instances}")
    outputs = re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", pathlib.Path(core).read_text(), re.M)
    flops = sorted(name for name, cell in top_cells.items() if is_flop(cell))
    top_memories = sorted(name for name, cell in top_cells.items() if cell.startswith("fakeram"))
    core_state = sorted(name for name, cell in core_cells.items() if has_state(cell))
    core_memories = sorted(name for name, cell in core_cells.items() if cell.startswith("fakeram"))
    clock_gates = [name for name in top_cells if name.startswith("u_kv_cg.")]
    if not (outputs and flops and core_state and len(clock_gates) == 1):
        raise SystemExit("powerdown: the netlists lack outputs, flops or the partition's clock gate")

    lines = ["// Written by tests/powerdown/powerdown.py from the netlists; not edited by hand",
             "package powerdown_netlist;",
             f"  localparam int ALWAYS_ON = {len(flops)};",
             "endpackage", "",
             "module powerdown_probes (",
             f"  output wire [{len(flops) - 1}:0] always_on,",
             "  output wire clamp_open,",
             "  output wire clock_on,",
             "  output wire partition_reset_n,",
             "  output wire partition_clock",
             ");", ""]
    for index, name in enumerate(flops):
        lines.append(f"  assign always_on[{index}] = {DUT}.{reference(name)}.{output_pin(top_cells[name])};")
    for port, register in SEQUENCER.items():
        lines.append(f"  assign {port} = {sequencer_flop(top_cells, register)};")
    lines.append(f"  assign partition_clock = {DUT}.{reference(clock_gates[0])}.GCLK;")

    lines += ["", "  function automatic string always_on_name(input int index);", "    case (index)"]
    lines += [f'      {index}: return "{name}";' for index, name in enumerate(flops)]
    lines += ['      default: return "?";', "    endcase", "  endfunction"]

    # every flop, latch and memory of the partition; a change on a cell's notifier makes its state unknown
    lines += ["", "  task automatic corrupt_partition(input bit level);"]
    lines += [f"    {DUT}.u_core.{reference(name)}.notifier = level;" for name in core_state]
    for name in core_memories:
        ram = f"{DUT}.u_core.{reference(name)}"
        lines.append(f"    for (int row = 0; row < {memory_rows(core_cells[name])}; row++) {ram}.mem[row] = 'x;")
        lines.append(f"    {ram}.rd_out = 'x;")
    lines.append("  endtask")

    lines += ["", "  task automatic force_partition_outputs();"]
    lines += [f"    force {DUT}.u_core.{port} = 'x;" for port in outputs]
    lines += ["  endtask", "", "  task automatic release_partition_outputs();"]
    lines += [f"    release {DUT}.u_core.{port};" for port in outputs]
    lines.append("  endtask")

    lines += ["", "  task automatic clear_always_on_memories();"]
    for name in top_memories:
        ram = f"{DUT}.{reference(name)}"
        lines.append(f"    for (int row = 0; row < {memory_rows(top_cells[name])}; row++) {ram}.mem[row] = '0;")
        lines.append(f"    {ram}.rd_out = '0;")
    lines.append("  endtask")

    # writes into the always-on memories: enable, and address and data of a write, known
    lines += ["", "  function automatic int unknown_memory_writes();", "    int count = 0;"]
    for name in top_memories:
        ram = f"{DUT}.{reference(name)}"
        lines.append(f"    if ($isunknown({ram}.ce_in) || ({ram}.ce_in && ($isunknown({ram}.we_in) || ({ram}.we_in && "
                     f"$isunknown({{{ram}.addr_in, {ram}.wd_in}}))))) begin")
        lines.append(f'      $display("[%0t] unknown write into {name}", $realtime);')
        lines.append("      count++;")
        lines.append("    end")
    lines += ["    return count;", "  endfunction", "", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))
    return len(flops), len(core_state), len(core_memories), len(top_memories), len(outputs)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: powerdown.py OUT_DIR CELL_MODELS.v TOP.v KV_CORE.v [+PLUSARGS ...]")
    out, cells, top, core = sys.argv[1:5]
    plusargs = sys.argv[5:]
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (cells, top, core):
        if not os.path.isfile(path):
            print(f"check-powerdown: FAIL ({path} is missing)")
            return 1

    probes = out / "powerdown_probes.sv"
    flops, state, memories, top_memories, outputs = write_probes(probes, top, core)
    print(f"netlists: {top}, {core}")
    print(f"watched: {flops} always-on flops, {top_memories} always-on memories; held unknown: {state} cells "
          f"and {memories} memories of the partition, {outputs} outputs")

    files = [*sorted(str(path) for path in pathlib.Path("rtl/models").glob("*.v")), top, core, *BENCH, str(probes),
             "tests/powerdown/powerdown_harness.sv", cells]
    (out / "powerdown.f").write_text("\n".join(files) + "\n")
    # The always-on side starts known (cells from random values, memories cleared by the harness), so that
    # every unknown it takes later comes from the partition. Reset from unknown is check-xprop's part.
    command = (shlex.split(os.environ["SIM"]) + shlex.split(os.environ["SIM_GATES"])
               + shlex.split(os.environ["SIM_KNOWN_CELLS"]) + shlex.split(os.environ["SIM_FILES"])
               + [str(out / "powerdown.f")] + shlex.split(os.environ["SIM_TOP"]) + ["calypso_kvc_tb"]
               + shlex.split(os.environ["SIM_TOP"]) + ["powerdown_harness"] + plusargs + ["+period_ns=0.909"])
    start = time.time()
    with open(out / "powerdown.log", "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            print(f"check-powerdown: FAIL ({' '.join(plusargs)}, no end after {TIME_LIMIT} s)")
            return 1
    seconds = time.time() - start
    log = (out / "powerdown.log").read_text()

    bench = re.findall(r"^BENCH (PASS|FAIL).*$", log, re.M)
    harness = re.findall(r"^POWERDOWN (PASS|FAIL).*$", log, re.M)
    requests = re.findall(r"power-down requested after beat (\d+) of a key vector, desc_ready (\S+)$", log, re.M)
    clamps = re.findall(r"^window \d+: .*, desc_ready (\S+)$", log, re.M)
    covered = {int(beat) for beat, ready in requests if ready == "0"}
    missing = sorted(REQUIRED_BEATS - covered)
    coverage = []
    if missing:
        coverage.append(f"no power-down with desc_ready low after beat {', '.join(map(str, missing))}")
    if len(clamps) != len(requests) or any(ready != "0" for ready in clamps):
        coverage.append(f"{len(requests)} requests, {len(clamps)} windows, desc_ready at the clamps {' '.join(clamps)}")
    shown = 0
    for line in log.splitlines():
        if line.startswith(("POWERDOWN", "BENCH", "window")) or "power-down requested" in line:
            print(line)
        elif "FAIL" in line and shown < 20:
            shown += 1
            print(line)
    print(f"simulation: {seconds:.0f} s, log {out / 'powerdown.log'}")
    run = f"{' '.join(plusargs)}, {seconds:.0f} s"
    if coverage:
        print("coverage: " + "; ".join(coverage))
    else:
        print(f"coverage: power-down after beats {', '.join(map(str, sorted(covered)))} of a key vector, "
              f"desc_ready low at every request and clamp")
    if bench == ["PASS"] and harness == ["PASS"] and not coverage:
        print(f"check-powerdown: PASS ({run})")
        return 0
    if not bench or not harness:
        print("\n".join(log.splitlines()[-8:]))
    print(f"check-powerdown: FAIL ({run})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
