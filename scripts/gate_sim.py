#!/usr/bin/env python3
"""Netlist work for the gate-level scan and reset simulations"""

import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]
FLOP_DELAY_NS = "0.1"


def fail(message):
    print(f"gate_sim: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def write(path, text):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"gate_sim: wrote {path}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


def for_each_threshold(text):
    return "".join(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") for vt in THRESHOLDS)


def modules_only(text):
    return "\n".join(re.findall(r"^module\b.*?^endmodule\b", text, flags=re.S | re.M)) + "\n"


def write_cells(args):
    kit = Path(args.platform) / "verilog" / "stdcell"
    parts = [f"// ASAP7 cell models for {args.simulator}, generated from {kit}\n"]

    if args.simulator == "icarus":
        # Give every flop 100 ps from clock to output. The clock tree is
        # zero-delay, so without it a flop on a deep clock leaf would take the
        # new value of its neighbour in the same time step.
        for name in KIT_FILES:
            text = read(kit / name)
            if "SEQ" in name:
                text, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);",
                                      rf"buf #({FLOP_DELAY_NS}) (\1, \2);", text)
                if count == 0:
                    fail(f"no flop output found in {name}")
            parts.append(for_each_threshold(text))
    else:
        # Verilator reads no UDP tables, so the sequential cells come from the
        # project's own models and the kit gives only the combinational ones
        for name in KIT_FILES:
            if "SEQ" in name:
                continue
            parts.append(for_each_threshold(modules_only(read(kit / name))))
        parts.append(for_each_threshold(read(args.sequential)))

    write(args.out, "".join(parts))


def write_kit_macro(args):
    path = Path(args.platform) / "verilog" / f"{args.macro}.v"
    text = read(path)

    # Drop the timing placeholders, whose edge path Icarus cannot parse
    text, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", text, flags=re.S | re.M)
    if count != 1:
        fail(f"expected one specify block in {path}, found {count}")
    write(args.out, f"// {args.macro} model of the kit without its specify block, generated from {path}\n" + text)


def module_ports(netlist, module):
    text = read(netlist)
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, flags=re.S | re.M)
    if not match:
        fail(f"no module {module} in {netlist}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              match.group(2), flags=re.M):
        for name in names.split(","):
            ports.append((direction, width.replace(" ", ""), name.strip()))
    if not ports:
        fail(f"no ports found for {module} in {netlist}")
    return ports


def write_hookup(args):
    driven = set(args.driven.split(","))
    high = set(args.high.split(",")) if args.high else set()
    ports = module_ports(args.netlist, args.module)
    names = {name for _, _, name in ports}
    missing = sorted((driven | high) - names - set(args.optional.split(",")))
    if missing:
        fail(f"{args.module} has no port {', '.join(missing)}")

    lines = [f"// Hookup of {args.module}, generated from {args.netlist}", ""]

    # Tie the inputs that the testbench does not drive
    for direction, width, name in ports:
        if direction == "input" and name not in driven:
            value = "~0" if name in high else "0"
            lines.append(f"reg {width} {name} = {value};".replace("  ", " "))
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"wire {width} {name};".replace("  ", " "))

    lines.append("")
    lines.append(f"{args.module} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append(");")

    # Points inside the netlist that the scan testbench watches, in chain order
    if args.probes is not None:
        probes = [probe for probe in args.probes.split(",") if probe]
        lines.append("")
        lines.append(f"localparam PROBES = {len(probes)};")
        if probes:
            lines.append(f"wire [PROBES-1:0] probes = {{{', '.join(f'dut.{probe}' for probe in reversed(probes))}}};")
            lines.append("reg [8*40-1:0] probe_name [0:PROBES-1];")
            lines.append("initial begin")
            lines += [f'    probe_name[{index}] = "{probe}";' for index, probe in enumerate(probes)]
            lines.append("end")
        else:
            lines.append("wire probes = 1'b0;")
            lines.append("reg [8*40-1:0] probe_name [0:0];")

    # Outputs to check, with their names and the ones that must rise
    if args.controls:
        controls = args.controls.split(",")
        rising = set(args.rising.split(",")) if args.rising else set()
        apb = set(args.apb.split(",")) if args.apb else set()
        outputs = {name for direction, width, name in ports if direction == "output" and not width}
        unknown = sorted((set(controls) | rising | apb) - outputs)
        if unknown:
            fail(f"{args.module} has no one-bit output {', '.join(unknown)}")
        count = len(controls)
        rising_mask = "".join("1" if name in rising else "0" for name in reversed(controls))
        apb_mask = "".join("1" if name in apb else "0" for name in reversed(controls))
        lines.append("")
        lines.append(f"localparam CONTROLS = {count};")
        lines.append(f"localparam [CONTROLS-1:0] MUST_RISE = {count}'b{rising_mask};")
        lines.append(f"localparam [CONTROLS-1:0] APB_DOMAIN = {count}'b{apb_mask};")
        lines.append(f"wire [CONTROLS-1:0] controls = {{{', '.join(reversed(controls))}}};")
        lines.append("reg [8*32-1:0] control_name [0:CONTROLS-1];")
        lines.append("initial begin")
        lines += [f'    control_name[{index}] = "{name}";' for index, name in enumerate(controls)]
        lines.append("end")

    write(args.out, "\n".join(lines) + "\n")


def find_instance(lines, name):
    header = re.compile(r"^\s*\S+\s+" + re.escape(name) + r"\s+\(")
    for start, line in enumerate(lines):
        if header.match(line):
            end = start
            while end < len(lines) - 1 and not lines[end].rstrip().endswith(");"):
                end += 1
            return start, end
    fail(f"no instance {name}")


def pin_net(lines, start, end, pin):
    for index in range(start, end + 1):
        match = re.search(rf"\.{pin}\(([^()]*)\)", lines[index])
        if match:
            return index, match.group(1)
    fail(f"instance on line {start + 1} has no pin {pin}")


def instance_start(lines, index):
    while not re.match(r"^\s*\S+\s+\S+\s+\(", lines[index]):
        index -= 1
    return index


def scan_load(lines, net):
    nets = [net]
    for _ in range(20):
        buffered = []
        for index, line in enumerate(lines):
            for candidate in nets:
                if f".SI({candidate})" in line:
                    return index
                if f".A({candidate})" in line:
                    start = instance_start(lines, index)
                    if re.match(r"^\s*(BUF|HB)", lines[start]):
                        _, end = find_instance(lines, lines[start].split()[1])
                        buffered.append(pin_net(lines, start, end, "Y")[1])

        # Step through the buffers between the two flops
        if not buffered:
            break
        nets = buffered
    fail(f"net {net} reaches no scan input through buffers")


def write_mutant(args):
    lines = read(args.netlist).split("\n")
    start, end = find_instance(lines, args.instance)

    if args.change == "skip":
        # Give the next flop of the chain this flop's scan input, so that the
        # chain still shifts but leaves this flop out
        _, scan_input = pin_net(lines, start, end, "SI")
        _, net = pin_net(lines, start, end, "QN")
        index = scan_load(lines, net)
        lines[index] = re.sub(r"\.SI\([^()]*\)", f".SI({scan_input})", lines[index])
        print(f"gate_sim: {args.instance} left out of its chain, the next SI now on {scan_input}")
    elif args.change == "tie-si":
        index, net = pin_net(lines, start, end, "SI")
        lines[index] = lines[index].replace(f".SI({net})", ".SI(1'b0)")
        print(f"gate_sim: {args.instance} SI moved from {net} to 1'b0")
    elif args.change == "disable-macro":
        # Tie the chip enable low, so that the clear never writes the macro
        # and its read register keeps the unknown value that it starts with
        index, net = pin_net(lines, start, end, "ce_in")
        lines[index] = lines[index].replace(f".ce_in({net})", ".ce_in(1'b0)")
        print(f"gate_sim: {args.instance} ce_in moved from {net} to 1'b0")
    else:
        # Feed the flop its own output, so that no reset term reaches it
        _, output = pin_net(lines, start, end, "QN")
        index, net = pin_net(lines, start, end, "D")
        lines[index] = lines[index].replace(f".D({net})", f".D({output})")
        print(f"gate_sim: {args.instance} D moved from {net} to its own QN {output}")

    write(args.out, "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="cell models for one simulator")
    cells.add_argument("--simulator", choices=["icarus", "verilator"], required=True)
    cells.add_argument("--platform", required=True)
    cells.add_argument("--sequential", default="sim/asap7_sequential.v")
    cells.add_argument("--out", required=True)
    cells.set_defaults(run=write_cells)

    kit_macro = commands.add_parser("kit-macro", help="the kit's own macro model for Icarus")
    kit_macro.add_argument("--platform", required=True)
    kit_macro.add_argument("--macro", default="fakeram_256x64")
    kit_macro.add_argument("--out", required=True)
    kit_macro.set_defaults(run=write_kit_macro)

    hookup = commands.add_parser("hookup", help="declarations and instance of a netlist's top module")
    hookup.add_argument("--netlist", required=True)
    hookup.add_argument("--module", required=True)
    hookup.add_argument("--driven", required=True, help="inputs that the testbench drives")
    hookup.add_argument("--optional", default="", help="driven inputs that the module may lack")
    hookup.add_argument("--high", default="", help="tied inputs that are held at 1")
    hookup.add_argument("--probes", help="nets inside the netlist to watch, one for each chain in order")
    hookup.add_argument("--controls", default="", help="one-bit outputs to check")
    hookup.add_argument("--rising", default="", help="checked outputs that must rise")
    hookup.add_argument("--apb", default="", help="checked outputs that the APB reset sets")
    hookup.add_argument("--out", required=True)
    hookup.set_defaults(run=write_hookup)

    mutant = commands.add_parser("mutant", help="copy of a netlist with one flop or macro changed")
    mutant.add_argument("--netlist", required=True)
    mutant.add_argument("--instance", required=True)
    mutant.add_argument("--change", choices=["tie-si", "skip", "drop-reset", "disable-macro"], required=True)
    mutant.add_argument("--out", required=True)
    mutant.set_defaults(run=write_mutant)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
