#!/usr/bin/env python3
"""Clock gating of the memories and register banks, counted in the bench's workload run on the netlists."""
import csv
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import clock_tree  # noqa: E402
import netlist  # noqa: E402

BENCH = ["tb/kvc_ref_pkg.sv", "tb/kvc_apb_master.sv", "tb/kvc_axi_slave.sv", "tb/kvc_ingress_driver.sv",
         "tb/calypso_kvc_tb.sv"]
DUT = "calypso_kvc_tb.dut"
TIME_LIMIT = 1200
COUNTS = ("edges", "accesses", "idle", "shift", "unknown", "races")


def reference(*names):
    return ".".join(netlist.verilog_reference(name) for name in names)


def find_memories(levels, core_instance):
    memories = []
    for level in levels.values():
        path = [DUT] if level.name == "calypso_kvc" else [DUT, reference(core_instance)]
        for name, cell in sorted(level.cells.items()):
            if not clock_tree.is_memory(cell):
                continue
            clock = level.pins[name].get("clk")
            kind, source, buffers = level.source(clock) if clock else ("none", "clk open", 0)
            memories.append({"level": level.name, "name": name, "cell": cell, "kind": kind, "source": source,
                             "buffers": buffers, "ref": ".".join(path + [reference(name)])})
    return memories


def find_gates(levels, core_instance):
    gates = []
    for level in levels.values():
        path = [DUT] if level.name == "calypso_kvc" else [DUT, reference(core_instance)]
        for name, cell in sorted(level.cells.items()):
            if not clock_tree.is_clock_gate(cell) or name.startswith("spare_"):
                continue
            flops, memories, below = clock_tree.clocked(levels, level, level.pins[name].get("GCLK", ""))
            gates.append({"level": level.name, "name": name, "cell": cell, "flops": flops,
                          "memories": len(memories), "gates": len(below),
                          "ref": ".".join(path + [reference(name)])})
    return gates


def write_monitor(path, memories, gates):
    lines = ["// Written by tests/gating/gating.py from the netlists; not edited by hand",
             "module gating_monitor;",
             f"  localparam int MEMORIES = {len(memories)};",
             f"  localparam int GATES = {len(gates)};", "",
             f"  wire scan_en = {DUT}.scan_en;",
             "  int cycles = 0;",
             f"  always @(posedge {DUT}.clk)",
             f"    if ({DUT}.clk === 1'b1)",
             "      cycles++;", "",
             "  int memory_edges[MEMORIES];",
             "  int memory_accesses[MEMORIES];",
             "  int memory_idle[MEMORIES];",
             "  int memory_shift[MEMORIES];",
             "  int memory_unknown[MEMORIES];",
             "  int memory_races[MEMORIES];",
             "  logic ce_last[MEMORIES];",
             "  logic ce_start[MEMORIES];",
             "  realtime ce_changed[MEMORIES];",
             "  int gate_clk[GATES];",
             "  int gate_gclk[GATES];", "",
             "  initial",
             "    for (int i = 0; i < MEMORIES; i++) begin",
             "      ce_last[i] = 1'bx;",
             "      ce_changed[i] = -1.0;",
             "    end", "",
             "  // ce_in as it stood before this time step, whatever order the simulator wakes the processes in",
             "  task automatic track_enable(input int i, input logic ce);",
             "    if ($realtime != ce_changed[i]) begin",
             "      ce_start[i] = ce_last[i];",
             "      ce_changed[i] = $realtime;",
             "    end",
             "    ce_last[i] = ce;",
             "  endtask", "",
             "  // A sample that differs from the value before the edge means the memory's own read is a race.",
             "  task automatic count_edge(input int i, input logic clk, input logic ce);",
             "    logic settled;",
             "    if (clk !== 1'b1) begin",
             "      memory_unknown[i]++;",
             "      return;",
             "    end",
             "    settled = ce_changed[i] == $realtime ? ce_start[i] : ce_last[i];",
             "    memory_edges[i]++;",
             "    if (settled !== ce)",
             "      memory_races[i]++;",
             "    if (scan_en !== 1'b0)",
             "      memory_shift[i]++;",
             "    if (ce === 1'b1)",
             "      memory_accesses[i]++;",
             "    else if (scan_en === 1'b0)",
             "      memory_idle[i]++;",
             "  endtask"]

    for index, memory in enumerate(memories):
        ram = memory["ref"]
        lines += ["", f"  // {memory['level']} {memory['name']}",
                  f"  always @({ram}.ce_in)",
                  f"    track_enable({index}, {ram}.ce_in);",
                  f"  always @(posedge {ram}.clk)",
                  f"    count_edge({index}, {ram}.clk, {ram}.ce_in);"]

    for index, gate in enumerate(gates):
        icg = gate["ref"]
        lines += ["", f"  // {gate['level']} {gate['name']}",
                  f"  always @(posedge {icg}.CLK)",
                  f"    if ({icg}.CLK === 1'b1)",
                  f"      gate_clk[{index}]++;",
                  f"  always @(posedge {icg}.GCLK)",
                  f"    if ({icg}.GCLK === 1'b1)",
                  f"      gate_gclk[{index}]++;"]

    lines += ["", "  final begin",
              '    $display("GATING cycles %0d", cycles);',
              "    for (int i = 0; i < MEMORIES; i++)",
              '      $display("GATING memory %0d edges %0d accesses %0d idle %0d shift %0d unknown %0d races %0d", i,',
              "               memory_edges[i], memory_accesses[i], memory_idle[i], memory_shift[i], memory_unknown[i],",
              "               memory_races[i]);",
              "    for (int i = 0; i < GATES; i++)",
              '      $display("GATING gate %0d clk %0d gclk %0d", i, gate_clk[i], gate_gclk[i]);',
              '    $display("GATING END");',
              "  end", "", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def read_counts(log, memories, gates):
    """Counts from the monitor's lines; None where a line is missing, repeated or unreadable."""
    cycles = re.findall(r"^GATING cycles (\d+)$", log, re.M)
    memory_lines = re.findall(r"^GATING memory (\d+) edges (\d+) accesses (\d+) idle (\d+) shift (\d+) unknown (\d+) "
                              r"races (\d+)$", log, re.M)
    gate_lines = re.findall(r"^GATING gate (\d+) clk (\d+) gclk (\d+)$", log, re.M)
    ends = re.findall(r"^GATING END$", log, re.M)
    memory_indices = [int(fields[0]) for fields in memory_lines]
    gate_indices = [int(fields[0]) for fields in gate_lines]
    if (len(cycles) != 1 or len(ends) != 1 or sorted(memory_indices) != list(range(len(memories)))
            or sorted(gate_indices) != list(range(len(gates)))):
        return None
    for fields in memory_lines:
        memories[int(fields[0])].update(zip(COUNTS, map(int, fields[1:])))
    for fields in gate_lines:
        gates[int(fields[0])].update(clk=int(fields[1]), gclk=int(fields[2]))
    return int(cycles[0])


def clock_of(memory):
    if memory["kind"] == "gate":
        return memory["source"]
    where = {"port": f"port {memory['source']}", "cell": memory["source"], "none": "no driver",
             "loop": "a buffer loop"}[memory["kind"]]
    return f"ungated, from {where} through {memory['buffers']} buffers"


def write_tables(out, memories, gates, cycles):
    with open(out / "memories.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["level", "memory", "master", "clock", "clk_edges", "accesses", "accesses_per_cycle",
                         "idle_edges"])
        for memory in memories:
            writer.writerow([memory["level"], memory["name"], memory["cell"], clock_of(memory), memory["edges"],
                             memory["accesses"], f"{memory['accesses'] / cycles:.4f}", memory["idle"]])
    with open(out / "clock_gates.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["level", "gate", "cell", "flops", "memories", "gates_below", "clk_edges", "gclk_edges",
                         "enabled_share"])
        for gate in gates:
            share = f"{gate['gclk'] / gate['clk']:.4f}" if gate["clk"] else ""
            writer.writerow([gate["level"], gate["name"], gate["cell"], gate["flops"], gate["memories"],
                             gate["gates"], gate["clk"], gate["gclk"], share])


def print_tables(memories, gates, cycles):
    width = max(len(memory["name"]) for memory in memories)
    print(f"{'level':<12} {'memory':<{width}} {'edges':>7} {'accesses':>8} {'per cycle':>9} {'idle':>7}  clock")
    for memory in memories:
        print(f"{memory['level']:<12} {memory['name']:<{width}} {memory['edges']:>7} {memory['accesses']:>8} "
              f"{memory['accesses'] / cycles:>9.4f} {memory['idle']:>7}  {clock_of(memory)}")
    width = max([len(gate["name"]) for gate in gates] + [4])
    print(f"{'level':<12} {'gate':<{width}} {'flops':>6} {'memories':>8} {'clk':>7} {'gclk':>7} {'share':>6}")
    for gate in gates:
        share = f"{gate['gclk'] / gate['clk']:.4f}" if gate["clk"] else "-"
        print(f"{gate['level']:<12} {gate['name']:<{width}} {gate['flops']:>6} {gate['memories']:>8} {gate['clk']:>7} "
              f"{gate['gclk']:>7} {share:>6}")


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: gating.py OUT_DIR CELL_MODELS.v TOP.v KV_CORE.v [+PLUSARGS ...]")
    out, cells, top, core = sys.argv[1:5]
    plusargs = sys.argv[5:]
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (cells, top, core):
        if not os.path.isfile(path):
            print(f"check-gating: FAIL ({path} is missing)")
            return 1

    # memories and gates from the netlists
    levels = clock_tree.read_levels([top, core])
    if sorted(levels) != ["calypso_kvc", "kv_core"]:
        print(f"check-gating: FAIL (netlists hold modules {sorted(levels)})")
        return 1
    core_instances = [name for name, cell in levels["calypso_kvc"].cells.items() if cell == "kv_core"]
    if len(core_instances) != 1:
        print(f"check-gating: FAIL ({len(core_instances)} kv_core instances in the top)")
        return 1
    memories = find_memories(levels, core_instances[0])
    gates = find_gates(levels, core_instances[0])
    empty = [name for name in levels if not any(memory["level"] == name for memory in memories)]
    if empty:
        print(f"check-gating: FAIL (no memories in {', '.join(empty)})")
        return 1
    print(f"netlists: {top}, {core}")
    print(f"watched: {len(memories)} memories, {len(gates)} clock gates apart from the spares")

    monitor = out / "gating_monitor.sv"
    write_monitor(monitor, memories, gates)
    files = [*sorted(str(path) for path in pathlib.Path("rtl/models").glob("*.v")), top, core, *BENCH, str(monitor),
             cells]
    (out / "gating.f").write_text("\n".join(files) + "\n")
    command = (shlex.split(os.environ["SIM"]) + shlex.split(os.environ["SIM_GATES"])
               + shlex.split(os.environ["SIM_KNOWN_CELLS"]) + shlex.split(os.environ["SIM_FILES"])
               + [str(out / "gating.f")] + shlex.split(os.environ["SIM_TOP"]) + ["calypso_kvc_tb"]
               + shlex.split(os.environ["SIM_TOP"]) + ["gating_monitor"] + plusargs + ["+period_ns=0.909"])
    start = time.time()
    with open(out / "gating.log", "w") as log:
        simulation = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = simulation.wait(timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            os.killpg(simulation.pid, signal.SIGKILL)
            simulation.wait()
            print(f"check-gating: FAIL ({' '.join(plusargs)}, no end after {TIME_LIMIT} s)")
            return 1
    seconds = time.time() - start
    log = (out / "gating.log").read_text()
    run = f"{' '.join(plusargs)}, {seconds:.0f} s"
    print(f"simulation: {seconds:.0f} s, log {out / 'gating.log'}")

    # the run itself
    bench = re.findall(r"^BENCH (PASS$|FAIL\b)", log, re.M)
    cycles = read_counts(log, memories, gates)
    reasons = []
    if status != 0:
        reasons.append(f"simulator exit status {status}")
    if bench != ["PASS"]:
        reasons.append("no bench pass line" if not bench else f"bench {' '.join(bench)}")
    if cycles is None:
        reasons.append("counts not readable")
    elif cycles == 0:
        reasons.append("no clock cycles counted")
    if reasons:
        print("\n".join([line for line in log.splitlines() if not line.startswith("GATING")][-8:]))
    if not cycles:
        print(f"check-gating: FAIL ({run}, {'; '.join(reasons)})")
        return 1

    print(f"main clock: {cycles} cycles")
    print_tables(memories, gates, cycles)
    write_tables(out, memories, gates, cycles)
    print(f"tables: {out / 'memories.csv'}, {out / 'clock_gates.csv'}")

    # verdicts
    ungated = []
    leaking = []
    problems = []
    for memory in memories:
        label = f"{memory['level']} {memory['name']}"
        if memory["kind"] != "gate":
            ungated.append(memory["name"])
            print(f"FAIL {label} has no clock gate ({clock_of(memory)})")
        elif memory["idle"]:
            leaking.append(memory["name"])
            print(f"FAIL {label} has clock edges without an access ({memory['idle']} of {memory['edges']} edges "
                  f"outside scan shift, gate {memory['source']})")
        if memory["races"]:
            problems.append(f"{memory['name']} sampled ce_in in a race on {memory['races']} edges")
        if memory["unknown"]:
            problems.append(f"{memory['name']} had an unknown clock {memory['unknown']} times")
        if memory["edges"] == 0:
            problems.append(f"{memory['name']} saw no clock edge")
    for gate in gates:
        if gate["clk"] == 0:
            problems.append(f"gate {gate['name']} saw no clock edge at CLK")
    for problem in problems:
        print(f"FAIL {problem}")

    if ungated:
        reasons.append(f"{len(ungated)} of {len(memories)} memories without a clock gate")
    if leaking:
        reasons.append(f"{len(leaking)} of {len(memories)} memories clocked without an access: {', '.join(leaking)}")
    reasons += problems
    if reasons:
        print(f"check-gating: FAIL ({run}, {'; '.join(reasons)})")
        return 1
    print(f"check-gating: PASS ({run}, {len(memories)} gated memories clocked only on an access, "
          f"{len(gates)} gates in the table)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
