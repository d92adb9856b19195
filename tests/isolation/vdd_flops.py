#!/usr/bin/env python3
# VDD flop list for the isolation bench
import re
import sys

FLOP_CELL = re.compile(r"^\s*((?:DFF|SDF)\w*_ASAP7_75t_\w+)\s+(\\\S+\s|\w+)\s*\(")
REG = re.compile(r"^\s*reg\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*(?:\[(\d+):(\d+)\])?\s*;")


def top_module(lines, name):
    inside = False
    for line in lines:
        if re.match(rf"^\s*module\s+{name}\s*\(", line):
            inside = True
        elif inside and re.match(r"^\s*endmodule", line):
            return
        elif inside:
            yield line


def reference(name):
    # Escaped identifiers end in a space before the next select or dot
    name = name.strip()
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: vdd_flops.py TOP_VERILOG OUTPUT_SVH")
    with open(sys.argv[1]) as handle:
        lines = list(top_module(handle.read().splitlines(), "fbc"))
    if not lines:
        sys.exit(f"vdd flops: no module fbc in {sys.argv[1]}")

    # Every flop cell of a netlist, or every register of an elaborated RTL
    entries = []
    cells = 0
    for line in lines:
        match = FLOP_CELL.match(line)
        if match:
            cells += 1
            entries.append((match.group(2).strip(), reference(match.group(2)) + ".QN", 1))
    if cells == 0:
        for line in lines:
            match = REG.match(line)
            if not match:
                continue
            msb, lsb, name, first, last = match.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            if first is None:
                entries.append((name.strip(), reference(name), width))
            else:
                low, high = sorted((int(first), int(last)))
                for word in range(low, high + 1):
                    entries.append((f"{name.strip()}[{word}]", f"{reference(name)}[{word}]", width))
    if not entries:
        sys.exit(f"vdd flops: no flops or registers found in {sys.argv[1]}")

    # Write one vector of every bit, and the name and first bit of each entry
    bits = sum(width for _, _, width in entries)
    with open(sys.argv[2], "w") as out:
        out.write(f"localparam int VDD_ENTRIES = {len(entries)};\n")
        out.write(f"localparam int VDD_BITS = {bits};\n")
        out.write("wire [VDD_BITS-1:0] vdd_flops;\n")
        out.write("string vdd_name [0:VDD_ENTRIES-1];\n")
        out.write("int vdd_base [0:VDD_ENTRIES];\n")
        base = 0
        for name, ref, width in entries:
            out.write(f"assign vdd_flops[{base + width - 1}:{base}] = {ref};\n")
            base += width
        out.write("initial begin\n")
        base = 0
        for index, (name, _, width) in enumerate(entries):
            escaped = name.replace("\\", "\\\\").replace('"', '\\"')
            out.write(f'  vdd_name[{index}] = "{escaped}";\n  vdd_base[{index}] = {base};\n')
            base += width
        out.write(f"  vdd_base[{len(entries)}] = {base};\nend\n")
    kind = "flop cells" if cells else "registers"
    print(f"vdd flops: {len(entries)} {kind}, {bits} bits outside the partition")


if __name__ == "__main__":
    main()
