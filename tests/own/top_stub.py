#!/usr/bin/env python3
"""Writes a stand-in top netlist and parasitics around four copies of the lane.

The stand-in has the top's ports, routes each lane's scan chains to its own
scan pins, and adds chains of three flops for scan bits 16 to 31. It lets the
scan and flat timing checks run through the hierarchy before the top's routed
database exists.
"""

import argparse
import json
import re
from pathlib import Path

TOP_PORTS = [
    ("input", "in_valid", 1), ("input", "in_data", 512), ("input", "in_stream", 8), ("input", "in_last", 1),
    ("input", "in_count", 7), ("input", "in_format", 1), ("output", "in_ready", 1), ("output", "in_lane_busy", 4),
    ("output", "in_lane_space", 4), ("output", "in_lane_stream", 32), ("output", "out_valid", 1),
    ("output", "out_data", 512), ("output", "out_stream", 8), ("output", "out_last", 1), ("output", "out_count", 7),
    ("output", "out_error", 1), ("input", "out_ready", 1), ("input", "ring_in_valid", 1),
    ("input", "ring_in_first", 1), ("input", "ring_in_data", 32), ("output", "ring_out_valid", 1),
    ("output", "ring_out_first", 1), ("output", "ring_out_data", 32), ("input", "core_clk", 1),
    ("input", "core_rst_n", 1), ("input", "ring_clk", 1), ("input", "ring_rst_n", 1), ("input", "scan_en", 1),
    ("input", "scan_in", 32), ("output", "scan_out", 32),
]

# Lane pin: top net bits feeding or fed by it, lane i taking slice i where given
LANE_INPUTS = {
    "core_clk": lambda lane: ["core_clk"],
    "core_rst_n": lambda lane: ["core_rst_n"],
    "scan_en": lambda lane: ["scan_en"],
    "in_valid": lambda lane: ["in_valid"],
    "in_data": lambda lane: [f"in_data[{128 * lane + bit}]" for bit in range(127, -1, -1)],
    "in_last": lambda lane: ["in_last"],
    "in_count": lambda lane: [f"in_count[{bit}]" for bit in range(4, -1, -1)],
    "out_ready": lambda lane: ["out_ready"],
    "cfg_format": lambda lane: [f"ring_in_data[{lane}]"],
    "cfg_window": lambda lane: [f"ring_in_data[{bit}]" for bit in range(31, 14, -1)],
}
LANE_OUTPUTS = {
    "in_ready": lambda lane: [f"in_lane_busy[{lane}]"],
    "out_valid": lambda lane: [f"in_lane_space[{lane}]"],
    "out_data": lambda lane: [f"out_data[{128 * lane + bit}]" for bit in range(127, -1, -1)],
    "out_error": lambda lane: [f"in_lane_stream[{8 * lane}]"],
    "out_last": lambda lane: [f"in_lane_stream[{8 * lane + 1}]"],
    "stat_error": lambda lane: [f"in_lane_stream[{8 * lane + 2}]"],
}
OWN_CHAIN_FLOPS = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-report", required=True, help="the lane's report.json, whose slack stands in for the top's")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    lines = ["// Stand-in top for the own checks, written by tests/own/top_stub.py", "module lzd_top ("]
    lines.append(",\n".join(f"    {name}" for _, name, _ in TOP_PORTS) + ");")
    for direction, name, width in TOP_PORTS:
        lines.append(f" {direction} {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name};")
    nets = {}  # net -> list of (instance, pin) loads and drivers, for the parasitics

    def connect(net, instance, pin, direction="I"):
        nets.setdefault(net, []).append((instance, pin, direction))

    wires = []
    body = []
    for lane in range(4):
        pins = []
        for pin, bits in LANE_INPUTS.items():
            bits = bits(lane)
            for bit_index, net in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - bit_index}]"
                connect(net, f"u_lane{lane}", pin_bit)
            pins.append(f".{pin}({bits[0] if len(bits) == 1 else '{' + ', '.join(bits) + '}'})")
        scan_in = []
        scan_out = []
        for chain in range(4):
            bit = 4 * lane + chain
            wires += [f"scan_in_{bit}", f"scan_out_{bit}"]
            body.append(f" BUFx2_ASAP7_75t_R scan_in_buffer_{bit} (.A(scan_in[{bit}]), .Y(scan_in_{bit}));")
            body.append(f" BUFx2_ASAP7_75t_R scan_out_buffer_{bit} (.A(scan_out_{bit}), .Y(scan_out[{bit}]));")
            connect(f"scan_in[{bit}]", f"scan_in_buffer_{bit}", "A")
            connect(f"scan_in_{bit}", f"scan_in_buffer_{bit}", "Y", "O")
            connect(f"scan_in_{bit}", f"u_lane{lane}", f"scan_in[{chain}]")
            connect(f"scan_out_{bit}", f"u_lane{lane}", f"scan_out[{chain}]", "O")
            connect(f"scan_out_{bit}", f"scan_out_buffer_{bit}", "A")
            connect(f"scan_out[{bit}]", f"scan_out_buffer_{bit}", "Y", "O")
            scan_in.insert(0, f"scan_in_{bit}")
            scan_out.insert(0, f"scan_out_{bit}")
        pins.append(f".scan_in({{{', '.join(scan_in)}}})")
        pins.append(f".scan_out({{{', '.join(scan_out)}}})")
        for pin, bits in LANE_OUTPUTS.items():
            bits = bits(lane)
            for bit_index, net in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - bit_index}]"
                connect(net, f"u_lane{lane}", pin_bit, "O")
            pins.append(f".{pin}({bits[0] if len(bits) == 1 else '{' + ', '.join(bits) + '}'})")
        body.append(f" lzd_lane u_lane{lane} ({', '.join(pins)});")

    # Own chains, the ring clock's last; each ends on an inverter
    for chain in range(16, 32):
        clock = "ring_clk" if chain == 31 else "core_clk"
        previous = f"scan_in[{chain}]"
        for flop in range(OWN_CHAIN_FLOPS):
            name = f"own_{chain}_{flop}"
            output = f"{name}_q"
            wires.append(output)
            body.append(f" SDFHx1_ASAP7_75t_R {name} (.CLK({clock}), .D(1'b0), .SE(scan_en), .SI({previous}), .QN({output}));")
            connect(previous, name, "SI")
            connect(output, name, "QN", "O")
            connect(clock, name, "CLK")
            connect("scan_en", name, "SE")
            previous = output
        body.append(f" INVx1_ASAP7_75t_R own_{chain}_out (.A({previous}), .Y(scan_out[{chain}]));")
        connect(previous, f"own_{chain}_out", "A")
        connect(f"scan_out[{chain}]", f"own_{chain}_out", "Y", "O")

    lines += [f" wire {wire};" for wire in wires] + [""] + body + ["endmodule", ""]
    (work / "final.v").write_text("\n".join(lines))

    # Lumped parasitics, 1 fF a net
    ports = {name: direction for direction, name, _ in TOP_PORTS}
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "lzd_top"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
            '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
            "*R_UNIT 1 KOHM", "*L_UNIT 1 UH", ""]
    for net, pins in sorted(nets.items()):
        spef.append(f"*D_NET {net} 1.0")
        spef.append("*CONN")
        port = re.sub(r"\[.*", "", net)
        if port in ports:
            spef.append(f"*P {net} {'I' if ports[port] == 'input' else 'O'}")
        for instance, pin, direction in pins:
            spef.append(f"*I {instance}:{pin} {direction}")
        spef.append("*CAP")
        spef.append(f"1 {pins[0][0]}:{pins[0][1]} 1.0")
        spef.append("*END")
        spef.append("")
    (work / "final.spef").write_text("\n".join(spef))

    # The lane's own slack stands in for the top's report
    lane = json.loads(Path(args.lane_report).read_text())
    figures = {key: value for key, value in lane.get("figures", {}).items() if key.startswith(("setup_", "hold_"))}
    (work / "report.json").write_text(json.dumps({"name": "lzd_top", "figures": figures}, indent=1))
    print(f"top stand-in written to {work}")


if __name__ == "__main__":
    main()
