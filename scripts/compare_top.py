#!/usr/bin/env python3
import argparse
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package)\s+(\w+)", re.MULTILINE)
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", re.MULTILINE)
PARAMETER = re.compile(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)")

# Clock of each output by name prefix, dclk for the rest
OUTPUT_CLOCKS = (("pt_", "fclk"), ("apb_", "pclk"))

# Mismatches reported one by one, the rest only counted
REPORT_LIMIT = 20

CELL_MODEL = """\
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
"""


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def rename(text, names):
    for old, new in names.items():
        text = re.sub(r"\b%s\b" % re.escape(old), new, text)
    return text


# RENAMED COPIES
# The copy of release 1.1 takes the prefix on every module and package it declares, and release 1.2
# only on its top, whose name the wrapper takes over.

def copy_design(files, out_dir, names_of):
    os.makedirs(out_dir, exist_ok=True)
    sources = [read(path) for path in files]
    declared = [name for text in sources for name in DECLARATION.findall(text)]
    names = names_of(declared)
    copies = []
    for path, text in zip(files, sources):
        copy = os.path.join(out_dir, os.path.basename(path))
        write(copy, rename(text, names))
        copies.append(copy)
    return copies


def top_interface(text, top):
    match = re.search(r"\bmodule\s+%s\b(.*?)\);" % top, text, re.DOTALL)
    if not match:
        sys.exit(f"compare_top: no module {top}")
    header = match.group(1)
    ports = [(direction, width or "", name) for direction, width, name in PORT.findall(header)]
    parameters = PARAMETER.findall(header)
    if not ports:
        sys.exit(f"compare_top: no ports found on {top}")
    return parameters, ports


def output_clock(name):
    for prefix, clock in OUTPUT_CLOCKS:
        if name.startswith(prefix):
            return clock
    return "dclk"


# WRAPPER

def wrapper(top, real_top, reference_top, parameters, ports):
    lines = ["// Release 1.2 beside a renamed copy of release 1.1, every output compared in every cycle."]
    if parameters:
        lines.append(f"module {top} #(")
        lines.append(",\n".join(f"  parameter int {name} = {value}" for name, value in parameters))
        lines.append(") (")
    else:
        lines.append(f"module {top} (")
    lines.append(",\n".join(f"  {direction:<6} logic {width:<9} {name}" for direction, width, name in ports))
    lines.append(");")
    lines.append("")

    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines.append("  // RELEASE 1.1 OUTPUTS")
    for width, name in outputs:
        lines.append(f"  logic {width:<9} reference_{name};")
    lines.append("")

    passed = ""
    if parameters:
        passed = " #(" + ", ".join(f".{name}({name})" for name, _ in parameters) + ")"
    for module, instance, prefix in ((real_top, "u_real", ""), (reference_top, "u_reference", "reference_")):
        lines.append(f"  {module}{passed} {instance} (")
        connections = []
        for direction, width, name in ports:
            signal = prefix + name if direction == "output" else name
            connections.append(f"    .{name:<12} ({signal})")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    clocks = sorted({output_clock(name) for _, name in outputs})
    lines.append("  // CYCLE COUNTS")
    lines.append("  longint mismatches = 0;")
    for clock in clocks:
        lines.append(f"  longint {clock}_cycle = 0;")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always @(posedge {clock}) {clock}_cycle <= {clock}_cycle + 1;")
    lines.append("")

    lines.append("  // COMPARISON")
    lines.append("  // Outputs are sampled in the middle of each cycle of their clock, so that both copies have")
    lines.append("  // settled. Unknown bits count, so a bit that is X in only one copy is a mismatch.")
    lines.append("  task automatic mismatch(string port, string clock, longint cycle, string real_value,")
    lines.append("                          string reference_value);")
    lines.append("    mismatches++;")
    lines.append(f"    if (mismatches <= {REPORT_LIMIT}) begin")
    lines.append("      $display(\"COMPARE MISMATCH %s in %s cycle %0d at %0t: release 1.2 %s, release 1.1 %s\",")
    lines.append("               port, clock, cycle, $time, real_value, reference_value);")
    lines.append("      $error(\"%s differs from release 1.1 in %s cycle %0d\", port, clock, cycle);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always @(negedge {clock}) begin")
        for width, name in outputs:
            if output_clock(name) != clock:
                continue
            lines.append(f"    if ({name} !== reference_{name}) begin")
            lines.append(f"      mismatch(\"{name}\", \"{clock}\", {clock}_cycle, $sformatf(\"%h\", {name}),")
            lines.append(f"               $sformatf(\"%h\", reference_{name}));")
            lines.append("    end")
        lines.append("  end")
        lines.append("")

    counts = ", ".join(f"%0d {clock} cycles" for clock in clocks)
    arguments = ", ".join(f"{clock}_cycle" for clock in clocks)
    lines.append("  final begin")
    lines.append("    if (mismatches == 0) begin")
    lines.append(f"      $display(\"COMPARE PASS: {counts}, every output equal to release 1.1\", {arguments});")
    lines.append("    end else begin")
    lines.append(f"      $display(\"COMPARE FAIL: %0d mismatches in {counts}\", mismatches, {arguments});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Wrapper top that compares release 1.2 with release 1.1.")
    parser.add_argument("--real", nargs="+", required=True, help="release 1.2 RTL files, packages first")
    parser.add_argument("--reference", nargs="+", required=True, help="release 1.1 RTL files, packages first")
    parser.add_argument("--top", default="kilgore_jtl")
    parser.add_argument("--prefix", default="r11_", help="prefix of the release 1.1 copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell-model", help="also write a two-state model of the clock gate cell here")
    args = parser.parse_args()

    real_top = f"{args.top}_real"
    reference_top = args.prefix + args.top
    real_files = copy_design(args.real, os.path.join(args.out, "real"),
                             lambda declared: {args.top: real_top} if args.top in declared else {})
    reference_files = copy_design(args.reference, os.path.join(args.out, "reference"),
                                  lambda declared: {name: args.prefix + name for name in declared})
    if args.top not in DECLARATION.findall("\n".join(read(path) for path in args.real)):
        sys.exit(f"compare_top: {args.top} is not declared in the release 1.2 files")

    top_file = next(path for path in real_files if re.search(r"\bmodule\s+%s\b" % real_top, read(path)))
    parameters, ports = top_interface(read(top_file), real_top)
    wrapper_file = os.path.join(args.out, f"{args.top}.sv")
    write(wrapper_file, wrapper(args.top, real_top, reference_top, parameters, ports))

    write(os.path.join(args.out, "files.txt"), "\n".join(real_files + reference_files + [wrapper_file]) + "\n")
    if args.cell_model:
        write(args.cell_model, CELL_MODEL)

    outputs = sum(1 for direction, _, _ in ports if direction == "output")
    print(f"{wrapper_file}: {len(ports)} ports, {outputs} outputs compared")


if __name__ == "__main__":
    main()
