#!/usr/bin/env python3
# ==============================================================
# run.py  Scan shift through every chain of the placed netlist
# ==============================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from kit_netlist import kit_models, kit_netlist  # noqa: E402

ROOT      = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHAINS    = 8
EXTRA     = 96

# Chains 0 to 6 shift on clk, chain 7 on clk_ring
CHAIN_CLOCK = ["clk"] * 7 + ["clk_ring"]

VARIANTS = ["run2", "base"]


def newest_database():
    """Furthest stage from global placement on, of the first variant that has one."""
    for variant in VARIANTS:
        folder = os.path.join(ROOT, "build", "pimc", variant, "results", "asap7", "pimc", variant)
        if not os.path.isdir(folder):
            continue
        stages = sorted(name for name in os.listdir(folder) if name.endswith(".odb") and name >= "3_3")
        if stages:
            return os.path.join(folder, stages[-1])
    return None


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"scan: FAIL ({message})")
    return 1

# ==============================================================
# Netlist
# ==============================================================


def write_netlist(database, netlist):
    script = os.path.join(os.path.dirname(netlist), "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise RuntimeError("write_verilog failed: " + (result.stdout + result.stderr).strip()[-300:])


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse(netlist):
    text = open(netlist).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    drivers = {}
    pins_of = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            aliases[clean(left)] = clean(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise RuntimeError(f"unparsed statement: {statement[:80]}")
        cell, inst, connections = match.groups()
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        pins_of[clean(inst)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (clean(inst), pin)
    return drivers, pins_of, aliases


def from_port(net, port, drivers, pins_of, aliases):
    """Whether net is the port itself or reaches it through buffers alone."""
    for _ in range(100):
        net = aliases.get(net, net)
        if net == port:
            return True
        if net not in drivers:
            return False
        inst, pin = drivers[net]
        cell, pins = pins_of[inst]
        if not cell.startswith(("BUF", "HB")):
            return False
        net = pins.get("A", "")
    return False


def trace(index, drivers, pins_of, aliases):
    """Flops and inverters from scan_out[index] back to scan_in[index], through
    buffers, inverters and at most one test_mode gate after the last flop."""
    net = f"scan_out[{index}]"
    flops = 0
    inverters = 0
    gates = 0
    for _ in range(100000):
        net = aliases.get(net, net)
        if net == f"scan_in[{index}]":
            return flops, inverters, None
        if net not in drivers:
            return flops, inverters, f"net {net} has no driver"
        inst, pin = drivers[net]
        cell, pins = pins_of[inst]
        if cell.startswith("SDF") and pin == "QN":
            flops += 1
            net = pins.get("SI", "")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif cell.startswith("INV"):
            inverters += 1
            net = pins.get("A", "")
        elif (cell.startswith("AND2") and flops == 0 and gates == 0
              and from_port(pins.get("B", ""), "test_mode", drivers, pins_of, aliases)):
            # The gate that holds scan_out low outside test mode (flow/eco.tcl):
            # one AND2 behind the chain's last flop, its B from the test_mode
            # port through buffers alone. The bench holds test_mode and
            # scan_en both at 1, so only this trace tells them apart.
            gates += 1
            net = pins.get("A", "")
        else:
            return flops, inverters, f"net driven by {cell} {inst}/{pin}"
        if not net or "'b" in net:
            return flops, inverters, f"{inst} has scan input {net or 'open'}"
    return flops, inverters, "loop"

# ==============================================================
# Simulation
# ==============================================================


def bench(work, lengths, parity):
    cycles = max(lengths) + EXTRA
    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        "  logic clk = 1'b0;",
        "  logic clk_ring = 1'b0;",
        "  logic [7:0] scan_in = '0;",
        "  wire  [7:0] scan_out;",
        f"  logic [7:0] pattern [{cycles}];",
        "  integer errors = 0;",
        f"  integer length [{CHAINS}];",
        f"  logic [7:0] invert = 8'b{''.join(str(p) for p in reversed(parity))};",
        "",
        "  pimc dut (",
        "    .clk(clk), .clk_ring(clk_ring), .rst_n(1'b1), .rst_ring_n(1'b1),",
        "    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),",
        "    .in_valid(1'b0), .in_chain(3'd0), .in_symbol(4'd0), .in_prb(7'd0), .in_tone(4'd0),",
        "    .in_slot(1'b0), .in_y_i(16'd0), .in_y_q(16'd0), .in_basis_i(36'd0), .in_basis_q(36'd0),",
        "    .out_valid(), .out_chain(), .out_symbol(), .out_prb(), .out_tone(), .out_slot(),",
        "    .out_y_i(), .out_y_q(), .desc_valid(1'b0), .desc_data(64'd0), .desc_ready(),",
        "    .ring_in_valid(1'b0), .ring_in_data(8'd0), .ring_out_valid(), .ring_out_data()",
        "  );",
        "",
        "  // Both clocks at the 10 ns shift period, in phase",
        "  always #5 clk = ~clk;",
        "  always #5 clk_ring = ~clk_ring;",
        "",
        "  initial begin",
    ]
    for chain, length in enumerate(lengths):
        lines.append(f"    length[{chain}] = {length};")
    lines += [
        "    for (int t = 0; t < $size(pattern); t++) begin",
        "      pattern[t] = $urandom;",
        "    end",
        "    for (int t = 0; t < $size(pattern); t++) begin",
        "      @(negedge clk);",
        "      for (int c = 0; c < 8; c++) begin",
        "        if (t >= length[c] && scan_out[c] !== (pattern[t - length[c]][c] ^ invert[c])) begin",
        "          if (errors < 10) begin",
        "            $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", c, t, scan_out[c],",
        "                     pattern[t - length[c]][c] ^ invert[c]);",
        "          end",
        "          errors++;",
        "        end",
        "      end",
        "      scan_in = pattern[t];",
        "    end",
        "    $display(\"SCAN_ERRORS %0d\", errors);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(work, "scan_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(work, netlist, lengths, parity):
    kit, wrappers = kit_netlist(netlist, work)
    testbench = bench(work, lengths, parity)
    models = kit_models()
    models += [os.path.join(ROOT, "tb", "models", name) for name in sorted(os.listdir(os.path.join(ROOT, "tb", "models")))]
    binary = os.path.join(work, "scan.vvp")
    compile_result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_tb",
                                     testbench, wrappers, kit] + models,
                                    capture_output=True, text=True, timeout=1200)
    if compile_result.returncode != 0:
        errors = [line for line in compile_result.stderr.splitlines() if "sorry" not in line]
        raise RuntimeError("iverilog: " + " | ".join(errors[:5]))
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1200)
    for line in run.stdout.splitlines():
        if line.startswith("chain "):
            print("  " + line)
    counts = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("SCAN_ERRORS ")]
    if run.returncode != 0 or len(counts) != 1:
        raise RuntimeError(f"simulation ended without a result (exit {run.returncode})")
    return int(counts[0])

# ==============================================================
# Main
# ==============================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", help="placed database; default the newest found")
    parser.add_argument("--netlist", help="netlist written from a placed database, instead of --database")
    parser.add_argument("--work", help="folder for the netlist and simulation; default a temporary one")
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="pimc_scan_")
    os.makedirs(work, exist_ok=True)
    try:
        if args.netlist:
            netlist = args.netlist
            if not os.path.isfile(netlist):
                return fail(f"no netlist {netlist}")
        else:
            database = args.database or newest_database()
            if not database or not os.path.isfile(database):
                return fail("no placed database")
            netlist = os.path.join(work, "pimc_placed.v")
            write_netlist(os.path.abspath(database), netlist)
            print(f"netlist from {database}")

        drivers, pins_of, aliases = parse(netlist)
        lengths = []
        parity = []
        broken = []
        print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'inverters':>9}  output")
        for index in range(CHAINS):
            flops, inverters, problem = trace(index, drivers, pins_of, aliases)
            lengths.append(max(flops, 1))
            parity.append((flops + inverters) % 2)
            sense = "inverted" if parity[-1] else "true"
            print(f"{index:>5} {CHAIN_CLOCK[index]:<9} {flops:>6} {inverters:>9}  {sense}"
                  + (f"  BROKEN: {problem}" if problem else ""))
            if problem:
                broken.append(index)

        errors = simulate(work, netlist, lengths, parity)
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return fail(str(error))

    print(f"shifted {max(lengths) + EXTRA} cycles, {errors} mismatches")
    if broken or errors:
        print(f"netlist and simulation kept in {work}")
        return fail(f"broken chains {broken}, {errors} mismatches")
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    print("scan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
