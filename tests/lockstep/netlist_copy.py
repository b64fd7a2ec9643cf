#!/usr/bin/env python3
# ==============================================================
# netlist_copy.py  Renamed netlist copy and clock gate models
# ==============================================================
import argparse
import re
import sys

# Swaps that keep the pin names of the cell
OPPOSITE = {
    "AO21x1":  "OA21x2",
    "AO21x2":  "OA21x2",
    "OA21x2":  "AO21x2",
    "AND2x2":  "OR2x2",
    "AND2x4":  "OR2x4",
    "OR2x2":   "AND2x2",
    "OR2x4":   "AND2x4",
    "XOR2x1":  "XNOR2x1",
    "XOR2x2":  "XNOR2x2",
    "XNOR2x1": "XOR2x1",
    "XNOR2x2": "XOR2x2",
    "NAND2x1": "NOR2x1",
    "NOR2x1":  "NAND2x1",
    "AOI21x1": "OAI21x1",
    "OAI21x1": "AOI21x1",
    "AO22x1":  "OA22x2",
    "OA22x2":  "AO22x2",
    "INVx1":   "BUFx2",
    "BUFx2":   "INVx1",
}

CELL = re.compile(r"^(\s*)([A-Za-z]\w*)_ASAP7_75t_(L|R|SL)(\s+)(\\\S+|\w+)(\s*\()", re.M)


def rename_modules(text, suffix):
    """Every module that the netlist defines gets the suffix, with its instances."""
    names = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if "pimc" not in names:
        raise RuntimeError("no module pimc in the netlist")
    for name in names:
        text = re.sub(rf"^(\s*module\s+){name}\b", rf"\g<1>{name}{suffix}", text, flags=re.M)
        text = re.sub(rf"^(\s*){name}(\s+[\\\w])", rf"\g<1>{name}{suffix}\2", text, flags=re.M)
    return text


def mutate(text, net):
    """The cell that drives net gets the opposite function."""
    driven = re.compile(r"\.(Y|QN)\s*\(\s*" + re.escape(net) + r"\s*\)")
    for match in CELL.finditer(text):
        end = text.find(";", match.end())
        if not driven.search(text, match.end(), end):
            continue
        base = match.group(2)
        if base not in OPPOSITE:
            raise RuntimeError(f"net {net} is driven by {base}, which has no swap")
        cell = f"{OPPOSITE[base]}_ASAP7_75t_{match.group(3)}"
        print(f"mutation: {match.group(5)} {base}_ASAP7_75t_{match.group(3)} -> {cell}")
        return text[:match.start(2)] + cell + text[match.end(3):]
    raise RuntimeError(f"no cell drives net {net}")


def clock_gate_models(cells):
    """Latch open while the clock is low, as the Liberty statetable says."""
    lines = []
    for cell in sorted(cells):
        lines += [
            f"module {cell} (GCLK, ENA, SE, CLK);",
            "  output GCLK;",
            "  input  ENA;",
            "  input  SE;",
            "  input  CLK;",
            "  reg    enable_latch;",
            "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;",
            "  assign GCLK = CLK & enable_latch;",
            "endmodule",
            "",
        ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("clock_gates")
    parser.add_argument("--suffix", default="_gates")
    parser.add_argument("--mutate", metavar="NET")
    args = parser.parse_args()

    text = open(args.netlist).read()
    text = rename_modules(text, args.suffix)
    if args.mutate:
        text = mutate(text, args.mutate)
    with open(args.copy, "w") as handle:
        handle.write(text)

    # The RTL's own clock gate wrapper instantiates ICGx1_ASAP7_75t_R
    gates = set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_(?:L|R|SL))\s", text, re.M))
    gates.add("ICGx1_ASAP7_75t_R")
    with open(args.clock_gates, "w") as handle:
        handle.write(clock_gate_models(gates))

    cells = {f"{m.group(2)}_ASAP7_75t_{m.group(3)}" for m in CELL.finditer(text)}
    print(f"netlist: {len(CELL.findall(text))} cells of {len(cells)} kinds, {len(gates)} clock gate kinds")


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError) as error:
        print(f"netlist copy: {error}", file=sys.stderr)
        sys.exit(1)
