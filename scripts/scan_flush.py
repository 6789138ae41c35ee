import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIBRARY = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lib" / "NLDM"
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
EXTRA_CYCLES = 100
SNAPSHOTS = 8                                          # last cycles in which every flop is read
PERIOD_NS = 10
LOW = "'0"


def run(command, log):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"SCAN FLUSH FAIL: {command[0]} stopped, see {log}")
    return result.stdout


def netlist(path, out, role):
    """The Verilog of a database, written by OpenROAD, or the given Verilog."""
    if not path.endswith(".odb"):
        return ROOT / path
    # Both levels' final databases are named 6_final.odb.
    stem = f"{role}_{pathlib.Path(path).stem}"
    verilog = out / f"{stem}.v"
    (out / f"{stem}.tcl").write_text(f"read_db {ROOT / path}\nwrite_verilog {verilog}\n")
    run(["openroad", "-no_init", "-exit", str(out / f"{stem}.tcl")], out / f"{stem}_write_verilog.log")
    return verilog


def chain_order(path, block=None):
    """Flops in shift order, as (hierarchy, instance), and lockup latches of each chain, with the block chain that a chain enters."""
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        chain, _, instance, master = line.split()[:4]
        flops, latches = chains.setdefault(int(chain), ([], [0]))
        if master.startswith("SDF"):
            flops.append(("", instance))
        elif master.startswith("DLL"):
            latches[0] += 1
        elif master == "frm_slice":
            block_instance, block_chain = re.fullmatch(r"(\S+)/scan_in\[(\d+)\]", instance).groups()
            flops += [(f"{block_instance}.{hierarchy}", name) for hierarchy, name in block[int(block_chain)][0]]
            latches[0] += block[int(block_chain)][1][0]
    return chains


# CELL MODELS
def cell_models(verilogs, out):
    """Liberty models of the kit cells in use, our clock gate, our macro models, and empty physical cells."""
    text = "\n".join(path.read_text() for path in verilogs)
    masters = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(", text, re.M)) - {"module", "input", "output", "wire"}
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    vts = sorted({VT_NAMES[match[1]] for master in masters for match in [re.search(r"_ASAP7_75t_(R|L|SL)$", master)] if match})
    libraries = sorted(path for vt in vts for path in LIBRARY.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*"))
    if not libraries:
        sys.exit(f"SCAN FLUSH FAIL: no ASAP7 Liberty in {LIBRARY}")

    cells = out / f"cells_{'_'.join(vts)}.v"
    if not cells.exists():
        reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
        run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], out / "cells.log")
    defined |= set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))

    # read_liberty leaves out the clock gate, whose function is a state table.
    gate = (ROOT / "tb" / "models" / "asap7_icg.sv").read_text()
    gates = {master for master in masters - defined if master.startswith("ICGx1_ASAP7_75t_")}
    extra = [gate.replace("ICGx1_ASAP7_75t_R", master) for master in sorted(gates)]
    macros = {path.stem: path for path in (ROOT / "tb" / "models").glob("*.sv") if path.stem in masters}
    for master in sorted(masters - defined - gates - set(macros)):
        if not re.search(rf"^\s*{master}\s+\S+\s*\(\s*\)\s*;", text, re.M):
            sys.exit(f"SCAN FLUSH FAIL: no model of {master}")
        extra.append(f"module {master}();\nendmodule\n")
    (out / "extra_cells.sv").write_text("\n".join(extra))
    return [cells, out / "extra_cells.sv", ROOT / "tb" / "frm_tb_pkg.sv", *sorted(macros.values())]


# BENCH
def bench(top, verilog, chains, width, cycles, out):
    """Scan mode and enable high, every other input low, scan_in from a file; scan_out every cycle, every flop at the end."""
    header = re.search(rf"^module\s+{top}\b.*?^endmodule", verilog.read_text(), re.M | re.S)[0]
    inputs = re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", header, re.M)
    ties = {"clk": "clk", "scan_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in"}
    connections = ",\n".join([f"    .{name}({ties.get(name, LOW)})" for name in inputs] + ["    .scan_out(scan_out)"])
    # Every flop is an escaped identifier in the netlist, inside the hardened block where it has a hierarchy.
    snapshots = []
    for chain, (flops, _) in sorted(chains.items()):
        references = ", ".join("dut." + hierarchy + "\\" + name + " .QN" for hierarchy, name in flops)
        snapshots.append(f'        $display("FLOPS %0d {chain} %b", cycle, {{{references}}});')
    snapshots = "\n".join(snapshots)
    text = f"""`timescale 1ns / 1ps
module scan_flush_tb;
  reg clk = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];

  always #{PERIOD_NS / 2} clk = !clk;

  {top} dut (
{connections}
  );

  initial begin
    $readmemb("{out / 'pattern.txt'}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      $display("OUT %b", scan_out);
      if (cycle >= {cycles - SNAPSHOTS}) begin
{snapshots}
      end
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
"""
    (out / "scan_flush_tb.sv").write_text(text)
    return out / "scan_flush_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("netlist", help="stitched .odb or .v of the level")
    parser.add_argument("chains", help="the level's chain order file")
    parser.add_argument("--block", nargs=2, metavar=("NETLIST", "CHAINS"), help="the hardened slice that the chains enter")
    parser.add_argument("--out", default="build/scan/run")
    arguments = parser.parse_args()
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)

    verilogs = [netlist(arguments.netlist, out, "level")]
    block = None
    if arguments.block:
        verilogs.append(netlist(arguments.block[0], out, "block"))
        block = chain_order(arguments.block[1])
    chains = chain_order(arguments.chains, block)
    top = re.search(r"^module\s+(\w+)", verilogs[0].read_text(), re.M)[1]
    width = int(re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", verilogs[0].read_text(), re.M)[1]) + 1

    # PATTERN
    # Each chain gets its own random bits, so a crossed or shortened chain cannot match by chance.
    cycles = max(len(flops) for flops, _ in chains.values()) + EXTRA_CYCLES
    generator = random.Random(1)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    (out / "pattern.txt").write_text("".join("".join(str(pattern[chain][cycle]) for chain in reversed(range(width))) + "\n" for cycle in range(cycles)))

    # SIMULATION
    sources = cell_models(verilogs, out) + verilogs + [bench(top, verilogs[0], chains, width, cycles, out)]
    run(["iverilog", "-g2012", "-o", str(out / "flush.vvp"), "-s", "scan_flush_tb", *map(str, sources)], out / "iverilog.log")
    lines = run(["vvp", "-n", str(out / "flush.vvp")], out / "vvp.log").splitlines()
    seen = [line.split()[1][::-1] for line in lines if line.startswith("OUT ")]
    snapshots = {}
    for line in lines:
        if line.startswith("FLOPS "):
            _, cycle, chain, bits = line.split()
            snapshots.setdefault(int(chain), []).append((int(cycle), bits))

    # CHECK
    # The bit driven before cycle t reaches flop k at cycle t + k and leaves at cycle t + length, inverted
    # once by each flop (QN only). Lockup latches neither delay nor invert it.
    print(f"{top}: {arguments.netlist}, {width} chains, {cycles} shift cycles at {PERIOD_NS} ns")
    failures = 0
    for chain in range(width):
        if chain not in chains:
            print(f"chain {chain:2}: not in the order file  FAIL")
            failures += 1
            continue
        flops, latches = chains[chain]
        length = len(flops)
        bits = pattern[chain]
        output = [cycle_bits[chain] for cycle_bits in seen]
        problems = []
        if output[length:] != [str(bits[cycle - length] ^ (length % 2)) for cycle in range(length, cycles)]:
            unknown = sum(1 for bit in output[length:] if bit not in "01")
            delays = [delay for delay in range(cycles - EXTRA_CYCLES // 2) for polarity in (0, 1)
                      if output[delay:] == [str(bit ^ polarity) for bit in bits[:cycles - delay]]]
            problems.append(f"scan_out has {unknown} unknown cycles and " +
                            (f"leaves the pattern after {delays[0]} cycles" if delays else "does not show the pattern"))
        misplaced = ["".join(flops[position - 1]) for position in range(1, length + 1)
                     if any(values[position - 1] != str(bits[cycle - position] ^ (position % 2)) for cycle, values in snapshots.get(chain, []))]
        if len(snapshots.get(chain, [])) != SNAPSHOTS:
            problems.append("its flops were not read")
        if misplaced:
            problems.append(f"{len(misplaced)} flops disagree with the order file, first {misplaced[0]}")
        failures += bool(problems)
        print(f"chain {chain:2}: {length:5} flops, {latches[0]:2} lockup latches, {'inverted' if length % 2 else 'true':8}  "
              + ("FAIL  " + "; ".join(problems) if problems else "PASS"))

    # Every scan flop of the netlist must sit on a chain, the block's once for each instance.
    stitched = sum(len(flops) for flops, _ in chains.values())
    total = len(re.findall(r"^\s*SDF\w+\s", verilogs[0].read_text(), re.M))
    if arguments.block:
        total += len(re.findall(r"^\s*SDF\w+\s", verilogs[1].read_text(), re.M)) * len(re.findall(r"^\s*frm_slice\s", verilogs[0].read_text(), re.M))
    print(f"{total} scan flops in the netlist, {stitched} on the chains  {'PASS' if total == stitched else 'FAIL'}")
    passed = failures == 0 and total == stitched
    print(f"SCAN FLUSH {'PASS' if passed else 'FAIL'}: {width - failures} of {width} chains shift as ordered")
    return 0 if passed else 1


sys.exit(main())
